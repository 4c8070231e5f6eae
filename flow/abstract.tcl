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
# The top's drop analysis draws a block's current at the middle of each of its supply pin shapes. Whole
# straps would put all of a partition's current on its centre line, so each strap is written as pieces of
# the strap pitch, one for each of the top's M7 crossings, and the current is spread as the cells draw it.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        set pieces_pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          set count [expr {max(1, round(($x1 - $x0) / ($strap_pitch * $dbu)))}]
          for {set i 0} {$i < $count} {incr i} {
            odb::dbBox_create $pieces_pin $layer [expr {$x0 + ($x1 - $x0) * $i / $count}] $y0 \
              [expr {$x0 + ($x1 - $x0) * ($i + 1) / $count}] $y1
          }
        }
        $pieces_pin setPlacementStatus FIRM
      }
    }
  }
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
