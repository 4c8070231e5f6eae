# Placement

source $::env(FLOW_DIR)/platform.tcl
load_stage power

# Spread the cells
global_placement -timing_driven -density $place_density
write_db $stage_dir/global.odb

# Check constraints, endpoints and macros
source $::env(FLOW_DIR)/check_constraints.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Join the new cells' supply pins
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $stage_dir/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/design_rules.rpt
report_worst_slack -max
report_tns -max

# Write the placed netlist for the equivalence check
write_verilog $stage_dir/place.v

save_stage place 1
