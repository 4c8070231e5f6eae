# Top whose lane 0 request valid passes through a flop on its way to the map-cache. Key bits 0 and 1 and the
# hit of lane 0 are clean, through two buffers, a wire and two inverters.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212000 350000 ) ;
COMPONENTS 11 ;
    - u_lane0 ovp_lane + FIXED ( 0 250000 ) N ;
    - u_lane1 ovp_lane + FIXED ( 110000 250000 ) N ;
    - u_lane2 ovp_lane + FIXED ( 0 0 ) FS ;
    - u_lane3 ovp_lane + FIXED ( 110000 0 ) FS ;
    - u_map_cache ovp_map_cache + FIXED ( 30000 125000 ) N ;
    - u_valid_buffer BUFx2_ASAP7_75t_R ;
    - u_valid_stage DFFHQNx1_ASAP7_75t_R ;
    - u_key_buffer0 BUFx2_ASAP7_75t_R ;
    - u_key_buffer1 BUFx4_ASAP7_75t_L ;
    - u_hit_inverter0 INVx1_ASAP7_75t_R ;
    - u_hit_inverter1 INVx2_ASAP7_75t_R ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_valid_stage CLK ) + USE SIGNAL ;
    - valid_lane ( u_lane0 lookup_req_valid ) ( u_valid_buffer A ) + USE SIGNAL ;
    - valid_buffered ( u_valid_buffer Y ) ( u_valid_stage D ) + USE SIGNAL ;
    - valid_staged ( u_valid_stage QN ) ( u_map_cache lookup_req_valid[0] ) + USE SIGNAL ;
    - key0_lane ( u_lane0 lookup_req_key[0] ) ( u_key_buffer0 A ) + USE SIGNAL ;
    - key0_middle ( u_key_buffer0 Y ) ( u_key_buffer1 A ) + USE SIGNAL ;
    - key0_map_cache ( u_key_buffer1 Y ) ( u_map_cache lookup_req_key[0] ) + USE SIGNAL ;
    - key1 ( u_lane0 lookup_req_key[1] ) ( u_map_cache lookup_req_key[1] ) + USE SIGNAL ;
    - hit_map_cache ( u_map_cache lookup_rsp_hit[0] ) ( u_hit_inverter0 A ) + USE SIGNAL ;
    - hit_middle ( u_hit_inverter0 Y ) ( u_hit_inverter1 A ) + USE SIGNAL ;
    - hit_lane ( u_hit_inverter1 Y ) ( u_lane0 lookup_rsp_hit ) + USE SIGNAL ;
END NETS
END DESIGN
