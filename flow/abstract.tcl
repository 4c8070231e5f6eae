# Partition abstract

source $::env(FLOW_DIR)/platform.tcl
load_stage place

# Write the layout view once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# Write this corner's timing view
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
