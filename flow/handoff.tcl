# Views of the top

source $::env(FLOW_DIR)/platform.tcl

# Load the finished layout
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

# Write the layout view once
# The supply enters from bumps on the M9 straps. The supply pins that the grid leaves at the die's edges are
# slivers under the obstruction of every layer, so each rail's pin is written as its M9 straps instead.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] eq "STRIPE" && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $straps]} {
      error "$net_name has no M9 strap"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set strap_pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach strap $straps {
      odb::dbBox_create $strap_pin {*}$strap
    }
    $strap_pin setPlacementStatus FIRM
    puts "handoff: $net_name pin on [llength $straps] M9 straps"
  }
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}

# Extract and time this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/${level}_$corner.spef
read_spef $stage_dir/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $stage_dir/${level}_$corner.lib
