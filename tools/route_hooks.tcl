# routing of a few nets among wires that the router must not move, for the
# metal-only change held to the lowest layers (metal/hold.tcl)
proc route_held_nets {nets bottom top detail_top drc_report iterations} {
  # the router's layer range for these nets alone; its top layer for the
  # design stays detail_top, since a lower one routes anew any net with wire
  # above it
  set_net_routing -layers $bottom-$top $nets
  global_route -verbose
  # the session reads no Liberty, so the route is run without timing
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $detail_top -no_timing \
    -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  # markers that the route leaves are mended on the routed wires
  set left [finish_route -verbose]
  puts "router violations after mending: $left"
  check_wiring -verbose
}
