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
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
set replaced {}
dict for {name record} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    lappend replaced $name
  }
}
puts "eco: $changed_nets nets changed, [llength $added] cells added"

# Place the new cells with every frozen cell locked
# Taps keep their fixed places throughout.
proc lock_frozen {status} {
  global block frozen
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] && ![[$inst getMaster] isBlock] \
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
lock_frozen LOCKED
detailed_placement
check_placement -verbose
global_connect

# Find the ungated clock trees
# Each clock port's tree is followed through buffers and inverters, and ends at clock gates and registers.
# Its leaf nets are those that clock frozen registers.
proc is_register {master} {
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}
set tree_nets {}
set leaf_nets {}
foreach port {clk ring_clk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while {$pending ne {}} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set tree_nets [$net getName] $port
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[is_register $master] && [dict exists $frozen [$inst getName]] && [$net getName] ni $leaf_nets} {
        lappend leaf_nets [$net getName]
      }
    }
  }
}

# Hang each new ungated register on the nearest leaf of its tree
# The netlist update joins new registers to whichever net of the tree it keeps, which can be a trunk 80 ps
# ahead of the leaves.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}
set leaf_places {}
foreach name $leaf_nets {
  set location [driver_location [$block findNet $name]]
  if {$location ne {}} {
    lappend leaf_places [list $name [dict get $tree_nets $name] {*}$location]
  }
}
set rehung 0
foreach inst $added {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || ![dict exists $tree_nets [$net getName]] || [$net getName] in $leaf_nets} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach place $leaf_places {
    lassign $place name port leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$port eq [dict get $tree_nets [$net getName]] && $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect [$block findNet $best]
  incr rehung
}
puts "eco: $rehung new registers moved from trunk nets to leaf nets"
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

  # Start each new gate's branch where its registers meet the tree's mean
  # A gate hung on a leaf puts its registers a gate and a buffer behind the others, about 50 ps late at FF.
  # The gate's clock input moves up its trunk to the net whose arrival plus the branch's own delay comes
  # nearest the mean arrival at the frozen registers.
  estimate_parasitics -placement
  set arrivals {}
  foreach name $leaf_nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm getSigType] eq "CLOCK" || [$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]] && [dict exists $frozen [$inst getName]]} {
          lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
      }
    }
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_pin [get_pins [$inst getName]/CLK]
    set branch_delay 0.0
    set sinks 0
    foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/GCLK]] -filter "direction==input"] {
      set branch_delay [expr {$branch_delay + [get_property $sink arrival_max_rise]}]
      incr sinks
    }
    set clock_pin [$inst findITerm CLK]
    set best [$clock_pin getNet]
    set best_error inf
    set net $best
    while {$net ne "NULL" && [dict exists $tree_nets [$net getName]]} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {}} {
        break
      }
      set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set offset [expr {[get_property $driver_pin arrival_max_rise] - [get_property $gate_pin arrival_max_rise]}]
      set error [expr {abs($branch_delay / max($sinks, 1) + $offset - $mean_arrival)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    puts [format "eco: %s clocked from %s, %.1f ps from the mean at SS" [$inst getName] [$best getName] $best_error]
    $clock_pin disconnect
    $clock_pin connect $best
  }
}

# Repair setup at SS and hold at FF on the global routes
# Frozen cells keep their places. Repairs may size them in place, size new cells and add buffers.
lock_frozen PLACED
estimate_parasitics -global_routing
report_corners eco_placed
global_route -start_incremental
repair_design
repair_setup $setup_margin

# Lend clock time to the slot flags
# The out_ready budget leaves 300 ps inside the lane, and the drop term adds logic to the cone of the landing
# buffer's slot flags, which sizing alone left a few ps short. Registers whose setup from an input port still
# falls short of the repair's margin, while their outputs have over 200 ps to spare, get a clock buffer of their
# own (about 15 ps at SS), and setup is repaired again. The margin covers what the detailed routes take back.
estimate_parasitics -global_routing
set lent {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -slack_max $setup_margin -group_path_count 2000 \
  -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell eq "" || [get_full_name $cell] in $lent} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set spare inf
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set spare [expr {min($spare, [get_property $output slack_max])}]
  }
  if {$spare > 200} {
    lappend lent [get_full_name $cell]
  }
}
foreach name $lent {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] -buffer_name lend -net_name lend
}
puts "eco: [llength $lent] registers lent clock time: [join $lent {, }]"
repair_setup $setup_margin
# Hold is repaired to just under 0 here, because a margin of 0 or more pads every end that meets hold
# narrowly. The frozen scan links under 10 ps then took 650 to 690 buffers, where the change needs a few.
repair_timing -hold -hold_margin -0.1

# Legalize the new and resized cells alone
proc lock_unchanged {} {
  global block frozen
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && ![[$inst getMaster] isBlock] \
      && ![string match TAPCELL* [[$inst getMaster] getName]] \
      && [[$inst getMaster] getName] eq [lindex [dict get $frozen $name] 0]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
lock_unchanged
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
lock_frozen PLACED

# Route the changed nets in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Repair what the detailed routes missed
# The repair on global routes ends a few ps either side of 0 once the lane is routed. Here only the failing
# paths are taken on, on extracted wires, and the nets that change are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners eco_routed
global_route -start_incremental
# Setup repair may take SLVT here too, as the lane's settings allow.
unset_dont_use $dont_use
set_dont_use $setup_dont_use
repair_timing -setup -setup_margin $setup_margin {*}[eco_post_route_options]
unset_dont_use $setup_dont_use
set_dont_use $dont_use
repair_timing -hold -hold_margin -0.1
lock_unchanged
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_post_route.rpt
lock_frozen PLACED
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
# changed_cells.txt names every frozen cell that is gone or stands elsewhere, for the sign-off's frozen table:
# replaced by the new netlist, removed by repair, moved, or sized and moved to fit its new width.
set removed 0
set resized 0
set moved 0
set stream [open $stage_dir/changed_cells.txt w]
dict for {name record} $frozen {
  lassign $record master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $stream "[expr {$name in $replaced ? "replaced" : "removed"}] $name $master"
    continue
  }
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $stream [expr {$new_master ne $master ? "resized_moved $name $master $new_master" : "moved $name $master"}]
  }
}
close $stream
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
report_finished final
set stream [open $stage_dir/final.rpt a]
foreach line [list "cells_added $added" "cells_removed $removed" "cells_resized $resized" "cells_moved $moved" \
  "nets_changed $changed_nets"] {
  puts $line
  puts $stream $line
}
close $stream
