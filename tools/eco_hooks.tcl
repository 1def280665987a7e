# laypnr's own commands for the ECO stages

# The router keeps nets to a range of layers as far as it can. Held below
# a net's own wire, it moves that wire down.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
