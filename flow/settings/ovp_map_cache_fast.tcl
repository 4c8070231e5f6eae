# Map-cache settings, 1.1 GHz grade

source $::env(FLOW_DIR)/settings/ovp_map_cache.tcl

# Timing repair (ps)
# Setup repair may swap cells to SLVT on the paths that it repairs. Placement repair, the tree and hold repair
# keep to LVT and RVT, so SLVT goes only where a path needs it.
set setup_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*}

# Placement
# The request queues' ready and count logic is timed from the lookup pins, and placement repair left it
# behind an INVx1 with 21 fF of load (-137 ps in func). Setup repair on the placed cones sizes it before the
# tree is built.
set place_setup_margin 0

# Clock gates
# The request queues' entry gates take their enables from lookup_req_valid within the link's 300 ps. The tree
# clocks each gate 130 to 165 ps before the budget's mean arrival, the insertion of the 100-odd key registers
# behind it, which left 40 ps for the enable in RVT and missed by up to 54 ps. SLVT gates take 27 ps off the
# setup check and 11 ps off the lead, and placement sees the lead.
set gate_master ICGx1_ASAP7_75t_SL
set gate_clock_lead 130
