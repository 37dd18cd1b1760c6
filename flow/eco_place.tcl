# ECO cell legalization

# Legalize the given cells with every other cell locked. The fill cells are taken out for it
# and put back under their own names wherever no legalized cell took their place. Returns the
# farthest move, in database units, the fill cells that were not put back, and the new fill
# cells that close the gaps.
proc legalize_cells { cells } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set fillers {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
      odb::dbInst_destroy $inst
    }
  }

  set start [dict create]
  foreach inst $cells {
    dict set start $inst [$inst getLocation]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $start $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set farthest 0
  dict for {inst location} $start {
    lassign $location x y
    lassign [$inst getLocation] nx ny
    set farthest [expr {max($farthest, abs($nx - $x) + abs($ny - $y))}]
  }

  # Put back the fill cells that no legalized cell overlaps
  set taken [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set dropped 0
  foreach filler $fillers {
    lassign $filler name master x y orient status source
    set width [[$db findMaster $master] getWidth]
    set free 1
    if { [dict exists $taken $y] } {
      foreach span [dict get $taken $y] {
        if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
          set free 0
          break
        }
      }
    }
    if { $free } {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      $inst setSourceType $source
    } else {
      incr dropped
    }
  }

  # Fill the sites that the new cells left free beside them, because a gap without fill
  # leaves an NWell notch under the kit's spacing rule
  set before [llength [$block getInsts]]
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  set gaps [expr {[llength [$block getInsts]] - $before}]
  return [list $farthest $dropped $gaps]
}
