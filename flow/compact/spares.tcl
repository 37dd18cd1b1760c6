# Compact spare cells

source [file join [file dirname [info script]] bands.tcl]

# Kinds of the three group types. A grid group stands on a coarse grid over
# all rows of cells, a dense group on a finer grid over the estimator and the
# estimates read data, where the finger-lock change lies, and a flop group
# among the registers of each clock net.
set ::spare_groups {
  grid {
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
    sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_nand4_1 1
  }
  dense {
    sg13g2_inv_1 2 sg13g2_inv_2 2 sg13g2_buf_2 2 sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 1
    sg13g2_nand2_1 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 2
    sg13g2_a221oi_1 2 sg13g2_a21oi_1 1 sg13g2_nor3_1 1 sg13g2_nand3_1 1 sg13g2_and2_1 1
    sg13g2_and3_1 1 sg13g2_or2_1 1 sg13g2_xnor2_1 1 sg13g2_nand4_1 1
    sg13g2_a21o_1 1 sg13g2_nand2b_1 1 sg13g2_nor2b_1 1 sg13g2_or3_1 1 sg13g2_nor4_1 1
    sg13g2_and4_1 1
  }
  flop {
    sg13g2_sdfrbpq_1 1
  }
}

# Counts of the dense group's kinds that the compact's pool changes
set dense_kinds [dict get $::spare_groups dense]
foreach {master count} $::env(SPARE_DENSE_COUNTS) {
  dict set dense_kinds $master $count
}
dict set ::spare_groups dense $dense_kinds

# Grid pitches in um, and the registers that set the dense region, whose middle
# 80% in x and in y it covers
set grid_pitch_x 300.0
set grid_pitch_y 160.0
set dense_pitch $::env(SPARE_DENSE_PITCH)
set dense_patterns {u_estimator.* u_estimates.read_data*}
set dense_margin 40.0
# One spare flop for this many registers of a clock group, and at least one
set flop_share 64
# Loads on one tie cell. The kit's fanout limit is 8, and one load stays free
# for the change, which ties the inputs of the cells that it disconnects.
set ::tie_loads 7

set spare_prefix spare_
set ::spare_count 0
set ::spare_rows {}

# Cells of the base's rows: a point is free if it lies in the core, outside
# every macro with twice its halo on its pin edge, which keeps the groups out
# of the pin edges' fan-out, and SPARE_SIDE_MARGIN on its other edges, and
# outside every placement blockage, partial ones too. The estimator stands
# against the west column's side. This file is sourced inside a procedure, so
# what the procedures below share is global.
set spare_halo $::env(MACRO_HALO)
set spare_side $::env(SPARE_SIDE_MARGIN)
set ::spare_block $block
set ::spare_db $db
set ::spare_core [list $core_llx $core_lly $core_urx $core_ury]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set h [ord::microns_to_dbu $spare_halo]
    set side [ord::microns_to_dbu $spare_side]
    set south [expr {[$inst getOrient] eq "MX" ? $side : 2 * $h}]
    set north [expr {[$inst getOrient] eq "MX" ? 2 * $h : $side}]
    lappend keepouts [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + $north}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_keepouts $keepouts
proc point_free { x y } {
  lassign $::spare_core core_llx core_lly core_urx core_ury
  set margin 15.0
  if { $x < $core_llx + $margin || $x > $core_urx - $margin || $y < $core_lly + $margin
       || $y > $core_ury - $margin } {
    return 0
  }
  set dx [ord::microns_to_dbu $x]
  set dy [ord::microns_to_dbu $y]
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if { $dx >= $x0 && $dx <= $x1 && $dy >= $y0 && $dy <= $y1 } {
      return 0
    }
  }
  return 1
}

