# Compact macro placement

source [file join [file dirname [info script]] bands.tcl]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

# Key each chip bank by its finger and bank numbers
set banks [dict create]
foreach inst [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  dict set banks [lrange $numbers 0 1] $inst
}
if { [dict size $banks] != 9 } {
  utl::error FLW 962 "Found [dict size $banks] distinct chip banks, expected 9"
}

# Place the banks in their slots
dict for {key slot} $bank_slots {
  lassign $slot row column
  set inst [dict get $banks $key]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $bank_row_y($row)] \
    -orientation $bank_row_orient($row) -exact
  puts "  finger [lindex $key 0] bank [lindex $key 1]: row $row, column $column, $bank_row_orient($row)"
}

# Row M along the south edge, in ROW_M_ORDER from west to east, flush with
# both edges
set row_m_memories [dict create llrs [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist] \
  extrinsics [instances_of RM_IHPSG13_2P_256x16_c2_bm_bist]]
foreach inst [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  switch -glob [$inst getName] {
    *estimate* { dict lappend row_m_memories estimates $inst }
    *metric* { dict lappend row_m_memories metrics $inst }
  }
}
set row_m {}
foreach name $::env(ROW_M_ORDER) {
  set row_m [concat $row_m [dict get $row_m_memories $name]]
}
if { [llength $row_m] != 4 } {
  utl::error FLW 963 "Found [llength $row_m] memories for row M, expected 4"
}
set row_m_width 0
foreach inst $row_m {
  set row_m_width [expr {$row_m_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set row_m_gap [expr {($core_width - $row_m_width) / 3}]
set x $core_llx
foreach inst $row_m {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set x_placed [snap_x [expr {min($x, $core_urx - $width)}]]
  place_macro -macro_name [$inst getName] -location [list $x_placed $row_m_y] -orientation MX -exact
  puts "  row M: [$inst getName] MX"
  set x [expr {$x + $width + $row_m_gap}]
}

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

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]
  if { [$inst getOrient] eq "MX" } {
    block_cells [expr {$llx - $side_halo}] [expr {$lly - $side_halo}] [expr {$urx + $side_halo}] [expr {$ury + $halo}]
  } else {
    block_cells [expr {$llx - $side_halo}] [expr {$lly - $halo}] [expr {$urx + $side_halo}] [expr {$ury + $side_halo}]
  }
}

# Keep the edge channels beside the bank columns free for wires
if { $arrangement eq "spine" } {
  block_cells $core_llx $core_lly $column_x(0) $core_ury
  block_cells [expr {$column_x(1) + $bank_width}] $core_lly $core_urx $core_ury
}

# Thin out the cells at the mouths of the channels, where the banks' read
# data turn from the channels into the logic between the columns
set mouth 40
foreach name {B A1 A2} {
  lassign $channel($name) bottom top
  foreach {west east} [list $logic_west [expr {$logic_west + $mouth}] [expr {$logic_east - $mouth}] $logic_east] {
    [block_cells $west [expr {$bottom + $halo}] $east [expr {$top - $halo}]] setMaxDensity 50
  }
}

puts "Macros: 13 placed, [llength [$block getBlockages]] keep-outs"
