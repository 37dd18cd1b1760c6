# Route congestion and detours by band

if {![file exists $::env(RECORD_ODB)]} {
  utl::error FLW 950 "$::env(RECORD_ODB) is missing, so there is no routed block to measure"
}
read_db $::env(RECORD_ODB)
source [expr {[info exists ::env(RECORD_BANDS)] ? $::env(RECORD_BANDS) : [file join [file dirname [info script]] report_record_bands.tcl]}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the router's map of the global route
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 951 "$::env(RECORD_ODB) holds no global route map"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set layers {}
set in_range 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set in_range 1
  }
  if {$in_range && [$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    break
  }
}
puts "record: global route map of $columns x $rows gcells on [llength $layers] layers"

# Count the wires of the global route from the guides, one track for every
# gcell edge that a guide crosses in its layer's direction
array set demand {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {$layer ni $layers} {
      continue
    }
    incr guides
    set box [$guide getBox]
    set first_column [lsearch -bisect -integer $grid_x [$box xMin]]
    set last_column [lsearch -bisect -integer $grid_x [expr {[$box xMax] - 1}]]
    set first_row [lsearch -bisect -integer $grid_y [$box yMin]]
    set last_row [lsearch -bisect -integer $grid_y [expr {[$box yMax] - 1}]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      incr last_column -1
    } else {
      incr last_row -1
    }
    set name [$layer getName]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        incr demand($name,$column,$row)
      }
    }
  }
}
if {$guides == 0} {
  utl::error FLW 952 "$::env(RECORD_ODB) holds no route guides"
}
puts "record: $guides guides read"

set table [open $::env(RECORD_TABLE) w]

# Sum each band's tracks by layer. The map's usage holds the wires and every
# track that blockages and the layer's reserve take, so the tracks left to
# wires are its capacity less that usage, plus the wires themselves.
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {([lindex $grid_x $column] + [lindex $grid_x $column+1]) / 2.0 / $dbu}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {([lindex $grid_y $row] + [lindex $grid_y $row+1]) / 2.0 / $dbu}]
    set gcell_band($column,$row) [band_of $x $y]
  }
}
foreach layer $layers {
  set name [$layer getName]
  array unset sums
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set band $gcell_band($column,$row)
      set capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set usage [expr {int([$grid getUsage $layer $column $row])}]
      set wires [expr {[info exists demand($name,$column,$row)] ? $demand($name,$column,$row) : 0}]
      set tracks [expr {$capacity - $usage + $wires}]
      if {![info exists sums($band)]} {
        set sums($band) {0 0 0 0 0 0 -1 0 0}
      }
      lassign $sums($band) gcells total_capacity total_tracks total_wires full over peak peak_x peak_y
      incr gcells
      incr total_capacity $capacity
      incr total_tracks $tracks
      incr total_wires $wires
      if {$wires > 0 && $usage >= $capacity} {
        incr full
      }
      if {$usage > $capacity} {
        incr over
      }
      if {$tracks > 0 && double($wires) / $tracks > $peak} {
        set peak [expr {double($wires) / $tracks}]
        set peak_x [expr {[lindex $grid_x $column] / double($dbu)}]
        set peak_y [expr {[lindex $grid_y $row] / double($dbu)}]
      }
      set sums($band) [list $gcells $total_capacity $total_tracks $total_wires $full $over $peak $peak_x $peak_y]
    }
  }
  foreach band [lsort [array names sums]] {
    puts $table [join [list gcells $band $name {*}$sums($band)] \t]
  }
}
puts "record: congestion summed by band"

# Compare the routed length of each net with the half perimeter of its pins
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set bands {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend xs $x
    lappend ys $y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend bands [macro_pin_band $x $y]
    } else {
      lappend bands [band_of $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend xs $x
    lappend ys $y
    lappend bands [band_of $x $y]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set routed [expr {[$wire getLength] / double($dbu)}]
  set driver [$net getFirstOutput]
  set driver [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
  puts $table [join [list net [$net getName] [llength $xs] [format %.2f $half_perimeter] [format %.2f $routed] \
    [join [lsort -unique $bands] ,] $driver] \t]
  incr nets
}
close $table
puts "record: $nets routed nets compared with their pins' half perimeter"
