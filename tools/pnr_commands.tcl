# Router commands of the place-and-route tool

# laypnr keeps a net's routing layers only through its own set_net_routing, and routes
# named nets first through detailed_route -first_nets; neither is an OpenROAD command.
# The flow scripts call these procedures instead.

# Keep nets on a range of layers, such as "M6-M7"
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Run the detailed route with the named nets routed first
proc detailed_route_first {first_nets args} {
  detailed_route {*}$args -first_nets $first_nets
}
