# Macro placement

source [file join [file dirname [info script]] bands.tcl]

set halo $::env(MACRO_HALO)
set side_halo $::env(MACRO_SIDE_HALO)

# Find the memories by master
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# Key each chip bank by its finger and bank numbers, the first two numbers in
# its instance name, or by one number that counts 3 x finger + bank.
set banks [dict create]
foreach inst [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if { [llength $numbers] >= 2 } {
    set key [lrange $numbers 0 1]
  } else {
    set key [list [expr {[lindex $numbers 0] / 3}] [expr {[lindex $numbers 0] % 3}]]
  }
  dict set banks $key $inst
}
if { [dict size $banks] != 9 } {
  utl::error FLW 912 "Found [dict size $banks] distinct chip banks, expected 9"
}

# Place the bank rows, finger 2 lowest and finger 0 at the north edge
set rows {
  0 row_f0_y R0
  1 row_f1_y MX
  2 row_f2_y R0
}
foreach {finger row_variable orientation} $rows {
  for {set bank 0} {$bank < 3} {incr bank} {
    set inst [dict get $banks [list $finger $bank]]
    place_macro -macro_name [$inst getName] -location [list $bank_x($bank) [set $row_variable]] \
      -orientation $orientation -exact
    puts "  finger $finger bank $bank: [$inst getName] $orientation"
  }
}

# Order row M from west to east: estimates, channel LLRs, extrinsics, forward metrics
set estimates {}
set metrics {}
foreach inst [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  switch -glob [$inst getName] {
    *estimate* { lappend estimates $inst }
    *metric* { lappend metrics $inst }
  }
}
if { [llength $estimates] != 1 || [llength $metrics] != 1 } {
  utl::error FLW 913 "Cannot tell the estimates memory from the forward metric memory"
}
set row_m [concat $estimates [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] \
  [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist] $metrics]
if { [llength $row_m] != 4 } {
  utl::error FLW 914 "Found [llength $row_m] memories for row M, expected 4"
}

# Spread row M over the core width, flush with both edges
set row_m_width 0
foreach inst $row_m {
  set row_m_width [expr {$row_m_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set row_m_gap [expr {($core_width - $row_m_width) / 3}]
set x $core_llx
foreach inst $row_m {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x_placed [expr {min($x, $core_urx - $width)}]
  set x_placed [expr {$core_llx + $site_width * floor(($x_placed - $core_llx) / $site_width)}]
  place_macro -macro_name [$inst getName] -location [list $x_placed $row_m_y] -orientation MX -exact
  puts "  row M: [$inst getName] MX"
  set x [expr {$x + $width + $row_m_gap}]
}

# Fix every macro
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus FIRM
  }
}

# Keep cells away from the macros, further on their pin edges
proc block_cells { llx lly urx ury } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([ord::microns_to_dbu $llx], [$core xMin])}] \
    [expr {max([ord::microns_to_dbu $lly], [$core yMin])}] \
    [expr {min([ord::microns_to_dbu $urx], [$core xMax])}] \
    [expr {min([ord::microns_to_dbu $ury], [$core yMax])}]
}

# Block each bank row whole, with the gaps between its banks
block_cells [expr {$bank_x(0) - $side_halo}] [expr {$row_f2_y - $halo}] \
  $core_urx [expr {$row_f1_y + $bank_height + $halo}]
block_cells [expr {$bank_x(0) - $side_halo}] [expr {$row_f0_y - $halo}] $core_urx $core_ury

# Thin out the cells at the mouths of the gaps between the banks, where the
# banks' read data turn from the gaps into the channels. The placer packs the
# cells right up to the band's keep-out there, and the turning wires then run
# short of horizontal tracks.
set mouth 40
foreach column {1 2} {
  set gap_west [expr {$bank_x([expr {$column - 1}]) + $bank_width - $mouth}]
  set gap_east [expr {$bank_x($column) + $mouth}]
  foreach {south north} [list \
    [expr {$row_f2_y - $halo - $mouth}] [expr {$row_f2_y - $halo}] \
    [expr {$row_f1_y + $bank_height + $halo}] [expr {$row_f1_y + $bank_height + $halo + $mouth}] \
    [expr {$row_f0_y - $halo - $mouth}] [expr {$row_f0_y - $halo}]] {
    [block_cells $gap_west $south $gap_east $north] setMaxDensity 50
  }
}

# Block row M macro by macro, so that cells may use the gaps
foreach inst $row_m {
  set box [$inst getBBox]
  block_cells [expr {[ord::dbu_to_microns [$box xMin]] - $side_halo}] $core_lly \
    [expr {[ord::dbu_to_microns [$box xMax]] + $side_halo}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
}
puts "Macros: 13 placed, [llength [$block getBlockages]] keep-outs"
