# Lane layout with a fault for each floorplan and scan rule: a die off the outline and far from square,
# rows and a flop under the macro halo, ways that face the same way, the template off the north edge, a
# pin on the north edge and one on M7, a chain that stops after its first flop, and a flop without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ovp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 49950 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 50220 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_way0 fakeram_256x64 + PLACED ( 10000 50000 ) N ;
    - u_way1 fakeram_256x64 + PLACED ( 40000 50000 ) N ;
    - u_template fakeram_256x128 + PLACED ( 100000 1080 ) N ;
    - u_chain.first SDFHx1_ASAP7_75t_R + PLACED ( 27000 50220 ) FS ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 49950 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 70000 49950 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61000 42 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 62000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + FIXED ( 63000 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_chain.first CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_plain D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.first SI ) + USE SIGNAL ;
    - chain_stop ( u_chain.first QN ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_tie L ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
