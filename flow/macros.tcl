# Macro placement

source $::env(FLOW_DIR)/platform.tcl
load_stage scan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Find macros by master
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {inst_name} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

switch $level {
  ovp_lane {
    # Place the instance-table ways
    # Both ways stand on the north edge west of centre, pins facing across a channel for the compare.
    lassign [macros_of fakeram_256x64] way0 way1
    lassign [macro_size $way0] way_width way_height
    set way_y [expr {$core_top - $way_height}]
    place_macro -macro_name $way0 -location [list $core_left $way_y] -orientation MY
    place_macro -macro_name $way1 -location [list [expr {$core_left + $way_width + $way_channel}] $way_y] -orientation R0

    # Place the template macro
    # It stands on the north-east corner with its pins west, toward the rewrite logic.
    set template [macros_of fakeram_256x128]
    lassign [macro_size $template] template_width template_height
    place_macro -macro_name $template \
      -location [list [expr {$core_right - $template_width}] [expr {$core_top - $template_height}]] -orientation R0
  }
  ovp_map_cache {
    # Place the way macros in one row across the middle
    # Each way is a facing pair. Read data comes out of the pins' north half, next to the compare and
    # the arbiter in the north band, and address and write data enter from the south.
    set macros [macros_of fakeram_256x128]
    lassign [macro_size [lindex $macros 0]] macro_width macro_height
    set pair_channel [expr {($core_right - $core_left - [llength $macros] * $macro_width) / ([llength $macros] / 2)}]
    set row_y [expr {$core_bottom + round(($core_top - $core_bottom - $macro_height) / 2 / 0.27) * 0.27}]
    set x $core_left
    foreach {west east} $macros {
      place_macro -macro_name $west -location [list $x $row_y] -orientation R180
      set x [expr {$x + $macro_width + $pair_channel}]
      place_macro -macro_name $east -location [list $x $row_y] -orientation MX
      set x [expr {$x + $macro_width}]
    }
    puts [format "pair channels %.3f um" $pair_channel]
  }
  taiko_ovp {
    # Place the lanes on the north and south bands
    # Lanes 2 and 3 are the same abstract mirrored about the x axis, so every lane's pin edge faces the
    # map-cache.
    lassign [macros_of ovp_lane] lane0 lane1 lane2 lane3
    lassign $lane_die lane_width lane_height
    set east_x [expr {$lane_width + $channel}]
    set north_y [expr {$die_height - $lane_height}]
    place_macro -macro_name $lane0 -location [list 0 $north_y] -orientation R0
    place_macro -macro_name $lane1 -location [list $east_x $north_y] -orientation R0
    place_macro -macro_name $lane2 -location [list 0 0] -orientation MX
    place_macro -macro_name $lane3 -location [list $east_x 0] -orientation MX

    # Place the map-cache in the middle band
    set map_cache [macros_of ovp_map_cache]
    place_macro -macro_name $map_cache -location [list $map_cache_x $map_cache_y] -orientation R0

    # Check that no partition was moved
    # The placer moves a partition whose pins are off the top's tracks, which would change the channels and
    # the fit of the die. The settings keep every position on that grid.
    foreach {name x y} [list $lane0 0 $north_y $lane1 $east_x $north_y $lane2 0 0 $lane3 $east_x 0 \
        $map_cache $map_cache_x $map_cache_y] {
      set box [[$block findInst $name] getBBox]
      set placed_x [expr {[$box xMin] / 1000.0}]
      set placed_y [expr {[$box yMin] / 1000.0}]
      if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005} {
        error [format "%s was moved from (%.3f, %.3f) to (%.3f, %.3f) to put its pins on the tracks" \
          $name $x $y $placed_x $placed_y]
      }
    }
  }
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows and insert taps
# Rows within the halo of a macro are removed. Row pieces too short to get a tap are removed too.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage macros
