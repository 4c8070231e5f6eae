# Top settings, 1.1 GHz grade

source $::env(FLOW_DIR)/settings/taiko_ovp.tcl

# Timing repair (ps)
# Setup repair may swap cells to SLVT on the paths that it repairs. Placement repair, the tree and hold repair
# keep to LVT and RVT, so SLVT goes only where a path needs it.
set setup_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG*}