# Nearest free point to a point, searched on rings of 5 um
proc free_point_near { x y } {
  for {set ring 0} {$ring <= 40} {incr ring} {
    set step [expr {5.0 * $ring}]
    for {set i [expr {-$ring}]} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {5.0 * $i}] [expr {-$step}] [expr {5.0 * $i}] $step \
                            [expr {-$step}] [expr {5.0 * $i}] $step [expr {5.0 * $i}]] {
        if { [point_free [expr {$x + $dx}] [expr {$y + $dy}]] } {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return {}
}

# Tie cells of a group: each takes up to tie_loads inputs
proc group_tie { group x y kind } {
  set block $::spare_block
  set db $::spare_db
  set key "$group/$kind"
  if { ![dict exists $::tie_state $key] || [lindex [dict get $::tie_state $key] 1] >= $::tie_loads } {
    set index [expr {[dict exists $::tie_state $key] ? [lindex [dict get $::tie_state $key] 2] + 1 : 0}]
    set master [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set name "${group}_tie${kind}$index"
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    place_spare $inst $x $y
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    lappend ::spare_rows [list $name $master $group]
    dict set ::tie_state $key [list $net 0 $index]
  }
  lassign [dict get $::tie_state $key] net loads index
  dict set ::tie_state $key [list $net [expr {$loads + 1}] $index]
  return $net
}
set ::tie_state [dict create]

proc place_spare { inst x y } {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Make one group of a type at a point. Every input is tied low, so that a
# spare flop is held in reset and neither the tree builder nor the stitcher
# takes it, and every spare is set dont_touch, so that no repair sizes or
# removes it.
proc make_group { type group x y } {
  set block $::spare_block
  set db $::spare_db
  set made {}
  foreach {master count} [dict get $::spare_groups $type] {
    regsub {^sg13g2_} $master {} short
    for {set i 0} {$i < $count} {incr i} {
      set name "${group}_${short}_$i"
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      place_spare $inst $x $y
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [group_tie $group $x $y lo]
        }
      }
      lappend ::spare_rows [list $name $master $group]
      lappend made $inst
      incr ::spare_count
    }
  }

  # Every group of logic keeps a free high tie for the change's constants,
  # such as a new flop's reset pin, so that a later change outside the
  # estimator finds one as near as its cells
  if { $type in {dense planned grid} } {
    group_tie $group $x $y hi
    lassign [dict get $::tie_state "$group/hi"] net loads index
    dict set ::tie_state "$group/hi" [list $net 0 $index]
  }
  return $made
}

# Find the dense region from the registers of the estimator and the estimates read data
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  foreach pattern $dense_patterns {
    if { [string match $pattern $plain] } {
      lassign [$inst getLocation] x y
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
      break
    }
  }
}
if { [llength $xs] < 10 } {
  utl::error FLW 970 "Spares: the dense region's registers ($dense_patterns) were not found"
}
proc middle_span { values } {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  return [list [lindex $sorted [expr {$n / 10}]] [lindex $sorted [expr {$n - 1 - $n / 10}]]]
}
lassign [middle_span $xs] dense_x0 dense_x1
lassign [middle_span $ys] dense_y0 dense_y1
set dense_x0 [expr {$dense_x0 - $dense_margin}]
set dense_x1 [expr {$dense_x1 + $dense_margin}]
set dense_y0 [expr {$dense_y0 - $dense_margin}]
set dense_y1 [expr {$dense_y1 + $dense_margin}]
puts [format "Spares: dense region %.0f,%.0f to %.0f,%.0f um" $dense_x0 $dense_y0 $dense_x1 $dense_y1]

# Dense groups, centred in the region
set dense_groups 0
set nx [expr {max(1, int(ceil(($dense_x1 - $dense_x0) / $dense_pitch)))}]
set ny [expr {max(1, int(ceil(($dense_y1 - $dense_y0) / $dense_pitch)))}]
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set x [expr {$dense_x0 + ($i + 0.5) * ($dense_x1 - $dense_x0) / $nx}]
    set y [expr {$dense_y0 + ($j + 0.5) * ($dense_y1 - $dense_y0) / $ny}]
    if { [point_free $x $y] } {
      make_group dense "${spare_prefix}d$dense_groups" $x $y
      incr dense_groups
    }
  }
}

