VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dingo_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 14 ;
    - g_bank\[0\].u_bank l1d_bank + FIXED ( 2000 4000 ) N ;
    - g_bank\[1\].u_bank l1d_bank + FIXED ( 32000 4000 ) FN ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_R + FIXED ( 58000 1080 ) N ;
    - g_port\[0\].u_glue._1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - g_port\[0\].u_glue._2_ INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - g_port\[0\].u_glue._3_ BUFx2_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - g_port\[0\].u_glue._4_ INVx1_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - g_port\[1\].u_glue._1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - g_port\[1\].u_glue._2_ INVx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - g_port\[1\].u_glue._3_ BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - g_port\[1\].u_glue._4_ INVx1_ASAP7_75t_L + PLACED ( 4536 1080 ) N ;
    - _5_ INVx1_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - _6_ NAND2xp5_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
END COMPONENTS
END DESIGN
