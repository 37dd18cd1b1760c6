# Floorplan bands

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

# Macro sizes
set bank_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set row_m_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
set row_m_height 0
foreach name $row_m_masters {
  set height [ord::dbu_to_microns [[$db findMaster $name] getHeight]]
  set row_m_height [expr {max($row_m_height, $height)}]
}

# Split the height left by the macro rows between the two channels
set bank_row_gap $::env(BANK_ROW_GAP)
set free_height [expr {$core_height - $row_m_height - 3 * $bank_height - $bank_row_gap}]
set channel_a_height [expr {$row_height * round($::env(CHANNEL_A_SHARE) * $free_height / $row_height)}]
set channel_b_height [expr {$free_height - $channel_a_height}]

# Band bottoms from south to north
set row_m_y $core_lly
set row_f2_y [expr {$core_lly + $row_height * floor(($row_m_height + $channel_b_height) / $row_height)}]
set row_f1_y [expr {$row_f2_y + $bank_height + $bank_row_gap}]
set row_f0_y [expr {$core_ury - $bank_height}]
set channel_b_top $row_f2_y
set channel_a_bottom [expr {$row_f1_y + $bank_height}]

# Bank columns against the east edge
set bank_gap $::env(BANK_GAP)
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$core_urx - (3 - $column) * $bank_width - (2 - $column) * $bank_gap}]
  set bank_x($column) [expr {$core_llx + $site_width * floor(($x - $core_llx) / $site_width)}]
}
set corridor_width [expr {$bank_x(0) - $core_llx}]

puts [format "Bands: core %.1f x %.1f um, channel B %.1f um, channel A %.1f um, corridor %.1f um" \
  $core_width $core_height $channel_b_height $channel_a_height $corridor_width]

# Stop where the derived core is too narrow for three banks and the corridor
if { $corridor_width < $::env(CORRIDOR_MIN) } {
  utl::error FLW 910 [format "Corridor of %.1f um is under %s um: the floorplan must be redesigned" \
    $corridor_width $::env(CORRIDOR_MIN)]
}
if { $channel_a_height < 2 * $::env(MACRO_HALO) + 100 } {
  utl::error FLW 911 [format "Channel A of %.1f um leaves too few rows between its halos" $channel_a_height]
}
