# Layer ranges of single nets, which OpenROAD sets only for all clock or all
# signal nets at once. laypnr's set_net_routing keeps them through its global
# and detailed routers and its repairs, and nets behind buffers that a repair
# adds later take the range over. Pin access may leave the range.
proc keep_nets_on_layers {nets layers} {
  if {[llength $nets]} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}
