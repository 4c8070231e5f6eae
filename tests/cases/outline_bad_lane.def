# Partition with a core of 54 x 0.54 um and two cells in it, far from square and far below 56%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55080 1890 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_one BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_two INVx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
