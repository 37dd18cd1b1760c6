# Compact floorplan bands

set db [ord::get_db]
set block [ord::get_db_block]

# Core outline
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set site_width 0.48
set row_height 3.78
set halo $::env(MACRO_HALO)
set side_halo $::env(MACRO_SIDE_HALO)

proc snap_x { x } {
  upvar #0 compact_core_llx llx
  return [expr {$llx + 0.48 * floor(($x - $llx) / 0.48 + 1e-6)}]
}
proc snap_y { y } {
  upvar #0 compact_core_lly lly
  return [expr {$lly + 3.78 * round(($y - $lly) / 3.78)}]
}
set ::compact_core_llx $core_llx
set ::compact_core_lly $core_lly

# Macro sizes
set bank_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set row_m_height 0
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  set row_m_height [expr {max($row_m_height, [ord::dbu_to_microns [[$db findMaster $name] getHeight]])}]
}
set row_m_y $core_lly
set row_m_top [expr {$core_lly + $row_m_height}]

# Bank columns. In the spine arrangement the banks stand beside the west and
# east edges with the logic spine between them; in the west arrangement both
# columns stand against the east edge and the logic fills a west strip. An
# edge channel between a spine column and the core's edge carries the wires
# that join its channels, such as the scan ports' and the bank write bus.
set arrangement $::env(COMPACT_ARRANGEMENT)
switch $arrangement {
  spine {
    # Put the columns' inner edges on the global router's gcell lines, 15
    # Metal2 pitches apart, because a gcell that a macro edge cuts keeps only
    # part of its tracks, and those at the channels' mouths overflowed
    set gcell $::env(COLUMN_GCELL)
    set inner [expr {$gcell * floor(($core_llx + $::env(EDGE_CHANNEL) + $bank_width) / $gcell)}]
    set column_x(0) [snap_x [expr {$inner - $bank_width}]]
    set column_x(1) [snap_x [expr {$gcell * ceil(($core_urx - $::env(EDGE_CHANNEL) - $bank_width) / $gcell)}]]
    set logic_west [expr {$column_x(0) + $bank_width + $side_halo}]
    set logic_east [expr {$column_x(1) - $side_halo}]
  }
  west {
    set column_x(1) [snap_x [expr {$core_urx - $bank_width}]]
    set column_x(0) [snap_x [expr {$column_x(1) - $::env(COLUMN_GAP) - $bank_width}]]
    set logic_west $core_llx
    set logic_east [expr {$column_x(0) - $side_halo}]
  }
  default {
    utl::error FLW 960 "Unknown compact arrangement $arrangement"
  }
}

# Bank rows from south to north: row 1 faces channel B, rows 2 and 3 face
# channel A1, rows 4 and 5 face channel A2. Rows 1 and 2, and rows 3 and 4,
# stand back to back one cell row apart.
set row_gap $::env(BANK_ROW_GAP)
set channel_b_height $::env(CHANNEL_B_HEIGHT)
set channel_a1_height $::env(CHANNEL_A1_HEIGHT)
set bank_row_y(1) [snap_y [expr {$row_m_top + $channel_b_height}]]
set bank_row_y(2) [expr {$bank_row_y(1) + $bank_height + $row_gap}]
set bank_row_y(3) [snap_y [expr {$bank_row_y(2) + $bank_height + $channel_a1_height}]]
set bank_row_y(4) [expr {$bank_row_y(3) + $bank_height + $row_gap}]
set bank_row_y(5) [expr {$core_ury - $bank_height}]
set bank_row_orient(1) R0
set bank_row_orient(2) MX
set bank_row_orient(3) R0
set bank_row_orient(4) MX
set bank_row_orient(5) R0

# Channels, from pin edge to pin edge
set channel(B) [list $row_m_top $bank_row_y(1)]
set channel(A1) [list [expr {$bank_row_y(2) + $bank_height}] $bank_row_y(3)]
set channel(A2) [list [expr {$bank_row_y(4) + $bank_height}] $bank_row_y(5)]

# Slots of the chip banks: finger, bank, row and column. Finger 2 takes
# row 1 and the east slot of row 2, finger 1 the rest of rows 2 and 3, and
# finger 0 rows 4 and 5, so that each finger's banks face one channel but
# for finger 2's third bank. Row 5 holds one bank, on the side away from the
# logic's north-west corner.
set row_5_column [expr {$arrangement eq "spine" ? 1 : 0}]
set bank_slots [list \
  {2 0} {1 0} {2 1} {1 1} {2 2} {2 1} \
  {1 0} {2 0} {1 1} {3 0} {1 2} {3 1} \
  {0 0} {4 0} {0 1} {4 1} [list 0 2] [list 5 $row_5_column]]
set free_corner_x [expr {$arrangement eq "spine" ? $column_x(0) : $logic_west}]

puts [format "Bands: %s, core %.1f x %.1f um, logic %.1f to %.1f um, channels B %.1f, A1 %.1f, A2 %.1f um" \
  $arrangement $core_width $core_height $logic_west $logic_east \
  [expr {[lindex $channel(B) 1] - [lindex $channel(B) 0]}] \
  [expr {[lindex $channel(A1) 1] - [lindex $channel(A1) 0]}] \
  [expr {[lindex $channel(A2) 1] - [lindex $channel(A2) 0]}]]

# Stop where a channel leaves too few rows between its keep-outs
foreach name {B A1 A2} {
  lassign $channel($name) bottom top
  if { $top - $bottom < 2 * $halo + 60 } {
    utl::error FLW 961 [format "Channel %s of %.1f um leaves too few rows between its keep-outs" $name [expr {$top - $bottom}]]
  }
}

# Name the band of a point in microns
proc band_of { x y } {
  upvar #0 compact_bands bands
  foreach {name llx lly urx ury} $bands {
    if { $x >= $llx && $x < $urx && $y >= $lly && $y < $ury } {
      return $name
    }
  }
  return "macro rows"
}
set ::compact_bands [list \
  "row M" $core_llx $core_lly $core_urx $row_m_top \
  "north-west corner" $free_corner_x $bank_row_y(5) [expr {$free_corner_x + $bank_width}] $core_ury \
  "channel B" $core_llx [lindex $channel(B) 0] $core_urx [lindex $channel(B) 1] \
  "channel A1" $core_llx [lindex $channel(A1) 0] $core_urx [lindex $channel(A1) 1] \
  "channel A2" $core_llx [lindex $channel(A2) 0] $core_urx [lindex $channel(A2) 1] \
  $arrangement $logic_west $core_lly $logic_east $core_ury]
