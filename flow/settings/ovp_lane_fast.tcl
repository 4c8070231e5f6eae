# Lane settings, 1.1 GHz grade

source $::env(FLOW_DIR)/settings/ovp_lane.tcl
