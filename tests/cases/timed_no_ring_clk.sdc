# Shift constraints of the timing coverage case, with ring_clk left undefined

create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 100 -clock clk [get_ports enable]
set_output_delay 100 -clock clk [get_ports data_out]
