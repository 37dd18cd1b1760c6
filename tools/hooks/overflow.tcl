# Global route overflow

# Return the overflow of the global routes in memory against the adjusted
# capacity, as tracks and gcell edges. The congestion report of an
# incremental route keeps the markers of the first route, so it can't tell.
proc global_route_overflow { } {
  return [grt::follow_edits]
}
