# Stand-in outlines of the two partitions for the bad top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ovp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END ovp_lane

MACRO ovp_map_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 100 ;
END ovp_map_cache

END LIBRARY
