# Constraints of one mode

source $::env(FLOW_DIR)/platform.tcl

# Read the finished layout at both corners
# The flow's own parasitics give the routed tree's clock arrivals, from which the budgets count. One file
# serves every corner, so each budget counts from the register nearest the mean arrival at SS and FF
# together, as in the final stage's report.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/$level/final/final.odb
read_spef $::env(BUILD)/$level/final/final.spef

# Write the mode's constraints
# The budgets count from ungated registers, so that a timer which stops the clock at a clock gate whose test
# enable is held still times every one of them (the plan, Port budgets).
source $::env(FLOW_DIR)/reference.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)

# Let every corner drive the ports with its own cells
# With two corners loaded the driving cells are written with the slow library's name, which a fast session
# would then time the ports and the clock pins by.
set stream [open $::env(SDC_OUT)]
set text [read $stream]
close $stream
set stream [open $::env(SDC_OUT) w]
puts -nonewline $stream [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $stream
puts "handoff: wrote $::env(SDC_OUT)"
