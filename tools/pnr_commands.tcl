# Router commands of the place-and-route tool

# laypnr sets the routing layers of a net only through set_net_routing, and routes named
# nets first through detailed_route -first_nets. Neither is an OpenROAD command, and the
# flow scripts call these procedures instead.

# Keep nets on a range of layers, such as "M6-M7"
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Run the detailed route with the named nets routed first
proc detailed_route_first {first_nets args} {
  detailed_route {*}$args -first_nets $first_nets
}

# Leave out the repairs against coupling noise
# By default, repair_design in laypnr buffers nets over hardened blocks against switching
# neighbours (messages RSZ-9972 and RSZ-9976), which no project limit requires. On the top
# global routes it added 16,755 buffers and raised the overflow from 747 to 1,100 tracks.
# set_signoff_parts -noise_cures 0 turns this repair off, and the setting is kept in the
# database for the later stages.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
