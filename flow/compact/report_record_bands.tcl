# Compact floorplan band of a point

source [file join [file dirname [info script]] bands.tcl]
set ::compact_row_faces [list 1 "channel B" 2 "channel A1" 3 "channel A1" 4 "channel A2" 5 "channel A2"]
set ::compact_rows [list]
foreach row {1 2 3 4 5} {
  lappend ::compact_rows $row $bank_row_y($row)
}
set ::compact_row_m_top $row_m_top
set ::compact_bank_height $bank_height

# Name the band that a macro pin faces, because its shape lies inside the macro
proc macro_pin_band {x y} {
  if {$y < $::compact_row_m_top} {
    return "channel B"
  }
  foreach {row bottom} $::compact_rows {
    if {$y >= $bottom && $y <= $bottom + $::compact_bank_height} {
      return [dict get $::compact_row_faces $row]
    }
  }
  return [band_of $x $y]
}
