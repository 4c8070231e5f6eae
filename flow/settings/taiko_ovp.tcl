# Top settings

source $::env(FLOW_DIR)/settings/partitions.tcl

# Floorplan
lassign $lane_die lane_width lane_height
set map_cache_height [lindex $map_cache_die 1]
set die_width [expr {2 * $lane_width + $channel}]
set die_height [expr {2 * $lane_height + 2 * $channel + $map_cache_height}]
# The core is the whole die, because the partitions abut its edges.
set core_margin 0.0
set top_layer M7
set partitions {ovp_lane ovp_map_cache}
set map_cache_y [expr {$lane_height + $channel}]

# Taps
set macro_halo 1.08
set tap_distance 25
set row_min_width 14

# Placement
set place_density 0.65

# Scan
# Ports 0 to 9 serve the partitions' chains, so the top's own chains take ports 10 and 11.
set scan_port_base 10
