# Pin placement

source $::env(FLOW_DIR)/platform.tcl
load_stage macros

set block [ord::get_db_block]

# Routing tracks: offset and pitch across each layer's edge
set tracks {
  M3 {0.009 0.036}
  M4 {0.012 0.048}
  M5 {0.012 0.048}
  M6 {0.016 0.064}
  M7 {0.016 0.064}
}

# Expand port patterns in the order given, bits ascending
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly over free tracks of an edge
# Pins take the layers in turn. A pin on M6 stays off the tracks of the M6 straps.
proc place_group {names edge from to layers} {
  global tracks die_width die_height m6_strap strap_pitch core_margin
  set free {}
  foreach layer $layers {
    lassign [dict get $tracks $layer] offset pitch
    set positions {}
    for {set k [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $k * $pitch <= $to} {incr k} {
      set position [expr {$offset + $k * $pitch}]
      if {$layer eq "M6"} {
        lassign $m6_strap width spacing strap_offset
        set phase [expr {fmod($position - $core_margin - $strap_offset + $strap_pitch, $strap_pitch)}]
        if {$phase > $strap_pitch - 0.2 || $phase < 2 * $width + $spacing + 0.2} {
          continue
        }
      }
      lappend positions $position
    }
    dict set free $layer $positions
  }
  set layer_count [llength $layers]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % $layer_count}]]
    set slot [expr {$index / $layer_count}]
    set count [expr {([llength $names] - ($index % $layer_count) + $layer_count - 1) / $layer_count}]
    set positions [dict get $free $layer]
    if {[llength $positions] < $count} {
      error "$edge edge from $from to $to has [llength $positions] free tracks on $layer for $count pins"
    }
    set position [lindex $positions [expr {int(($slot + 0.5) * [llength $positions] / $count)}]]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    if {$layer eq "M6" && $edge in {north south}} {
      # An M6 pin on a horizontal edge is centred on the outermost M6 track and reaches the edge.
      lassign [dict get $tracks M6] offset pitch
      set track [expr {$edge eq "south" ? $offset : $offset + floor(($die_height - 2 * $offset) / $pitch) * $pitch}]
      set height [expr {2 * ($edge eq "south" ? $track : $die_height - $track)}]
      place_pin -pin_name $name -layer M6 -location [list $position $track] -pin_size [list 0.07 $height]
    } else {
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    incr index
  }
}

# Pin lists of the lane groups
proc lane_group {group} {
  switch $group {
    ingress { return [ports {in_valid in_ready in_last in_data*}] }
    ring { return [ports {ring_in_* ring_out_* ring_node*}] }
    lookup { return [ports {lookup_req_valid lookup_req_ready lookup_req_key* lookup_rsp_valid lookup_rsp_hit lookup_rsp_template* lookup_rsp_instance*}] }
    egress { return [ports {out_valid out_ready out_last out_data* out_meta* out_length* out_status*}] }
  }
}

# Positions of lane pins in top coordinates
proc lane_range {group lane_x} {
  global lane_pin_ranges
  lassign [dict get $lane_pin_ranges $group] from to
  return [list [expr {$lane_x + $from}] [expr {$lane_x + $to}]]
}

# Bits of one lane's slice of a map-cache bus
proc slice {name width lane} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[[expr {$lane * $width + $bit}]\]"
  }
  return $bits
}

proc lookup_slice {lane} {
  return [concat \
    [slice lookup_req_valid 1 $lane] [slice lookup_req_ready 1 $lane] [slice lookup_req_key 140 $lane] \
    [slice lookup_rsp_valid 1 $lane] [slice lookup_rsp_hit 1 $lane] \
    [slice lookup_rsp_template 8 $lane] [slice lookup_rsp_instance 24 $lane]]
}

proc feedthrough_slice {direction slice} {
  set prefix feedthrough_${direction}
  return [concat \
    [slice ${prefix}_valid 1 $slice] [slice ${prefix}_ready 1 $slice] [slice ${prefix}_last 1 $slice] \
    [slice ${prefix}_data 128 $slice] [slice ${prefix}_meta 32 $slice] \
    [slice ${prefix}_length 8 $slice] [slice ${prefix}_status 3 $slice]]
}

