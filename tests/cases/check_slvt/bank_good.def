VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 36 ;
    - u_in.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_out.valid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - u_out.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - u_out.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _10_ INVx1_ASAP7_75t_SL + PLACED ( 2376 1080 ) N ;
    - _11_ INVx1_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - _12_ INVx1_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_SL + PLACED ( 3456 1080 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_SL + PLACED ( 3672 1080 ) N ;
    - tie_lo TIELOx1_ASAP7_75t_SL + PLACED ( 3888 1080 ) N ;
    - DECAP_2 DECAPx1_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - _13_ INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - _14_ INVx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - DECAP_3 DECAPx1_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - _15_ INVx1_ASAP7_75t_R + PLACED ( 4968 1080 ) N ;
    - _16_ INVx1_ASAP7_75t_R + PLACED ( 5184 1080 ) N ;
    - DECAP_4 DECAPx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - _17_ INVx1_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
    - _18_ INVx1_ASAP7_75t_L + PLACED ( 5832 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 6048 1080 ) N ;
    - _19_ INVx1_ASAP7_75t_L + PLACED ( 6264 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 6696 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 6912 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 7128 1080 ) N ;
    - _20_ NAND2xp5_ASAP7_75t_R + PLACED ( 7344 1080 ) N ;
    - _21_ NAND2xp5_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - _22_ NAND2xp5_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
    - _23_ NAND2xp5_ASAP7_75t_SRAM + PLACED ( 7992 1080 ) N ;
    - _24_ NAND2xp5_ASAP7_75t_SRAM + PLACED ( 8208 1080 ) N ;
    - u_data.g_way\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 8424 1080 ) N ;
    - u_tags.g_way\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
