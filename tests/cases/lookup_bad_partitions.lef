# Partitions with a few lookup pins for the bad top
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ovp_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN lookup_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.000 0.024 1.024 ;
    END
  END lookup_req_valid
  PIN lookup_req_key[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.096 0.024 1.120 ;
    END
  END lookup_req_key[0]
  PIN lookup_req_key[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.192 0.024 1.216 ;
    END
  END lookup_req_key[1]
  PIN lookup_rsp_hit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.288 0.024 1.312 ;
    END
  END lookup_rsp_hit
END ovp_lane

MACRO ovp_map_cache
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150 BY 100 ;
  PIN lookup_req_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.000 0.024 1.024 ;
    END
  END lookup_req_valid[0]
  PIN lookup_req_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.096 0.024 1.120 ;
    END
  END lookup_req_key[0]
  PIN lookup_req_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.192 0.024 1.216 ;
    END
  END lookup_req_key[1]
  PIN lookup_rsp_hit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.288 0.024 1.312 ;
    END
  END lookup_rsp_hit[0]
END ovp_map_cache

END LIBRARY