# Place the level's pins
set clock_pitch 0.48
switch $level {
  ovp_lane {
    # Lane: every signal pin on the south edge, in data-flow order
    foreach group {ingress ring lookup egress} {
      place_group [lane_group $group] south {*}[lane_range $group 0] {M5 M3}
    }

    # Centre clk on the edge, with the other clock, reset and scan pins beside it
    set clock_pins {ring_clk ring_rst_n scan_in[1] scan_out[1] scan_en clk rst_n test_mode scan_in[0] scan_out[0]}
    set centre [expr {$die_width / 2}]
    set clock_index [lsearch $clock_pins clk]
    place_group $clock_pins south \
      [expr {$centre - $clock_index * $clock_pitch}] \
      [expr {$centre + ([llength $clock_pins] - $clock_index) * $clock_pitch}] {M5}
  }
  ovp_map_cache {
    # Lookup links straight under and over the lanes' lookup pins
    # Lane 1 and lane 3 lie one lane width and a channel east of lanes 0 and 2. Lanes 2 and 3 are mirrored
    # about the x axis, which keeps their pins' x.
    set lane1_x [expr {[lindex $lane_die 0] + $channel - $map_cache_x}]
    set lane0_x [expr {-$map_cache_x}]
    place_group [lookup_slice 0] north {*}[lane_range lookup $lane0_x] {M5 M3}
    place_group [lookup_slice 1] north {*}[lane_range lookup $lane1_x] {M5 M3}
    place_group [lookup_slice 2] south {*}[lane_range lookup $lane0_x] {M5 M3}
    place_group [lookup_slice 3] south {*}[lane_range lookup $lane1_x] {M5 M3}

    # Egress of lanes 0 and 2 enters under their egress pins and leaves on the east edge
    # The entering pins sit on the vertical layers, since M6 runs east-west and a pin on a north or south
    # edge there breaks the router's width and grid rules. The wires then turn onto M6 inside.
    place_group [feedthrough_slice in 0] north {*}[lane_range egress $lane0_x] {M5 M3}
    place_group [feedthrough_slice in 1] south {*}[lane_range egress $lane0_x] {M5 M3}
    set middle [expr {$die_height / 2}]
    place_group [feedthrough_slice out 1] east 1.0 [expr {$middle - 0.5}] {M6}
    place_group [feedthrough_slice out 0] east [expr {$middle + 0.5}] [expr {$die_height - 1.0}] {M6}

    # Ring from lane 2 on the south-west, on to lane 3 on the south-east
    # The map-cache's ring input faces lane 2's ring output and its output faces lane 3's ring input.
    lassign [lane_range ring $lane0_x] ring_from ring_to
    set ring_half [expr {($ring_to - $ring_from) * 46.0 / 95.0}]
    place_group [ports ring_in_*] south [expr {max(1.0, $ring_from + $ring_half)}] [expr {$ring_from + 2 * $ring_half}] {M5 M3}
    lassign [lane_range ring $lane1_x] ring_from ring_to
    place_group [ports ring_out_*] south $ring_from [expr {$ring_from + $ring_half}] {M5 M3}

    # Clock, reset and scan pins under the vertical channel between lanes 2 and 3
    set clock_pins {ring_clk ring_rst_n ring_node[0] ring_node[1] ring_node[2] scan_in[1] scan_out[1] scan_en clk rst_n test_mode scan_in[0] scan_out[0]}
    set centre [expr {[lindex $lane_die 0] + $channel / 2 - $map_cache_x}]
    set clock_index [lsearch $clock_pins clk]
    place_group $clock_pins south \
      [expr {$centre - $clock_index * $clock_pitch}] \
      [expr {$centre + ([llength $clock_pins] - $clock_index) * $clock_pitch}] {M5}
  }
  taiko_ovp {
    # Ingress on the west edge beside the middle band, lanes 3, 2, 0 and 1 from south to north
    # Lanes 1 and 3 cross the north and south channels, so their pins lie nearest those channels.
    set band_bottom [expr {[lindex $lane_die 1] + 0.5}]
    set band_top [expr {$die_height - [lindex $lane_die 1] - 0.5}]
    set band_step [expr {($band_top - $band_bottom) / 4}]
    set position $band_bottom
    foreach lane {3 2 0 1} {
      set pins [concat [slice in_valid 1 $lane] [slice in_ready 1 $lane] [slice in_last 1 $lane] [slice in_data 128 $lane]]
      place_group $pins west $position [expr {$position + $band_step - 0.5}] {M4 M6}
      set position [expr {$position + $band_step}]
    }

    # Egress on the east edge beside the middle band, in the same order
    set position $band_bottom
    foreach lane {3 2 0 1} {
      set pins [concat [slice out_valid 1 $lane] [slice out_ready 1 $lane] [slice out_last 1 $lane] \
        [slice out_data 128 $lane] [slice out_meta 32 $lane] [slice out_length 8 $lane] [slice out_status 3 $lane]]
      place_group $pins east $position [expr {$position + $band_step - 0.5}] {M4 M6}
      set position [expr {$position + $band_step}]
    }

    # Ring on the north edge and clock, reset and scan on the south edge, both in the vertical channel
    set channel_from [expr {[lindex $lane_die 0] + 0.5}]
    set channel_to [expr {[lindex $lane_die 0] + $channel - 0.5}]
    place_group [ports {ring_clk ring_rst_n ring_in_* ring_out_*}] north $channel_from $channel_to {M5 M7}
    set clock_pins [ports {scan_in* scan_en clk rst_n test_mode scan_out*}]
    place_group $clock_pins south $channel_from $channel_to {M5 M7}
  }
}

# Check that every signal pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins are not placed"
}

save_stage pins
