# The router's own functional ECO: the routed design takes on the new netlist, keeping every cell and wire that
# still serves. New cells get a place near their logic, not a legal one.
proc eco_take_netlist {netlist} {
  set changed [update_netlist $netlist]
  puts "ECO netlist: $changed nets changed their pins"
}
