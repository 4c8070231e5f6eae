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
