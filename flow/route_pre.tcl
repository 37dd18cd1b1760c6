# Before global routing

source [file join [file dirname [info script]] bands.tcl]

# Restore the routing layers and their adjustments, which the session does not keep
source [file join [file dirname [info script]] fastroute.tcl]

# Lift the Metal2 reserve over the blocked band of rows F2 and F1, where no
# cell can stand and the gaps between the banks carry every wire between the
# channels east of the corridor. The router can only cut capacity by region,
# so the layer's share is lowered to the band's, and the rest of the core is
# cut back to the floorplan's 0.65.
set cell_share 0.65
set band_share 0.3
set halo $::env(MACRO_HALO)
set band_west [expr {$bank_x(0) - $::env(MACRO_SIDE_HALO)}]
set band_south [expr {$row_f2_y - $halo}]
set band_north [expr {$channel_a_bottom + $halo}]
set_global_routing_layer_adjustment Metal2 $band_share
set cut [expr {1 - (1 - $cell_share) / (1 - $band_share)}]
foreach box [list \
  [list $core_llx $core_lly $core_urx $band_south] \
  [list $core_llx $band_north $core_urx $core_ury] \
  [list $core_llx $band_south $band_west $band_north]] {
  set_global_routing_region_adjustment $box -layer Metal2 -adjustment $cut
}
