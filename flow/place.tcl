# Placement

source $::env(FLOW_DIR)/platform.tcl
load_stage power

# Swap the clock gates' threshold voltage
# A level's settings may name a faster clock gate, whose shorter setup and clock-to-output delay serve enables
# timed from ports.
if {[info exists gate_master]} {
  set master [[ord::get_db] findMaster $gate_master]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $gate_master} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "clock gates swapped to $gate_master: $swapped"
}

# Keep logic out of the channels
# Soft blockages over the north and south channels, along the map-cache's width, keep the global placer's
# bulk of staging logic out of them, so that their tracks stay free for the wires that cross. Rows and taps
# stay, so that the legalizer can still put the clock tree's and the repairs' buffers there. Each blockage
# runs one strap pitch past the map-cache's ends, because logic heaped at the mouth of the north channel
# left the edge at the map-cache's corner, whose tracks the corner cuts short, over capacity.
if {$level eq "taiko_ovp"} {
  set channel_left [expr {$map_cache_x - $strap_pitch}]
  set channel_right [expr {$map_cache_x + [lindex $map_cache_die 0] + $strap_pitch}]
  foreach {channel_bottom channel_height} [list $lane_height $south_channel [expr {$die_height - $lane_height - $north_channel}] $north_channel] {
    set channel_top [expr {$channel_bottom + $channel_height}]
    create_blockage -soft -region [list $channel_left $channel_bottom $channel_right $channel_top]
  }
}

# Clock the gates early
# The tree clocks each clock gate ahead of the registers behind it by their subtree's insertion. A level's
# settings may give that lead in ps, so that placement and its repair time the gates' enables as the tree will.
# The latency lives in this session alone.
if {[info exists gate_clock_lead]} {
  set gate_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_pins [get_pins [$inst getName]/CLK]
    }
  }
  puts "clock gates clocked $gate_clock_lead ps early: [llength $gate_pins]"
  set_clock_latency -$gate_clock_lead $gate_pins
}

# Spread the cells
global_placement -timing_driven -density $place_density
write_db $stage_dir/global.odb

# Check constraints, endpoints and macros
source $::env(FLOW_DIR)/check_constraints.tcl

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer every signal port
# Sign-off wants a buffer between each switching port and the logic. They go in ahead of the repairs, so
# that placed timing already counts them.
buffer_ports -inputs -outputs

# Hold the port nets
# Setup repair takes out buffers in its way, and once hung a port's loads straight on the port net. The
# port nets are kept as they are, and their buffers may still be sized. The clock ports stay free for the
# trees.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup on the placed cones where the level's settings ask for it
if {[info exists place_setup_margin]} {
  repair_setup $place_setup_margin
}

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
