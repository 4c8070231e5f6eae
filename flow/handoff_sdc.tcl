# Constraints of one mode

source $::env(FLOW_DIR)/platform.tcl

# Read the finished layout
# The flow's own parasitics give the routed tree's clock arrivals, from which the budgets count.
read_db $::env(BUILD)/$level/final/final.odb
read_spef $::env(BUILD)/$level/final/final.spef

# Write the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
puts "handoff: wrote $::env(SDC_OUT)"
