# Layer range of the clock trunk, which the router keeps to.
proc keep_trunk_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}
