# Floorplan

source $::env(FLOW_DIR)/platform.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# Count the outline's area
# Flops are counted at the size of their scan twin, which the next stage puts in.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set stream [open $stage_dir/outline.rpt w]
foreach line [list \
    [format "cells %d (flops %d)" $cells $flops] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "core_at_56pct_um2 %.1f" [expr {($cell_area + $macro_area) / 0.56}]] \
    [format "square_side_um %.1f" [expr {sqrt(($cell_area + $macro_area) / 0.56)}]] \
    [format "core_um %.3f x %.3f" [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]] \
    [format "planned_utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]] {
  puts $line
  puts $stream $line
}
close $stream

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
