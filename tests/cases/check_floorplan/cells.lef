VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO l1d_bank
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
END l1d_bank
END LIBRARY
