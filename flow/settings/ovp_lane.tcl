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
# The 32 clock gates of the landing buffer gather by the clock pin, each with the root buffer of its gated
# tree beside it, and their root nets left one M2 edge over capacity. Two free sites on each side of the
# clock gates spread the cluster. Padding the root buffers as well cost 4 ps of setup at sign-off.
set place_density 0.65
set padded_masters {ICGx1_ASAP7_75t_R}
set padding_sites 2

# Scan
set scan_port_base 0

# Clock tree
# LVT buffers keep the insertion delay short.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair (ps)
# Setup repair may swap cells to SLVT on the paths that it repairs. The out_ready paths into the egress and
# landing registers ran 10 to 20 ps short in LVT and RVT, once the tree clocked those registers 35 to 40 ps
# before the budget's mean arrival. Placement repair, the tree and hold repair keep to LVT and RVT.
set setup_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*}
# Hold repair may add buffers up to a quarter of the cell count, because the SRAM inputs need about 50 ps
# of hold.
set setup_margin 5
set hold_margin 10
set hold_buffer_percent 25
set hold_repair_options {}

# Routing
# Capacity kept back from global routing on each layer
set routing_adjustments {M2-M6 0.25}

# Fill
# Each gap is filled with cells of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
