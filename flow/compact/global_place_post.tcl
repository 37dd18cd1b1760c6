# Compact, after the first global placement

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set row_height 3.78

source [file join [file dirname [info script]] .. regions_release.tcl]

# Hold each register that takes a macro's read data just outside the macro's
# pin edge, in two staggered rows, while the placer works around it. The
# registers would else drift toward the bank multiplexers and put the long
# wire on the path from the slow macro output, not on the cycle after it.
set pinned {}
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] eq "MX"}]
  set targets {}
  foreach iterm [$macro getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "D" } {
        lappend targets [list [$load getInst] [lindex [$iterm getAvgXY] 1]]
      }
    }
  }
  set index 0
  foreach target [lsort -integer -index 1 $targets] {
    lassign $target register x
    set rows_out [expr {1 + $index % 2}]
    if { $north } {
      set y [expr {[$box yMax] + [ord::microns_to_dbu [expr {$halo + $rows_out * $row_height}]]}]
    } else {
      set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + ($rows_out + 1) * $row_height}]]}]
    }
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    $register setPlacementStatus FIRM
    lappend pinned $register
    incr index
  }
}
puts "Read registers: [llength $pinned] held at their macros' pin edges"

# Place again from the present places, now free of the regions, and let the
# placer buffer and size for timing
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Leave the read registers to the detailed placer
foreach register $pinned {
  $register setPlacementStatus PLACED
}

# Stitch the chains after the timing repairs, which would else restring the
# scan enable tree
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Spare cells for metal-only changes, after the chains so that no spare flop
# joins one, and before the tree so that it leaves them alone
source [file join [file dirname [info script]] spares.tcl]
estimate_parasitics -placement
