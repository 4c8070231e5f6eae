# A block's ports, timed through its view in a wrapper or flat under the same budgets
#
# SIDE=wrapper puts the block's timing view (BLOCK_LIB) in a wrapper with the block's ports, and applies the
# constraints of the hand-off (BLOCK_SDC) with every delay counted from the clock port: the reference
# register that the hand-off names for each clock is inside the block, so its clock arrival, as the block's
# flat run measured it (OFFSETS), is added to each delay. SIDE=flat times the block's final netlist and SPEF,
# with its partitions' under every copy, against the hand-off's constraints as they are, and writes those
# arrivals. Each writes the worst setup and hold path through every port to RUN_DIR/block_SIDE_ports.csv.

source [file dirname [info script]]/view_pins.tcl

set cell $::env(BLOCK)
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
set sdc_file $::env(BLOCK_SDC)
set run_dir $::env(RUN_DIR)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set started [clock seconds]
file mkdir $run_dir
puts "views: $cell $side in $mode at $corner"

if {$side eq "flat"} {
  # The block and its partitions' final netlists and parasitics
  set partitions [expr {$cell eq "taiko_ovp" ? {ovp_lane ovp_map_cache} : {}}]
  set names [concat $partitions [list $cell]]
  view_need [concat [lmap name $names {string cat $build/$name/final/final.v}] \
    [lmap name $names {string cat $build/$name/final/final.spef}] [list $sdc_file]]
  view_read_cells $corner
  foreach name $names {
    read_verilog $build/$name/final/final.v
  }
  link_design $cell
  read_spef $build/$cell/final/final.spef
  foreach partition $partitions {
    foreach instance [get_cells -filter "ref_name == $partition"] {
      read_spef -path [get_full_name $instance] $build/$partition/final/final.spef
    }
  }
  read_sdc $sdc_file
  view_no_crpr
  set timed_failures [timed_check "$cell flat in $mode at $corner" $run_dir/block_flat_timed]
  view_block_side $cell $run_dir
} else {
  # The view in a wrapper of the block's ports
  set lib_file $::env(BLOCK_LIB)
  set netlist $::env(BLOCK_NETLIST)
  set offsets_file $run_dir/block_offsets.csv
  view_need [list $lib_file $netlist $sdc_file $offsets_file]
  view_read_cells $corner
  read_liberty $lib_file
  puts "views: read $lib_file"
  set wrapper $run_dir/${cell}_wrapper.v
  view_write_wrapper $netlist $cell $wrapper
  read_verilog $wrapper
  link_design ${cell}_wrapper
  view_read_wrapper_sdc $sdc_file $offsets_file
  view_no_crpr
  set timed_failures [timed_check "$cell wrapper in $mode at $corner" $run_dir/block_wrapper_timed]
  set rows [view_port_rows $cell]
  view_write_rows $run_dir/block_wrapper_ports.csv $rows
  puts [format "views: %d ports of %s in the wrapper, worst setup %.1f ps and hold %.1f ps without reconvergence credit" [expr {[llength $rows] / 2}] \
    $cell [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Full paths through the ports that differ most, once both sides are written
if {$side eq "wrapper" && [file exists $run_dir/block_flat_ports.csv]} {
  exec python3 [file dirname [info script]]/view_compare.py select --views $run_dir/block_wrapper_ports.csv \
    --flat $run_dir/block_flat_ports.csv --output $run_dir/deep_ports.txt
  set count [view_deep_reports $run_dir/deep_ports.txt "" $run_dir/deep_wrapper]
  puts "views: $count full paths in $run_dir/deep_wrapper"
}
puts "views: done in [expr {[clock seconds] - $started}] s"
if {$timed_failures > 0} {
  exit 1
}
