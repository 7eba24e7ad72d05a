# the router's repairs also buffer nets that run over the hardened partitions
# against noise from the partitions' own wires; no limit of the design asks
# for it, and at the top it put over 10,000 buffers into the channels and
# overflowed global routing (runs/016)
set_signoff_parts -noise_cures 0

# where a level's config asks for it, detailed routing keeps to the layers of
# its guides, as the global-route estimate assumes, rather than changing
# layers by slack (runs/011)
set ::detailed_route_options {}
if {[info exists ::route_guide_layers] && $::route_guide_layers} {
  set ::detailed_route_options {-no_timing}
}

# layers held at global routing; the flow releases them once the guides carry
# them, because detailed routing that found the hold in the database began
# with seven times the violations
proc hold_nets_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc release_nets_from_layers {nets} {
  set_net_routing -reset $nets
}
