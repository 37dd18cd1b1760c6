# ECO routing in the place and route tool

# Keep the routing of the given nets to a range of layers. Wire to reach pins may leave it.
proc keep_net_layers { nets bottom top } {
  if { [llength $nets] > 0 } {
    set_net_routing -layers $bottom-$top $nets
  }
}

# Route the nets whose pins changed and leave every other wire. Antennas are cured by metal
# bridges, which add no cell.
proc route_changed_nets { drc_report } {
  detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
}
