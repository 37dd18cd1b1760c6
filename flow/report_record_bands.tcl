# Floorplan band of a point

source [file join [file dirname [info script]] bands.tcl]
set row_m_top [expr {$core_lly + $row_m_height}]

# Name the band of a point in microns. The corridor runs from row M to the
# north edge, west of the bank rows.
proc band_of {x y} {
  global bank_x bank_width row_m_top row_f2_y channel_a_bottom row_f0_y
  if {$y < $row_m_top} {
    return "row M"
  }
  if {$x < $bank_x(0)} {
    return "west corridor"
  }
  if {$y < $row_f2_y} {
    return "channel B"
  }
  if {$y < $channel_a_bottom} {
    if {$x >= $bank_x(0) + $bank_width && $x < $bank_x(1)} {
      return "west bank gap"
    }
    if {$x >= $bank_x(1) + $bank_width && $x < $bank_x(2)} {
      return "east bank gap"
    }
    return "rows F2 and F1"
  }
  if {$y < $row_f0_y} {
    return "channel A"
  }
  return "row F0"
}

# Name the band that a macro pin faces, because its shape lies inside the macro
proc macro_pin_band {x y} {
  global row_f2_y bank_height
  switch -- [band_of $x $y] {
    "row M" {
      return "channel B"
    }
    "rows F2 and F1" {
      return [expr {$y < $row_f2_y + $bank_height ? "channel B" : "channel A"}]
    }
    default {
      return "channel A"
    }
  }
}
