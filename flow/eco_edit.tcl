# ECO logic and placement edits

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT_DIR)/edit.txt w]

proc note { text } {
  puts "ECO: $text"
  puts $::report $text
}

# Keep the base placement, to count what moves
set base_location [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set base_location [$inst getName] [$inst getLocation]
  }
}
note "base: [dict size $base_location] instances without fill cells"

# Read the patch
set rows {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [string trimright [read $patch]] \n] {
  lappend rows [split $line \t]
}
close $patch

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Open the incremental global route before any edit
global_route -start_incremental

# Create the new cells and the new flops, each flop as its scan twin
set new_insts {}
set new_flops {}
set changed_flops {}
set clock_peer [dict create]
foreach row $rows {
  switch [lindex $row 0] {
    cell {
      lappend new_insts [odb::dbInst_create $block [$db findMaster [lindex $row 2]] [lindex $row 1]]
    }
    register {
      lassign $row - name kind master
      if { $kind eq "new" } {
        set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        lappend new_insts $flop
        lappend new_flops $flop
      } else {
        lappend changed_flops [$block findInst $name]
      }
    }
    clock {
      dict set clock_peer [lindex $row 1] [lindex $row 2]
    }
  }
}

# Find or make the net that a patch reference names. A constant gets a tie cell of its own.
set touched [dict create]
set tie_count 0
proc patch_net { ref } {
  global block db new_insts tie_count
  set split [string first : $ref]
  set kind [string range $ref 0 [expr {$split - 1}]]
  set name [string range $ref [expr {$split + 1}] end]
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    new {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set split [string last : $name]
      set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] \
        findITerm [string range $name [expr {$split + 1}] end]]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "eco_pin_[incr tie_count]"]
        $iterm connect $net
      }
    }
    const {
      set master [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] "eco_tie_[incr tie_count]"]
      lappend new_insts $tie
      set net [odb::dbNet_create $block "eco_tie_${tie_count}_net"]
      [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
    }
  }
  if { $net eq "NULL" } {
    utl::error FLW 960 "ECO patch names $ref, which the layout lacks"
  }
  return $net
}

# Connect every pin of the patch, keeping the nets that lose or gain a pin
set released {}
foreach row $rows {
  if { [lindex $row 0] ne "connect" } {
    continue
  }
  lassign $row - inst_name pin ref
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    dict set touched [$old getName] 1
    lappend released $old
  }
  set net [patch_net $ref]
  $iterm connect $net
  dict set touched [$net getName] 1
}
note "patch: [llength $new_insts] new instances, [llength $changed_flops] flops and clock gates with a new input, [llength $new_flops] new flops"

# Find the logic that no longer drives anything. Antenna diodes do not count as loads.
proc live_loads { net dead } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![dict exists $dead $inst]
         && ![string match sg13g2_antenna* [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
set dead [dict create]
set queue $released
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [live_loads $net $dead] > 0 } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [dict exists $dead $inst] || [lsearch -exact $new_insts $inst] >= 0 || [[$inst getMaster] isBlock]
       || [string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master]
       || [string match sg13g2_lgcp* $master] } {
    continue
  }
  dict set dead $inst 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
}
note "dead: [dict size $dead] instances of the replaced logic"

# Start each new flop on the register of its word, and every other new cell at the middle of
# the placed pins on its nets, three times over, so that cells behind other new cells follow
proc pin_middle { inst placed dead } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [dict exists $dead $other_inst] || ![dict exists $placed $other_inst] } {
        continue
      }
      lassign [$other getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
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
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed $inst 1
  }
}
foreach flop $new_flops {
  $flop setLocation {*}[[$block findInst [dict get $clock_peer [$flop getName]]] getLocation]
  dict set placed $flop 1
}
foreach pass {1 2 3} {
  foreach inst $new_insts {
    if { [lsearch -exact $new_flops $inst] >= 0 } {
      continue
    }
    set middle [pin_middle $inst $placed $dead]
    if { $middle ne {} } {
      $inst setLocation {*}$middle
      dict set placed $inst 1
    }
  }
}
foreach inst $new_insts {
  if { ![dict exists $placed $inst] } {
    utl::error FLW 961 "ECO cell [$inst getName] connects to nothing placed"
  }
}

