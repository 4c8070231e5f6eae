# Partition with two broken scan chains: chain 0 leaves its third clk flop off the chain, and chain 1 has
# an inverter between two ring_clk flops, so every bit of it comes out inverted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_bad_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - u_core0 SDFHx1_ASAP7_75t_R ;
    - u_core1 SDFHx1_ASAP7_75t_L ;
    - u_core2 SDFHx1_ASAP7_75t_R ;
    - u_core3 SDFHx2_ASAP7_75t_SL ;
    - u_gate ICGx1_ASAP7_75t_R ;
    - u_ring0 SDFHx1_ASAP7_75t_R ;
    - u_ring1 SDFHx1_ASAP7_75t_R ;
    - u_ring2 SDFHx1_ASAP7_75t_R ;
    - u_flip INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_core0 CLK ) ( u_core1 CLK ) ( u_gate CLK ) ;
    - gated_clk ( u_gate GCLK ) ( u_core2 CLK ) ( u_core3 CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_ring0 CLK ) ( u_ring1 CLK ) ( u_ring2 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_core0 SE ) ( u_core1 SE ) ( u_core2 SE ) ( u_core3 SE ) ( u_ring0 SE ) ( u_ring1 SE ) ( u_ring2 SE ) ;
    - test_mode ( PIN test_mode ) ( u_gate SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core0 SI ) ;
    - core0_qn ( u_core0 QN ) ( u_core1 SI ) ( u_core1 D ) ( u_core2 D ) ( u_gate ENA ) ;
    - core1_qn ( u_core1 QN ) ( u_core2 SI ) ( u_core3 SI ) ( u_core0 D ) ;
    - core2_qn ( u_core2 QN ) ( u_core3 D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core3 QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_ring0 SI ) ;
    - ring0_qn ( u_ring0 QN ) ( u_ring1 SI ) ( u_ring1 D ) ;
    - ring1_qn ( u_ring1 QN ) ( u_flip A ) ( u_ring2 D ) ;
    - ring1_qn_flipped ( u_flip Y ) ( u_ring2 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_ring2 QN ) ;
    - ring_d ( u_ring0 D ) ;
END NETS
END DESIGN
