# Partition abstract

source $::env(FLOW_DIR)/platform.tcl

# Load the layout
# Past the clock tree the port budgets count from the tree, and the clocks are propagated.
set source_stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
set built [expr {$source_stage in {cts route final}}]
if {$built} {
  set ::clock_tree_built 1
}
load_stage $source_stage
if {$built} {
  set_propagated_clock [all_clocks]
}

# Write the layout view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# Write this corner's timing view
if {$source_stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage_dir/${level}_$corner.spef
  read_spef $stage_dir/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