# Rewire dead cells of the same kind in place of new gates, the nearest pairs first. The base's
# own cells of the replaced logic then serve the new logic where they stand.
proc kind { inst } {
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
  return $kind
}
set reach [ord::microns_to_dbu 200.0]
set pairs {}
foreach inst $new_insts {
  if { [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  dict for {candidate -} $dead {
    if { [kind $candidate] ne [kind $inst] } {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $distance <= $reach } {
      lappend pairs [list $distance $inst $candidate]
    }
  }
}
set replaced [dict create]
set reused [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance inst candidate
  if { [dict exists $replaced $inst] || [dict exists $reused $candidate] } {
    continue
  }
  dict set replaced $inst $candidate
  dict set reused $candidate 1
}
dict for {inst candidate} $replaced {
  foreach iterm [$candidate getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      $iterm disconnect
      [$candidate findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  dict unset dead $candidate
  odb::dbInst_destroy $inst
}
set kept_insts {}
foreach inst $new_insts {
  if { ![dict exists $replaced $inst] } {
    lappend kept_insts $inst
  }
}
set new_insts $kept_insts
note "reuse: [dict size $replaced] dead cells rewired in place of new ones, [llength $new_insts] new instances left"

# Remove the rest of the dead logic and the nets left without pins
set removed 0
dict for {inst -} $dead {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  }
}
note "removed: $removed instances and $emptied nets"

# Legalize the new cells beside their start, with every base cell in place
lassign [legalize_cells $new_insts] farthest fill_dropped
note [format "place: new cells legalized at most %.1f um from their start, %d fill cells taken out" \
  [ord::dbu_to_microns $farthest] $fill_dropped]

# Count the base cells that moved
set moved 0
set moved_most 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $base_location $name] } {
    continue
  }
  lassign [dict get $base_location $name] x y
  lassign [$inst getLocation] nx ny
  if { $nx != $x || $ny != $y } {
    incr moved
    set moved_most [expr {max($moved_most, abs($nx - $x) + abs($ny - $y))}]
  }
}
note [format "moved: %d base instances, at most %.2f um" $moved [ord::dbu_to_microns $moved_most]]

# Trace a clock net up through buffers, inverters and delay cells to the net that a clock gate
# or a port drives
proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return $net
    }
    set net [$input getNet]
  }
}

# Trace a clock net to its port, through clock gates too
proc clock_port { net } {
  while { 1 } {
    set net [clock_root $net]
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set net [[[[$net getFirstOutput] getInst] findITerm CLK] getNet]
  }
}

# Count the sinks of every clock leaf, the nets that drive flop clock pins
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { ![dict exists $leaf_sinks $net] } {
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr sinks
      }
    }
    dict set leaf_sinks $net $sinks
  }
}

