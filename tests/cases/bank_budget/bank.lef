VERSION 5.8 ;
MACRO l1d_bank
  CLASS BLOCK ;
  SIZE 182 BY 162 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN req_data[0]
    DIRECTION INPUT ;
  END req_data[0]
  PIN req_data[1]
    DIRECTION INPUT ;
  END req_data[1]
  PIN req_valid
    DIRECTION INPUT ;
  END req_valid
  PIN scan_en
    DIRECTION INPUT ;
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN rsp_valid
    DIRECTION OUTPUT ;
  END rsp_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
  END VDD
END l1d_bank
