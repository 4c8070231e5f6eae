# Stage setup

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $stage_dir
set_thread_count $::env(THREADS)

# Read the technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# Read the timing views of one corner
# SS is the setup corner. The SRAMs have a single view, derated in the constraints.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Keep cells out of repairs
# SLVT stays out of the placement repairs, so that it is spent only where a timing repair finds a path that
# needs it.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFF* ICG*}

# Read the level's settings
# A grade of the block names its own settings in SETTINGS, which start from the level's.
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : $level}]
source $::env(FLOW_DIR)/settings/$settings.tcl

# Read the partitions' views at the top
foreach partition $partitions {
  read_lef $::env(BUILD)/$partition/abstract/$partition.lef
  read_liberty $::env(BUILD)/$partition/abstract/${partition}_$corner.lib
}

# Pad crowded masters
# A level may keep free sites beside masters that gather with many pins, such as clock gates and the roots
# of their gated trees.
if {[info exists padded_masters]} {
  set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
}

# Report a stage
proc report_stage {name timing} {
  global stage_dir
  set report $stage_dir/$name.rpt
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $inst_area}]
    } elseif {[string match FILLER* [$master getName]]} {
      continue
    } else {
      incr cells
      set area [expr {$area + $inst_area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set lines [list "stage $name" \
    [format "cells %d" $cells] \
    [format "cell_area_um2 %.1f" $area] \
    [format "tap_area_um2 %.1f" $tap_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "utilization_pct %.1f" [expr {100.0 * ($area + $tap_area + $macro_area) / $core_area}]]]
  if {$timing} {
    lappend lines [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
      [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  }
  set stream [open $report w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Save a stage
proc save_stage {name {timing 0}} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  report_stage $name $timing
}

# Repair setup
# Settings that give setup_dont_use open more cells to setup repair alone, such as SLVT on the paths that need
# it. Placement and hold repair keep the level's own list.
proc repair_setup {margin} {
  if {[info exists ::setup_dont_use]} {
    unset_dont_use $::dont_use
    set_dont_use $::setup_dont_use
  }
  repair_timing -setup -setup_margin $margin
  if {[info exists ::setup_dont_use]} {
    unset_dont_use $::setup_dont_use
    set_dont_use $::dont_use
  }
}

# Load the previous stage
proc load_stage {name} {
  global level top_layer platform
  read_db $::env(BUILD)/$level/$name/$name.odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  # Estimate clock wires as M5, which has about a third of the platform's default clock resistance.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  set_dont_use $::dont_use
}