# Trial map of the known change onto this placement: each cell of the patch
# stands at the middle of the placed pins of its nets, three times over so
# that cells behind other patch cells follow, and each new flop beside its
# clock peer. The patch was written against the synthesized netlist, so a net
# that the repairs renamed is left out of the middle.
set planned_groups 0
set planned_flops 0
if { $::env(SPARE_PLAN) ne "" } {
  set plan_file [open $::env(SPARE_PLAN)]
  set plan_rows {}
  while { [gets $plan_file line] >= 0 } {
    if { $line ne "" && ![string match "#*" $line] } {
      lappend plan_rows [split $line \t]
    }
  }
  close $plan_file

  set plan_kind [dict create]
  set plan_place [dict create]
  set plan_refs [dict create]
  set plan_members [dict create]
  foreach row $plan_rows {
    switch [lindex $row 0] {
      cell {
        regsub {_[0-9]+$} [lindex $row 2] {} kind
        dict set plan_kind [lindex $row 1] $kind
      }
      register {
        lassign $row - name state
        if { $state eq "new" } {
          dict set plan_kind $name flop
        }
      }
      clock {
        set peer [$block findInst [lindex $row 2]]
        if { $peer ne "NULL" } {
          lassign [$peer getLocation] x y
          dict set plan_place [lindex $row 1] [list $x $y]
        }
      }
      connect {
        lassign $row - name pin ref
        dict lappend plan_refs $name $ref
        if { [string match new:* $ref] } {
          dict lappend plan_members $ref $name
        }
      }
    }
  }

  # Middle of the pins on a patch cell's nets
  proc plan_middle { name } {
    upvar plan_refs refs plan_members members plan_place place
    set xs {}
    set ys {}
    foreach ref [dict get $refs $name] {
      if { [string match net:* $ref] } {
        set net [[ord::get_db_block] findNet [string range $ref 4 end]]
        if { $net eq "NULL" } {
          continue
        }
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found x y
          if { $found } {
            lappend xs $x
            lappend ys $y
          }
        }
      } elseif { [string match new:* $ref] } {
        foreach other [dict get $members $ref] {
          if { $other eq $name } {
            continue
          }
          if { [dict exists $place $other] } {
            lassign [dict get $place $other] x y
          } else {
            set inst [[ord::get_db_block] findInst $other]
            if { $inst eq "NULL" } {
              continue
            }
            lassign [$inst getLocation] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] == 0 } {
      return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  foreach pass {1 2 3} {
    dict for {name kind} $plan_kind {
      if { $kind eq "flop" && [dict exists $plan_place $name] && $pass == 1 } {
        continue
      }
      set middle [plan_middle $name]
      if { $middle ne {} } {
        dict set plan_place $name $middle
      }
    }
  }

  # Bin the trial's cells on a grid and put a group of their kinds at the
  # middle of each bin, or at the nearest free point, with a strong buffer,
  # a strong inverter and a high tie besides for the change's mends
  set plan_pitch $::env(SPARE_PLAN_PITCH)
  set bins [dict create]
  set unplaced 0
  dict for {name kind} $plan_kind {
    if { ![dict exists $plan_place $name] } {
      incr unplaced
      continue
    }
    lassign [dict get $plan_place $name] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    dict lappend bins [list [expr {int(floor($x / $plan_pitch))}] [expr {int(floor($y / $plan_pitch))}]] \
      [list $kind $x $y]
  }
  set plan_extra {sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_buf_4 1}
  dict for {key members} $bins {
    set kinds [dict create]
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member kind x y
      lappend xs $x
      lappend ys $y
      if { $kind eq "flop" } {
        dict incr kinds sg13g2_sdfrbpq_1
        incr planned_flops
      } else {
        dict incr kinds ${kind}_1
      }
    }
    foreach {master count} $plan_extra {
      dict incr kinds $master $count
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spot [free_point_near $x $y]
    if { $spot eq {} } {
      utl::error FLW 973 [format "Spares: no free point near the trial's cells at %.0f, %.0f um" $x $y]
    }
    dict set ::spare_groups planned $kinds
    make_group planned "${spare_prefix}p$planned_groups" {*}$spot
    incr planned_groups
  }
  puts [format "Spares: trial map of %d patch cells, %d without placed pins, in %d planned groups" \
    [dict size $plan_kind] $unplaced $planned_groups]
}

# Grid groups over the rest of the core
set grid_groups 0
set nx [expr {int(floor($core_width / $grid_pitch_x))}]
set ny [expr {int(floor($core_height / $grid_pitch_y))}]
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set x [expr {$core_llx + ($i + 0.5) * $core_width / $nx}]
    set y [expr {$core_lly + ($j + 0.5) * $core_height / $ny}]
    if { $x >= $dense_x0 && $x <= $dense_x1 && $y >= $dense_y0 && $y <= $dense_y1 } {
      continue
    }
    if { [point_free $x $y] } {
      make_group grid "${spare_prefix}g$grid_groups" $x $y
      incr grid_groups
    }
  }
}

# Flop groups: the registers of each clock net (a port or a clock gate's
# output, before the tree), in order of place, and a spare flop at every
# flop_share-th of them, beside it
set clock_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_sdf* $master] || [string match "${spare_prefix}*" [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend clock_groups [$net getName] [list $x $y]
}
set flop_groups 0
foreach clock [lsort [dict keys $clock_groups]] {
  set sinks [dict get $clock_groups $clock]
  # Rows of 200 um, west to east in each, so that the spares spread over the group
  set keyed {}
  foreach sink $sinks {
    lassign $sink x y
    lappend keyed [list [expr {int([ord::dbu_to_microns $y] / 200.0)}] $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set count [expr {max(1, int(round([llength $keyed] / double($flop_share))))}]
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {int(($k + 0.5) * [llength $keyed] / $count)}]
    lassign [lindex $keyed $index] - x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    make_group flop "${spare_prefix}f$flop_groups" $x $y
    incr flop_groups
  }
}

# Keep every spare from the repairs, and join them to the supplies
foreach row $::spare_rows {
  [$block findInst [lindex $row 0]] setDoNotTouch 1
}
global_connect
set ties [expr {[llength $::spare_rows] - $::spare_count}]
puts "Spares: $planned_groups planned, $dense_groups dense, $grid_groups grid and $flop_groups flop groups, $::spare_count spare cells and $ties tie cells"

set listing [open $::env(SPARE_LIST) w]
puts $listing "# Spare cells of the base, written by flow/compact/spares.tcl: name, cell, group"
foreach row $::spare_rows {
  puts $listing [join $row \t]
}
close $listing
