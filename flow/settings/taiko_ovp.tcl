# Top settings

source $::env(FLOW_DIR)/settings/partitions.tcl

# Floorplan
lassign $lane_die lane_width lane_height
set map_cache_height [lindex $map_cache_die 1]
set die_width [expr {2 * $lane_width + $channel}]
set die_height [expr {2 * $lane_height + $south_channel + $north_channel + $map_cache_height}]
# The core is the whole die, because the partitions abut its edges.
set core_margin 0.0
set top_layer M7
set partitions {ovp_lane ovp_map_cache}
set map_cache_y [expr {$lane_height + $south_channel}]

# Taps
set macro_halo 1.08
set tap_distance 25
set row_min_width 14

# Placement
# The ring node and the staging logic of the north lanes gathered at 65% in the west strip, where the north
# channel opens, and left one M2 edge there over capacity. At 55% they spread down the strip.
set place_density 0.55

# Scan
# Ports 0 to 9 serve the partitions' chains, so the top's own chains take ports 10 and 11.
set scan_port_base 10

# Clock tree
# The partitions' clock pins are balanced against the insertion delay that their timing views give.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair (ps)
# The repairs aim at 90 ps of setup slack, which sign-off reads about 14 ps lower on the routed top. Hold
# repair keeps that slack in hand, because on the port paths every hold buffer is paid for in setup, and at
# a margin of 5 ps it had spent the rest.
set setup_margin 90
set hold_margin 10
set hold_buffer_percent 25
set hold_repair_options [list -setup_margin $setup_margin]

# Routing
# Capacity kept back from global routing on each layer. M8 and M9 carry the supply alone.
set routing_adjustments {M2-M7 0.25}

# Fill
# Each gap is filled with cells of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
