VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - DECAP_1 DECAPx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - u_data.g_way\[0\].u_ram.u_macro fakeram7_64x256 + FIXED ( 4000 4000 ) N ;
    - u_tags.g_way\[0\].u_ram.u_macro fakeram_32x46 + FIXED ( 12000 4000 ) N ;
END COMPONENTS
END DESIGN
