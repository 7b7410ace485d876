VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_or OR2x2_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buffer_y BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
