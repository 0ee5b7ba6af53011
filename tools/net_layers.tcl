# route_on_layers RANGE NETS: the router keeps these nets on the layers of RANGE (such as M6-M7)
proc route_on_layers {range nets} {
  set_net_routing -layers $range $nets
}
