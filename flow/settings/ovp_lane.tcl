# Lane settings

source $::env(FLOW_DIR)/settings/partitions.tcl

# Floorplan
lassign $lane_die die_width die_height
set core_margin 0.54
set top_layer M6
set partitions {}

# Macros and taps
# The channel between the facing instance-table ways holds their compare and hold buffers, and is kept over
# 14 um so that its rows get taps.
set way_channel 20.0
set macro_halo 1.08
set tap_distance 25
set row_min_width 14

# Placement
# Cells are packed to 65% where they gather, which leaves room near the macros' pins for hold buffers.
set place_density 0.65

# Scan
set scan_port_base 0
