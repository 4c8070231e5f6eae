# ECO of the lane on its routed layout

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_HOOKS)
set ::clock_tree_built 1
read_db $::env(FROZEN_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_dont_use $::dont_use
set_propagated_clock [all_clocks]
dict for {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]

# Record the frozen cells
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Bring in the change
# The target netlist keeps every frozen scan link. Only the link into scan_out[0] changes, because the new
# flops join the end of chain 0, so that port net alone is freed.
global_route -start_incremental
unset_dont_touch [get_nets -of_objects [get_ports {scan_out[0]}]]
set changed_nets [eco_take_netlist $::env(ECO_TARGET)]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: $changed_nets nets changed, [llength $added] cells added"

# Place the new cells with every frozen cell locked
proc lock_frozen {status} {
  global block frozen
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus $status
    }
  }
}
lock_frozen LOCKED
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt

# Build a tree under each new clock gate
# The target netlist hangs the new counter's 32 flops straight on its gate's output, which would reach them
# with 500 ps of slew. The rest of the clock tree stays as it is.
set new_clock_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend new_clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {$new_clock_nets ne {}} {
  lock_frozen LOCKED
  clock_tree_synthesis -clk_nets $new_clock_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
  detailed_placement
  global_connect
}

# Repair setup at SS and hold at FF on the global routes
# Frozen cells keep their places. Repairs may size them in place, size new cells and add buffers.
lock_frozen PLACED
estimate_parasitics -global_routing
report_corners eco_placed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired to just under 0 here, because a margin of 0 or more pads every end that meets hold
# narrowly. The frozen scan links under 10 ps then took 650 to 690 buffers, where the change needs a few.
repair_timing -hold -hold_margin -0.1

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name] && ![[$inst getMaster] isBlock] \
    && [[$inst getMaster] getName] eq [lindex [dict get $frozen $name] 0]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
lock_frozen PLACED

# Route the changed nets in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Fill and write the layout
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $stage_dir/final.v

# Count what changed
set removed 0
set resized 0
set moved 0
dict for {name record} $frozen {
  lassign $record master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location} {
    incr moved
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr added
  }
}

# Time the extracted layout at both corners
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  file delete $stage_dir/final.odb
  error "extraction failed: $message"
}
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_paths final
report_stage final 1
report_corners final
set stream [open $stage_dir/final.rpt a]
foreach line [list "cells_added $added" "cells_removed $removed" "cells_resized $resized" "cells_moved $moved" \
  "nets_changed $changed_nets"] {
  puts $line
  puts $stream $line
}
close $stream
