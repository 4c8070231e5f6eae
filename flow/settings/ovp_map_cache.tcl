# Map-cache settings

source $::env(FLOW_DIR)/settings/partitions.tcl

# Floorplan
lassign $map_cache_die die_width die_height
set core_margin 0.54
set top_layer M6
set partitions {}

# Macros and taps
# The channels between facing macros are under 14 um, so they get no rows and carry wires alone. Each way's
# compare and the hold buffers of its pins stand at the channel's mouths.
set macro_halo 1.08
set tap_distance 25
set row_min_width 14

# Placement
# The bands above and below the macros hold about a quarter of their area in cells. Packed to 65%, the ways'
# compare logic gathered over the middle ways at 60 to 80%, and the read data of the outer ways crossed into
# the heap on M2 and M4 at its edges (x = 70.7 and 103.7 um), over capacity. At 45% the same logic takes more
# of the bands, at 40 to 50%, and its pins leave those layers room for the wires that cross. It also leaves
# room near the macros' pins for hold buffers.
set place_density 0.45

# Scan
set scan_port_base 0

# Clock tree
# LVT buffers keep the insertion delay short.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Timing repair (ps)
# Hold repair may add buffers up to a quarter of the cell count, because the SRAM inputs need about 50 ps
# of hold.
# Sign-off read the hold of the lookup keys into the request queues 6 ps worse than the flow's single
# extraction did (1.2 against 7.5 ps at FF), so hold repair aims at 20 ps here.
set setup_margin 5
set hold_margin 20
set hold_buffer_percent 25
set hold_repair_options {}

# Routing
# Capacity kept back from global routing on each layer. The feedthroughs run east across both bands, and
# the usual quarter held back on every layer left the bands over capacity where the detailed router still
# found tracks. M2 keeps its quarter for pin access, and M6, which carries only straps and long wires, keeps
# none.
set routing_adjustments {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.0}

# Fill
# Each gap is filled with cells of its neighbours' threshold voltage.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
