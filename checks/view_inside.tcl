# Partition pins of the top, timed with the partitions' views or flat
#
# SIDE=views times the top as sign-off does, with each partition's timing view of the corner in place of its
# layout. SIDE=flat is the session of check-flat: every level's final netlist and SPEF, each partition's under
# every copy of it. Both read the top's final netlist and SPEF and its constraints in one mode with propagated
# clocks, and both leave the top's ports out, as check-flat does. Each writes the worst setup and hold path
# through every partition pin to RUN_DIR/SIDE_pins.csv.
#
# The flat session then picks the pins whose views differ most (view_compare.py select) and reports their
# paths in full, and, with BLOCK_SDC, times the top's ports under the budgets that the hand-off gives them,
# for the check of the block's own view.

source [file dirname [info script]]/view_pins.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
set sdc_file $::env(CHECK_SDC)
set run_dir $::env(RUN_DIR)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set partitions {ovp_lane ovp_map_cache}
set started [clock seconds]
if {[info exists ::env(VIEW_THREADS)]} {
  sta::set_thread_count $::env(VIEW_THREADS)
}
file mkdir $run_dir
puts "views: $level $side in $mode at $corner"

# Timing view of each partition at this corner
# VIEW_LIBS may name another file for a partition, as PARTITION=FILE, for the bad case.
proc partition_lib {partition} {
  global build corner
  if {[info exists ::env(VIEW_LIBS)]} {
    foreach entry $::env(VIEW_LIBS) {
      lassign [split $entry =] name file
      if {$name eq $partition} {
        return $file
      }
    }
  }
  return $build/$partition/abstract/${partition}_$corner.lib
}

# Read the design
set netlists [list $build/$level/final/final.v]
set parasitics [list $build/$level/final/final.spef]
if {$side eq "flat"} {
  foreach partition $partitions {
    lappend netlists $build/$partition/final/final.v
    lappend parasitics $build/$partition/final/final.spef
  }
} else {
  set views [lmap partition $partitions {partition_lib $partition}]
}
view_need [concat $netlists $parasitics $sdc_file [expr {$side eq "flat" ? {} : $views}]]
view_read_cells $corner
if {$side eq "views"} {
  foreach file $views {
    read_liberty $file
    puts "views: read $file"
  }
}
foreach file $netlists {
  read_verilog $file
}
link_design $level
read_spef $build/$level/final/final.spef
if {$side eq "flat"} {
  foreach partition $partitions {
    foreach instance [get_cells -filter "ref_name == $partition"] {
      read_spef -path [get_full_name $instance] $build/$partition/final/final.spef
    }
  }
}

# Constraints of the mode, with the top's ports left out as in check-flat
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
view_no_crpr

# Check that every register is clocked and every endpoint timed
set port_reason "the top's ports are timed at sign-off and, under the hand-off budgets, by the view check"
set timed_failures [timed_check "$level $side in $mode at $corner" $run_dir/${side}_timed [list [all_outputs] $port_reason] $port_reason]

# Worst paths through every partition pin
set rows [view_partition_rows $partitions]
view_write_rows $run_dir/${side}_pins.csv $rows
puts [format "views: %d partition pins, worst setup %.1f ps and hold %.1f ps without reconvergence credit, %d s" [expr {[llength $rows] / 2}] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[clock seconds] - $started}]]

# Full paths of the pins that differ most
# The views session of the same run has written its rows first. DEEP_LIST, when set, names the pins instead.
set deep_list $run_dir/deep_pins.txt
if {$side eq "flat" && [file exists $run_dir/views_pins.csv]} {
  exec python3 [file dirname [info script]]/view_compare.py select --views $run_dir/views_pins.csv \
    --flat $run_dir/flat_pins.csv --output $deep_list
}
if {[info exists ::env(DEEP_LIST)]} {
  set deep_list $::env(DEEP_LIST)
}
if {[file exists $deep_list]} {
  set count [view_deep_reports $deep_list "" $run_dir/deep_$side]
  puts "views: $count full paths in $run_dir/deep_$side"
}

# The top's ports under the hand-off budgets
# The budgets count from the clock arrival at a register of the top, which the hand-off's constraints name.
# Each mode's delays replace the ones of the top's constraints, and the port exceptions come back with them.
if {$side eq "flat" && [info exists ::env(BLOCK_SDC)] && $::env(BLOCK_SDC) ne ""} {
  view_need [list $::env(BLOCK_SDC)]
  unset_path_exceptions -from [all_inputs -no_clocks]
  unset_path_exceptions -to [all_outputs]
  view_apply_budgets $::env(BLOCK_SDC)
  incr timed_failures [timed_check "$level ports in $mode at $corner" $run_dir/block_flat_timed]
  view_block_side $level $run_dir
}
puts "views: done in [expr {[clock seconds] - $started}] s"
if {$timed_failures > 0} {
  exit 1
}
