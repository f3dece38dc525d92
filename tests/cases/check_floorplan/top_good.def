VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dingo_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW strip_0 core 0 0 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_1 core 0 270 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_2 core 0 540 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_3 core 0 810 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_4 core 0 1080 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_5 core 0 1350 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_6 core 0 1620 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_7 core 0 1890 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_8 core 0 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_9 core 0 2430 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_10 core 0 2700 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_11 core 0 2970 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_12 core 0 3240 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_13 core 0 3510 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_14 core 0 3780 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_15 core 0 4050 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_16 core 0 4320 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_17 core 0 4590 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_18 core 0 4860 N DO 2222 BY 1 STEP 54 0 ;
ROW strip_19 core 0 5130 N DO 2222 BY 1 STEP 54 0 ;
ROW north_0 core 0 47520 N DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - g_bank\[0\].u_bank l1d_bank + FIXED ( 18500 6000 ) N ;
    - g_bank\[1\].u_bank l1d_bank + FIXED ( 39500 6000 ) N ;
    - g_bank\[2\].u_bank l1d_bank + FIXED ( 60500 6000 ) FN ;
    - g_bank\[3\].u_bank l1d_bank + FIXED ( 81500 6000 ) FN ;
    - g_bank\[4\].u_bank l1d_bank + FIXED ( 18500 27000 ) N ;
    - g_bank\[5\].u_bank l1d_bank + FIXED ( 39500 27000 ) N ;
    - g_bank\[6\].u_bank l1d_bank + FIXED ( 60500 27000 ) FN ;
    - g_bank\[7\].u_bank l1d_bank + FIXED ( 81500 27000 ) FN ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 19 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 25000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 30000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 35000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 40000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 45000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 50000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 55000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 60000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 65000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 70000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 75000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 80000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 85000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 90000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 95000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 100000 0 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 3000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 0 ) ( 800 1000 )
        + FIXED ( 10000 59000 ) N ;
END PINS
NETS 17 ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_flop SI ) ;
    - flop_qn ( u_flop QN ) ( g_bank\[0\].u_bank scan_in[0] ) ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( g_bank\[1\].u_bank scan_in[0] ) ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( g_bank\[2\].u_bank scan_in[0] ) ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( g_bank\[3\].u_bank scan_in[0] ) ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( g_bank\[4\].u_bank scan_in[0] ) ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( g_bank\[5\].u_bank scan_in[0] ) ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( g_bank\[6\].u_bank scan_in[0] ) ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( g_bank\[7\].u_bank scan_in[0] ) ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( g_bank\[0\].u_bank scan_out[0] ) ;
    - scan_out\[1\] ( PIN scan_out[1] ) ( g_bank\[1\].u_bank scan_out[0] ) ;
    - scan_out\[2\] ( PIN scan_out[2] ) ( g_bank\[2\].u_bank scan_out[0] ) ;
    - scan_out\[3\] ( PIN scan_out[3] ) ( g_bank\[3\].u_bank scan_out[0] ) ;
    - scan_out\[4\] ( PIN scan_out[4] ) ( g_bank\[4\].u_bank scan_out[0] ) ;
    - scan_out\[5\] ( PIN scan_out[5] ) ( g_bank\[5\].u_bank scan_out[0] ) ;
    - scan_out\[6\] ( PIN scan_out[6] ) ( g_bank\[6\].u_bank scan_out[0] ) ;
    - scan_out\[7\] ( PIN scan_out[7] ) ( g_bank\[7\].u_bank scan_out[0] ) ;
END NETS
END DESIGN
