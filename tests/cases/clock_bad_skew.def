# Partition whose clk reaches one register through ten buffers and the others straight from the port, so
# that register is clocked far behind the mean.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - u_near0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_near1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_near2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_near3 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_far DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 14040 ) N ;
    - u_ring DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 5400 ) N ;
    - u_delay0 BUFx2_ASAP7_75t_R + PLACED ( 3000 10800 ) N ;
    - u_delay1 BUFx2_ASAP7_75t_R + PLACED ( 4000 10800 ) N ;
    - u_delay2 BUFx2_ASAP7_75t_R + PLACED ( 5000 10800 ) N ;
    - u_delay3 BUFx2_ASAP7_75t_R + PLACED ( 6000 10800 ) N ;
    - u_delay4 BUFx2_ASAP7_75t_R + PLACED ( 7000 10800 ) N ;
    - u_delay5 BUFx2_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - u_delay6 BUFx2_ASAP7_75t_R + PLACED ( 9000 10800 ) N ;
    - u_delay7 BUFx2_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - u_delay8 BUFx2_ASAP7_75t_R + PLACED ( 11000 10800 ) N ;
    - u_delay9 BUFx2_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_near0 CLK ) ( u_near1 CLK ) ( u_near2 CLK ) ( u_near3 CLK ) ( u_delay0 A ) ;
    - delay0 ( u_delay0 Y ) ( u_delay1 A ) ;
    - delay1 ( u_delay1 Y ) ( u_delay2 A ) ;
    - delay2 ( u_delay2 Y ) ( u_delay3 A ) ;
    - delay3 ( u_delay3 Y ) ( u_delay4 A ) ;
    - delay4 ( u_delay4 Y ) ( u_delay5 A ) ;
    - delay5 ( u_delay5 Y ) ( u_delay6 A ) ;
    - delay6 ( u_delay6 Y ) ( u_delay7 A ) ;
    - delay7 ( u_delay7 Y ) ( u_delay8 A ) ;
    - delay8 ( u_delay8 Y ) ( u_delay9 A ) ;
    - delay9 ( u_delay9 Y ) ( u_far CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_ring CLK ) ;
    - data_in ( PIN data_in ) ( u_near0 D ) ( u_near1 D ) ( u_near2 D ) ( u_near3 D ) ( u_far D ) ( u_ring D ) ;
END NETS
END DESIGN
