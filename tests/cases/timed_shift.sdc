# Shift constraints of the timing coverage case

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 100 -clock clk [get_ports enable]
set_output_delay 100 -clock clk [get_ports data_out]
set_output_delay 100 -clock ring_clk [get_ports ring_out]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
