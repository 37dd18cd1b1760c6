# Compact, before global routing

# Restore the routing layers and their adjustments, which the session does not keep
source [file join [file dirname [info script]] .. fastroute.tcl]

# Give Metal2 and Metal3 more of their tracks. The channels' read data and
# bank buses turn into the spine at the bank rows' inner corners, where the
# floorplan's reserve left a few gcell edges short of tracks.
set_global_routing_layer_adjustment Metal2 $::env(METAL2_RESERVE)
set_global_routing_layer_adjustment Metal3 $::env(METAL3_RESERVE)
