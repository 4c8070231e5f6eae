# Top whose north lanes stand 12 um apart and whose map-cache is 40 um above the south lanes.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212000 350000 ) ;
COMPONENTS 5 ;
    - u_lane0 ovp_lane + FIXED ( 0 250000 ) N ;
    - u_lane1 ovp_lane + FIXED ( 112000 250000 ) N ;
    - u_lane2 ovp_lane + FIXED ( 0 0 ) FS ;
    - u_lane3 ovp_lane + FIXED ( 105000 0 ) FS ;
    - u_map_cache ovp_map_cache + FIXED ( 30000 140000 ) N ;
END COMPONENTS
END DESIGN
