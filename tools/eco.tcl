# Router hooks of the lane's ECO

# Take the routed design to a new netlist
# The router keeps the cells and wires that still serve, places new cells near their pins without
# legalizing them, and returns the number of nets whose pins changed.
proc eco_take_netlist {netlist} {
  return [update_netlist $netlist]
}
