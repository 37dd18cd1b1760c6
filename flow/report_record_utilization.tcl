# Utilization by band

if {![file exists $::env(RECORD_ODB)]} {
  utl::error FLW 955 "$::env(RECORD_ODB) is missing, so there is no layout to measure"
}
read_db $::env(RECORD_ODB)
source [expr {[info exists ::env(RECORD_BANDS)] ? $::env(RECORD_BANDS) : [file join [file dirname [info script]] report_record_bands.tcl]}]
set block [ord::get_db_block]

# Count the free row area of each band on a 2 um grid: a point is free where
# it lies in the core, outside every macro and every hard keep-out
set step 2.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [$blockage getBBox]
  }
}
array set free {}
for {set x [expr {$core_llx + $step / 2}]} {$x < $core_urx} {set x [expr {$x + $step}]} {
  set dx [ord::microns_to_dbu $x]
  set spans {}
  foreach box $keepouts {
    if {$dx >= [$box xMin] && $dx < [$box xMax]} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  for {set y [expr {$core_lly + $step / 2}]} {$y < $core_ury} {set y [expr {$y + $step}]} {
    set dy [ord::microns_to_dbu $y]
    set blocked 0
    foreach span $spans {
      if {$dy >= [lindex $span 0] && $dy < [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      set band [band_of $x $y]
      if {![info exists free($band)]} {
        set free($band) 0.0
      }
      set free($band) [expr {$free($band) + $step * $step}]
    }
  }
}

# Sum the cells' area by the band of their centre, without fill
array set used {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set band [band_of $x $y]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {![info exists used($band)]} {
    set used($band) 0.0
    set count($band) 0
  }
  set used($band) [expr {$used($band) + $area}]
  incr count($band)
}

set table [open $::env(RECORD_TABLE) w]
foreach band [lsort -unique [concat [array names free] [array names used]]] {
  puts $table [format "%s\t%.0f\t%.0f\t%d" $band \
    [expr {[info exists free($band)] ? $free($band) : 0}] \
    [expr {[info exists used($band)] ? $used($band) : 0}] \
    [expr {[info exists count($band)] ? $count($band) : 0}]]
}
close $table
puts "record: utilization by band written to $::env(RECORD_TABLE)"
