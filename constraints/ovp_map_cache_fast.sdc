# Map-cache constraints, 1.1 GHz grade

# Select the mode
# SDC_MODE is func or shift for sign-off and synthesis. The layout flow leaves it unset, so that scan_en and
# test_mode stay free and shift paths get hold repair at the functional period.
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "SDC_MODE must be func or shift, not $sdc_mode"
}

# Core clock
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $clk_period [get_ports clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Add uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Stand in for the SRAMs' corners
source [file join [file dirname [info script]] sram_corner.sdc]

# Hold the test controls
if {$sdc_mode eq "func"} {
  # Functional mode: no scan shift and no test bypass.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: chains selected, clock gates open and reset synchronizers bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]

  # The tester holds both resets inactive while it shifts, so the raw pins, which the bypass takes to every
  # flop, carry no transition in this mode.
  set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
}

# Drive and load the ports
# Timing views are written with SDC_VIEW set, because a driving cell on the clock pins would be counted into
# every arc of the view.
if {![info exists ::env(SDC_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Move the references of the hand-off to ungated registers
# The sessions that write the hand-off constraints, or report the figures that they must give again, define
# ungated_reference (flow/reference.tcl, the plan, Port budgets). Layout, synthesis and sign-off do not.
if {[info commands ungated_reference] ne ""} {
  set core [ungated_reference $core]
  set ring [ungated_reference $ring]
}

# Lookup links from the four lanes: 300 ps inside the map-cache
set lookup_inputs [get_ports {lookup_req_valid[*] lookup_req_key[*]}]
set lookup_outputs [get_ports {lookup_req_ready[*] lookup_rsp_*}]
set_input_delay {*}$core -max 609 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max 609 $lookup_outputs
set_output_delay {*}$core -min 0 $lookup_outputs

# Egress feedthroughs of lanes 0 and 2
# Input and output delays leave 250 ps from pin to pin. The lane takes 300 ps and the top's wire to
# the map-cache 80 ps, and the wire on to the egress staging 229 ps with 50 ps for its register.
set feedthrough_inputs [get_ports {feedthrough_in_valid[*] feedthrough_in_last[*] feedthrough_in_data[*]
  feedthrough_in_meta[*] feedthrough_in_length[*] feedthrough_in_status[*] feedthrough_out_ready[*]}]
set feedthrough_outputs [get_ports {feedthrough_out_valid[*] feedthrough_out_last[*] feedthrough_out_data[*]
  feedthrough_out_meta[*] feedthrough_out_length[*] feedthrough_out_status[*] feedthrough_in_ready[*]}]
set_input_delay {*}$core -max 380 $feedthrough_inputs
set_input_delay {*}$core -min 0 $feedthrough_inputs
set_output_delay {*}$core -max 279 $feedthrough_outputs
set_output_delay {*}$core -min 0 $feedthrough_outputs

# Register ring: 4 ns inside each node and 2 ns on the top's wires
set ring_inputs [get_ports {ring_in_* ring_node[*]}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains: chain 0 on clk, chain 1 on ring_clk
# In shift the top's 4.5 ns budget leaves 1.5 ns for its wires and 4 ns inside the map-cache. Outside shift nothing
# samples the chains, but they stay timed with hold checks: 500 ps outside, of which 100 ps outside the top.
set scan_budget [expr {$sdc_mode eq "shift" ? 6000 : 500}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[1]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[1]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[1]}]

# Test controls in the flow
# They are static in use and held by case analysis at sign-off. The flow still times them at the functional
# period, and gives half of it to the top, which must carry them across the die to every partition.
# They are timed from the ideal clock edge, without the mean arrival, because their paths into ring_clk
# registers fall under the crossings' maximum delay, which ignores clock latency.
# Their hold checks are dropped in the flow. Both are constants in each sign-off mode (case analysis), so a
# hold check from them never exists there, and in the flow it only asks for padding equal to the clock
# insertion on every scan enable, clock-gate test enable and reset bypass.
if {$sdc_mode eq "flow"} {
  set_input_delay -clock clk -max 455 [get_ports {scan_en test_mode}]
  set_input_delay -clock clk -min 0 [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# Raw resets
# rst_n and ring_rst_n are asynchronous and reach only two-flop synchronizers (and, in test mode, their bypass).
# Bound them without clock latency, and drop hold, which has no meaning for them. With test_mode free, as in
# the flow, the raw pins bypass the synchronizers and reach every flop, so the partition takes 609 ps of the
# one-period bound and leaves 300 ps for the top's wires to it. Shift holds them at 1.
set_max_delay 609 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or data held until a synchronized
# acknowledge, so its path is bounded to one core period, which is less than the two synchronizer stages that
# follow it, and its hold check is dropped.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
