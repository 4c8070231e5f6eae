# Router hooks of the lane's ECO

# Take the routed design to a new netlist
# The router keeps the cells and wires that still serve, places new cells near their pins without
# legalizing them, and returns the number of nets whose pins changed.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}

# Options of the repair on the routed layout
# Only the steps that change a few cells at a time, each timed, so that paths that meet stay as they are.
proc eco_post_route_options {} {
  return {-few_cells}
}
