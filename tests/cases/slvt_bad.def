# Partition in which two of its four cells are SLVT, half against the limit of 28%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_tap TAPCELL_ASAP7_75t_R ;
    - u_fast0 NAND2x1_ASAP7_75t_SL ;
    - u_fast1 INVx2_ASAP7_75t_SL ;
    - u_normal BUFx2_ASAP7_75t_R ;
    - u_low NOR2x1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
