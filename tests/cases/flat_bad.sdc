# Clock of the bad flat timing case

create_clock -name clk -period 1000 [get_ports clk]
set_output_delay 0 -clock clk [get_ports data_out]