# Hang each new flop on the nearest leaf of its clock that has a free slot. The tree builder
# left every leaf one load under the kit's fanout limit for this.
set leaf_limit [expr {$::env(CLOCK_LEAF_SINKS) + 1}]
set clocks_of [dict create]
foreach flop $new_flops {
  set peer [$block findInst [dict get $clock_peer [$flop getName]]]
  set root [clock_root [[$peer findITerm CLK] getNet]]
  lassign [$flop getLocation] x y
  set best "NULL"
  dict for {leaf sinks} $leaf_sinks {
    if { $sinks >= $leaf_limit || [clock_root $leaf] ne $root } {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 962 "No leaf of [$root getName] has a free slot for [$flop getName]"
  }
  set before [dict get $leaf_sinks $best]
  [$flop findITerm CLK] connect $best
  dict set leaf_sinks $best [expr {$before + 1}]
  dict set touched [$best getName] 1
  dict set clocks_of $flop [clock_port $best]
  note [format "clock: %s on leaf %s of %s, %d sinks before and %d after, driver %.1f um away" \
    [$flop getName] [$best getName] [$root getName] $before [expr {$before + 1}] \
    [ord::dbu_to_microns $best_distance]]
}

# Read the base's scan chains
set chains [dict create]
set listing [open $::env(ECO_CHAINS_IN)]
foreach line [split [string trimright [read $listing]] \n] {
  lassign [split $line " "] chain name
  dict lappend chains $chain $name
}
close $listing

# Find the pin that starts the scan link from a flop's output toward a sink, through the hold
# buffers that repair may have put on the link
proc link_start { sink_iterm source_net } {
  set iterm $sink_iterm
  while { [$iterm getNet] ne $source_net } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
      utl::error FLW 963 "Scan link to [[$sink_iterm getInst] getName] does not start at [$source_net getName]"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return $iterm
}

# Cut the nearest chain of the same clock port after its nearest flop, and insert the new
# flop there. A synchronizer's first stage is skipped, so that it keeps feeding its second.
set chain_port [dict create]
dict for {chain members} $chains {
  dict set chain_port $chain [clock_port [[[$block findInst [lindex $members 0]] findITerm CLK] getNet]]
}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best {}
  dict for {chain members} $chains {
    if { [dict get $chain_port $chain] ne [dict get $clocks_of $flop] } {
      continue
    }
    foreach name $members {
      set member [$block findInst $name]
      if { [string match {*first_stage*} $name] || [lsearch -exact $new_flops $member] >= 0 } {
        continue
      }
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if { $best eq {} || $distance < [lindex $best 2] } {
        set best [list $chain $name $distance]
      }
    }
  }
  lassign $best chain name distance
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $name]
  set source [[[$block findInst $name] findITerm Q] getNet]
  if { $index == [llength $members] - 1 } {
    set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set start [link_start [$port_buffer findITerm A] $source]
  } else {
    set next [$block findInst [lindex $members [expr {$index + 1}]]]
    set start [link_start [$next findITerm SCD] $source]
  }
  set flop_q [[$flop findITerm Q] getNet]
  $start disconnect
  $start connect $flop_q
  [$flop findITerm SCD] connect $source
  dict set touched [$source getName] 1
  dict set touched [$flop_q getName] 1
  dict set chains $chain [linsert $members [expr {$index + 1}] [$flop getName]]
  note [format "scan: %s in chain %d after %s, %.1f um away" [$flop getName] $chain $name \
    [ord::dbu_to_microns $distance]]
}

# Write the chain listing of the ECO
set listing [open $::env(ECO_CHAINS_OUT) w]
foreach chain [lsort -integer [dict keys $chains]] {
  foreach name [dict get $chains $chain] {
    puts $listing "$chain $name"
  }
}
close $listing

# Take scan enable from the nearest net that drives scan enables and has a free load
set enable_loads [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if { [dict exists $enable_loads $net] || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  dict set enable_loads $net $loads
}
set fanout_limit 8
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best "NULL"
  dict for {net loads} $enable_loads {
    if { $loads >= $fanout_limit } {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm SCE] connect $best
  dict incr enable_loads $best
  dict set touched [$best getName] 1
  note [format "scan enable: %s on %s, %d loads after" [$flop getName] [$best getName] \
    [dict get $enable_loads $best]]
}

# Connect the supplies of the new cells
global_connect

# Reroute every net whose pins changed or moved
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
note "route: $rerouted nets rerouted"

# Count what the edit added
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $base_location [$inst getName]] && ![[$inst getMaster] isFiller] } {
    incr added
  }
}
note "added: $added instances without fill cells"
close $report

# Hand the rerouted nets and the cells of the new logic to the repair
set listing [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
foreach name [dict keys $touched] {
  if { [$block findNet $name] ne "NULL" } {
    puts $listing $name
  }
}
close $listing
set listing [open $::env(RESULTS_DIR)/6_eco_cells.txt w]
foreach inst $new_insts {
  puts $listing "[$inst getName] new"
}
foreach inst [dict values $replaced] {
  puts $listing "[$inst getName] reused"
}
close $listing

orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_eco_edit.sdc
