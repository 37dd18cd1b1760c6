# ECO logic edits on spare cells

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_place.tcl]
load_design 6_eco_base.odb 6_eco_base.sdc
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT_DIR)/edit.txt w]
set reach [ord::microns_to_dbu $::env(ECO_SPARE_REACH)]
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]

# An all-layer revision places the patch cells that find no dead cell or spare near their pins
# as new cells, and reaches existing tie and scan-enable nets within ECO_NET_REACH
set all_layer [info exists ::env(ECO_ALL_LAYER)]
set net_reach [ord::microns_to_dbu [expr {$all_layer ? $::env(ECO_NET_REACH) : $::env(ECO_SPARE_REACH)}]]

proc note { text } {
  puts "ECO: $text"
  puts $::report $text
}

# Split a SPEF file into its header and one section for each net, keyed by the net's name
# without escapes
proc spef_sections { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if { $first < 0 } {
    utl::error FLW 985 "$path holds no net"
  }
  set header [string range $text 0 $first]
  set names [dict create]
  set map_start [string first "*NAME_MAP" $header]
  if { $map_start >= 0 } {
    foreach line [split [string range $header $map_start end] \n] {
      if { [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
        dict set names $index [string map {\\ {}} $name]
      }
    }
  }
  set sections [dict create]
  set start [expr {$first + 1}]
  while { $start > 0 } {
    set next [string first "\n*D_NET " $text $start]
    set stop [expr {$next < 0 ? [string length $text] - 1 : $next}]
    set section [string range $text $start $stop]
    set key [lindex [split $section " "] 1]
    if { [dict exists $names $key] } {
      set key [dict get $names $key]
    }
    dict set sections $key $section
    set start [expr {$next < 0 ? -1 : $next + 1}]
  }
  return [list $header $sections]
}

# Time the edit as sign-off times the routed revision: every net that the edit has not
# touched takes the base's extraction at the corner's capacitance factor, as sign-off reads
# it, and only the touched and new nets are estimated from placement. Their wire capacitance
# is the platform's times the corner's factor and ECO_ESTIMATE_CAP, which fits the placement
# estimate to the extraction of routed changed nets.
set base_spef [dict create]
foreach pair $::env(ECO_BASE_SPEF) {
  set split [string first : $pair]
  dict set base_spef [string range $pair 0 [expr {$split - 1}]] [spef_sections [string range $pair [expr {$split + 1}] end]]
}
foreach pair $::env(ECO_RC_CORNERS) {
  lassign [split $pair :] corner factor
  set scene [sta::find_corner $corner]
  set_wire_rc -signal -corner $corner \
    -resistance [expr {[rsz::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[rsz::wire_signal_capacitance $scene] * 1e6 * $factor * $::env(ECO_ESTIMATE_CAP)}]
}
proc update_timing { } {
  global base_spef touched lost
  estimate_parasitics -placement
  set estimated [dict create]
  foreach name [concat [dict keys $touched] [dict keys $lost]] {
    dict set estimated [string map {\\ {}} $name] 1
  }
  dict for {corner split} $base_spef {
    lassign $split header sections
    set path $::env(RESULTS_DIR)/6_eco_untouched_$corner.spef
    set channel [open $path w]
    puts -nonewline $channel $header
    dict for {name section} $sections {
      if { ![dict exists $estimated $name] } {
        puts -nonewline $channel $section
      }
    }
    close $channel
    read_spef -corner $corner $path
  }
}

# Disconnect a pin, and keep the name of the net that lost it. Such a net's old wire still
# ends on the pin, which then belongs to another net.
set lost [dict create]
proc unhook { iterm } {
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    dict set ::lost [$net getName] 1
  }
  $iterm disconnect
}

# Keep the base placement and cell list, to prove that nothing is added, removed or moved
set base_location [dict create]
foreach inst [$block getInsts] {
  dict set base_location [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
note "base: [dict size $base_location] instances, fill cells included"

# Read the pool of spare cells
set spare_free [dict create]
set tie_nets [dict create lo {} hi {}]
set listing [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $listing]] \n] {
  if { [string match #* $line] } {
    continue
  }
  lassign [split $line \t] name master group
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 970 "Spare $name is not in the base layout"
  }
  if { $master eq "sg13g2_tielo" || $master eq "sg13g2_tiehi" } {
    set pin [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
    set level [expr {$master eq "sg13g2_tielo" ? "lo" : "hi"}]
    set net [[$inst findITerm $pin] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst findITerm $pin] connect $net
    }
    dict lappend tie_nets $level $net
  } else {
    dict set spare_free $inst $group
  }
}
close $listing
note "spares: [dict size $spare_free] cells, [llength [dict get $tie_nets lo]] low and [llength [dict get $tie_nets hi]] high tie cells"

# Leave out the spares that an earlier change on this database took: each drives a load
if { [info exists ::env(ECO_EARLIER)] } {
  set taken 0
  dict for {inst group} $spare_free {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL"
           && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        dict unset spare_free $inst
        incr taken
        break
      }
    }
  }
  note "spares: $taken taken by the earlier change, [dict size $spare_free] free"
}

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

# Make the patch's cells and new flops as stand-ins, which carry the connections until a
# dead or spare cell of the same function takes them over
set stand_ins {}
set new_flops {}
set changed_flops {}
set clock_peer [dict create]
foreach row $rows {
  switch [lindex $row 0] {
    cell {
      lappend stand_ins [odb::dbInst_create $block [$db findMaster [lindex $row 2]] [lindex $row 1]]
    }
    register {
      lassign $row - name kind master
      if { $kind eq "new" } {
        set flop_name [expr {$all_layer ? $name : "${::prefix}new_$name"}]
        set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $flop_name]
        lappend new_flops [list $flop $name]
      } else {
        lappend changed_flops [$block findInst $name]
      }
    }
    clock {
      dict set clock_peer [lindex $row 1] [lindex $row 2]
    }
  }
}
set new_flop_of [dict create]
foreach pair $new_flops {
  dict set new_flop_of [lindex $pair 1] [lindex $pair 0]
}

# Find or make the net that a patch reference names. Constants are bound to tie cells later,
# when the pin has its place.
set touched [dict create]
set read_nets [dict create]
set const_pins {}
set pin_count 0
proc patch_net { ref iterm } {
  global block new_flop_of const_pins pin_count read_nets
  set split [string first : $ref]
  set kind [string range $ref 0 [expr {$split - 1}]]
  set name [string range $ref [expr {$split + 1}] end]
  switch $kind {
    net {
      set net [$block findNet $name]
      dict set read_nets $name 1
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
        set net [odb::dbNet_create $block "${::prefix}pin_[incr pin_count]"]
        $iterm connect $net
      }
    }
    const {
      lappend const_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {$name eq "1" ? "hi" : "lo"}]]
      return ""
    }
  }
  if { $net eq "NULL" } {
    utl::error FLW 971 "ECO patch names $ref, which the layout lacks"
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
  if { [dict exists $new_flop_of $inst_name] } {
    set inst [dict get $new_flop_of $inst_name]
  } else {
    set inst [$block findInst $inst_name]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    unhook $iterm
    dict set touched [$old getName] 1
    lappend released $old
  }
  set net [patch_net $ref $iterm]
  if { $net ne "" } {
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
note "patch: [llength $stand_ins] cells, [llength $changed_flops] flops and clock gates with a new input, [llength $new_flops] new flops"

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
set earlier_nets {}
if { [info exists ::env(ECO_EARLIER)] } {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" } {
      lappend earlier_nets $net
    }
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [live_loads $net $dead] > 0 } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [dict exists $dead $inst] || [lsearch -exact $stand_ins $inst] >= 0 || [[$inst getMaster] isBlock]
       || [dict exists $spare_free $inst] || [string match sg13g2_tie* $master]
       || [string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master] } {
    continue
  }
  dict set dead $inst 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend queue [$iterm getNet]
    }
  }
}
note "dead: [dict size $dead] cells of the replaced logic"

# Offer the cells that an earlier change left without a load as dead cells too
if { [llength $earlier_nets] > 0 } {
  set replaced [dict size $dead]
  set queue $earlier_nets
  for { set index 0 } { $index < [llength $queue] } { incr index } {
    set net [lindex $queue $index]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [live_loads $net $dead] > 0 } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $dead $inst] || [lsearch -exact $stand_ins $inst] >= 0 || [[$inst getMaster] isBlock]
         || [dict exists $spare_free $inst] || [string match sg13g2_tie* $master]
         || [string match sg13g2_sdf* $master] || [string match sg13g2_*lgcp* $master] } {
      continue
    }
    dict set dead $inst 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [$iterm getNet]
      }
    }
  }
  note "dead: [expr {[dict size $dead] - $replaced}] cells that the earlier change left without a load"
}

# Middle of the placed pins on an instance's nets, dead cells and stand-ins left out
proc pin_middle { inst placed dead } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { $::all_layer && [$iterm isInputSignal] && [llength [$net getITerms]] > $::wide_net } {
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

# A new cell's place follows the nets that it drives and its own inputs, not the reset or
# enable trees that it joins as a load
set wide_net 24

# Give each stand-in the middle of its placed pins, three times over, so that cells behind
# other stand-ins follow
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed $inst 1
  }
}
foreach pair $new_flops {
  lassign $pair flop name
  $flop setLocation {*}[[$block findInst [dict get $clock_peer $name]] getLocation]
  dict set placed $flop 1
}
set target [dict create]
set placed_first $stand_ins
if { $all_layer } {
  foreach pair $new_flops {
    lappend placed_first [lindex $pair 0]
  }
}
foreach pass {1 2 3} {
  foreach inst $placed_first {
    set middle [pin_middle $inst $placed $dead]
    if { $middle ne {} } {
      dict set target $inst $middle
      $inst setLocation {*}$middle
      dict set placed $inst 1
    }
  }
}
foreach inst $stand_ins {
  if { ![dict exists $target $inst] } {
    utl::error FLW 972 "ECO cell [$inst getName] connects to nothing placed"
  }
}

# Function of a cell: its master without the drive strength
proc kind { inst } {
  regsub {_[0-9]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

# Move a stand-in's connections onto a placed cell of the same function, and free the
# placed cell's own signal pins first
set owner [dict create]
proc take_over { inst candidate } {
  global touched owner
  dict set owner [$inst getName] $candidate
  $candidate setDoNotTouch 0
  foreach iterm [$candidate getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] 1
      unhook $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      unhook $iterm
      [$candidate findITerm [[$iterm getMTerm] getName]] connect $net
      dict set touched [$net getName] 1
    }
  }
}

# Pair stand-ins with candidates of the same function within reach, the nearest pairs first
proc pair_nearest { insts candidates limit } {
  set pairs {}
  foreach inst $insts {
    lassign [dict get $::target $inst] x y
    set wanted [kind $inst]
    foreach candidate $candidates {
      if { [kind $candidate] ne $wanted } {
        continue
      }
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $distance <= $limit } {
        lappend pairs [list $distance $inst $candidate]
      }
    }
  }
  set chosen [dict create]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst candidate
    if { [dict exists $chosen $inst] || [dict exists $taken $candidate] } {
      continue
    }
    dict set chosen $inst [list $candidate $distance]
    dict set taken $candidate 1
  }
  return $chosen
}

# Pair stand-ins with candidates of the same function within reach. The stand-in with the
# fewest free candidates goes first and takes its nearest, so that cells in a crowded part
# of the change are not left without a spare by neighbours that had others to choose from.
proc assign_scarce_first { insts candidates limit } {
  set options [dict create]
  foreach inst $insts {
    lassign [dict get $::target $inst] x y
    set wanted [kind $inst]
    set found {}
    foreach candidate $candidates {
      if { [kind $candidate] ne $wanted } {
        continue
      }
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if { $distance <= $limit } {
        lappend found [list $distance $candidate]
      }
    }
    dict set options $inst [lsort -integer -index 0 $found]
  }
  set chosen [dict create]
  set taken [dict create]
  while { [dict size $options] > 0 } {
    set scarcest {}
    dict for {inst found} $options {
      set free {}
      foreach option $found {
        if { ![dict exists $taken [lindex $option 1]] } {
          lappend free $option
        }
      }
      dict set options $inst $free
      if { $scarcest eq {} || [llength $free] < $fewest } {
        set scarcest $inst
        set fewest [llength $free]
      }
    }
    set found [dict get $options $scarcest]
    dict unset options $scarcest
    if { [llength $found] == 0 } {
      continue
    }
    lassign [lindex $found 0] distance candidate
    dict set chosen $scarcest [list $candidate $distance]
    dict set taken $candidate 1
  }
  return $chosen
}

# List the cells that the patch wants, by kind and target
set wanted [dict create]
set listing [open $::env(ECO_REPORT_DIR)/spares_wanted.tsv w]
puts $listing "cell\tkind\tx\ty"
foreach inst $stand_ins {
  dict incr wanted [kind $inst]
  lassign [dict get $target $inst] x y
  puts $listing [format "%s\t%s\t%.1f\t%.1f" [$inst getName] [kind $inst] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
}
close $listing
set reused [dict create]
set used [dict create]
set farthest 0
set use [dict create]

# Record a stand-in's mapping onto a dead cell or a spare
proc settle { inst candidate distance } {
  global dead spare_free reused used farthest use stand_ins
  take_over $inst $candidate
  dict set use $inst [list $candidate $distance]
  if { [dict exists $dead $candidate] } {
    dict unset dead $candidate
    dict set reused $candidate [kind $candidate]
  } else {
    dict unset spare_free $candidate
    dict set used $candidate [kind $candidate]
    set farthest [expr {max($farthest, $distance)}]
  }
  odb::dbInst_destroy $inst
  set stand_ins [lsearch -all -inline -not -exact $stand_ins $inst]
}

# Worst setup slack at a stand-in's outputs, with every stand-in at its target
proc output_slack { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if { $slack ne "INF" } {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Map the stand-ins on paths with less slack than ECO_CRITICAL_SLACK first, the worst first,
# each onto the free dead cell or spare of its function nearest to the middle of its pins as
# they then stand, so that each takes the place that its mapped neighbours leave it. A
# stand-in that drives more than ECO_STRONG_LOADS loads counts a cell of higher drive
# ECO_STRONG_CREDIT um nearer.
set critical_slack $::env(ECO_CRITICAL_SLACK)
set strong_loads $::env(ECO_STRONG_LOADS)
set strong_credit [ord::microns_to_dbu $::env(ECO_STRONG_CREDIT)]
proc map_nearest { inst } {
  global placed dead spare_free target reach strong_loads strong_credit
  set middle [pin_middle $inst $placed $dead]
  lassign [expr {$middle eq {} ? [dict get $target $inst] : $middle}] x y
  set function [kind $inst]
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  set best {}
  foreach candidate [concat [dict keys $dead] [dict keys $spare_free]] {
    if { [kind $candidate] ne $function || [string match sg13g2_sdf* [[$candidate getMaster] getName]] } {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if { $distance > $reach } {
      continue
    }
    set cost $distance
    regexp {_([0-9]+)$} [[$candidate getMaster] getName] -> drive
    if { $loads > $strong_loads && $drive > 1 } {
      set cost [expr {$cost - $strong_credit}]
    }
    if { $best eq {} || $cost < [lindex $best 0] } {
      set best [list $cost $candidate $distance]
    }
  }
  if { $best eq {} } {
    return 0
  }
  lassign $best cost candidate distance
  settle $inst $candidate $distance
  return 1
}

# Rank the stand-ins again after every ECO_CRITICAL_STEP mappings, so that each round takes
# the paths that the cells mapped so far have made worst
set critical_step $::env(ECO_CRITICAL_STEP)
set critical_count 0
set first_worst {}
set skipped [dict create]
while { 1 } {
  update_timing
  set ranked {}
  foreach inst $stand_ins {
    if { [dict exists $skipped $inst] } {
      continue
    }
    set slack [output_slack $inst]
    if { $slack < $critical_slack } {
      lappend ranked [list $slack $inst]
    }
  }
  if { [llength $ranked] == 0 } {
    break
  }
  set ranked [lsort -real -index 0 $ranked]
  if { $first_worst eq {} } {
    set first_worst [lindex $ranked 0 0]
  }
  foreach entry [lrange $ranked 0 [expr {$critical_step - 1}]] {
    if { [map_nearest [lindex $entry 1]] } {
      incr critical_count
    } else {
      dict set skipped [lindex $entry 1] 1
    }
  }
}
note [format "map: %d patch cells on paths under %.2f ns of slack mapped first, %d at a time, the worst %.3f ns at the start" \
  $critical_count $critical_slack $critical_step [expr {$first_worst eq {} ? 0 : $first_worst}]]

# Map the rest onto dead cells nearest first, then onto free spares, the scarcest stand-in
# first, and last onto dead cells farther away. The candidates are read at each step, so
# that no cell that an earlier step took is offered again.
foreach step {nearest spares far} {
  set spare_gates {}
  dict for {inst group} $spare_free {
    if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      lappend spare_gates $inst
    }
  }
  switch $step {
    nearest { set chosen [pair_nearest $stand_ins [dict keys $dead] [ord::microns_to_dbu $::env(ECO_DEAD_REACH)]] }
    spares { set chosen [assign_scarce_first $stand_ins $spare_gates $reach] }
    far { set chosen [assign_scarce_first $stand_ins [dict keys $dead] $reach] }
  }
  dict for {inst choice} $chosen {
    lassign $choice candidate distance
    settle $inst $candidate $distance
  }
}
if { [llength $stand_ins] > 0 && $all_layer } {
  note "map: [llength $stand_ins] patch cells find no dead cell or spare near their pins and are placed as new cells"
  set new_places $stand_ins
  foreach pair $new_flops {
    lappend new_places [lindex $pair 0]
  }
  foreach pass {1 2 3} {
    foreach inst $new_places {
      set middle [pin_middle $inst $placed $dead]
      if { $middle ne {} } {
        dict set target $inst $middle
        $inst setLocation {*}$middle
      }
    }
  }
} elseif { [llength $stand_ins] > 0 } {
  set lacking {}
  foreach inst $stand_ins {
    lappend lacking [kind $inst]
  }
  if { [info exists ::env(ECO_TRIAL)] } {
    note "map: neither dead cells nor spares lie within reach for [llength $stand_ins] patch cells: [lsort $lacking]"
  } else {
    utl::error FLW 973 "Neither dead cells nor spares lie within reach for [llength $stand_ins] patch cells:\
 [lsort $lacking]. Bar the kinds that the pool lacks in the revision's synthesis (ECO_DONT_USE)."
  }
}
note [format "map: %d patch cells on dead cells of the replaced logic, %d on spares, the farthest spare %.1f um from the middle of its pins" \
  [dict size $reused] [dict size $used] [ord::dbu_to_microns $farthest]]
set listing [open $::env(ECO_REPORT_DIR)/spares_used.tsv w]
puts $listing "spare\tcell\tx\ty\tdistance"
dict for {inst choice} $use {
  lassign $choice candidate distance
  if { ![dict exists $used $candidate] } {
    continue
  }
  lassign [$candidate getLocation] x y
  puts $listing [format "%s\t%s\t%.1f\t%.1f\t%.1f" [$candidate getName] [[$candidate getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
}
close $listing

# Report by kind what the patch took and what stays free in reach of its cells. In the all-layer
# mode a cell placed as a new cell is counted too, at the middle of its pins, so that each kind
# has a count: the free candidates of its function left within reach of that place.
set free_candidates [concat [dict keys $dead] [dict keys $spare_free]]
dict for {wanted_kind count} $wanted {
  set fewest {}
  set places {}
  set mapped 0
  dict for {inst choice} $use {
    lassign $choice candidate distance
    if { [kind $candidate] ne $wanted_kind } {
      continue
    }
    incr mapped
    lappend places [$candidate getLocation]
  }
  set new_cells 0
  foreach inst [expr {$all_layer ? $stand_ins : {}}] {
    if { [kind $inst] eq $wanted_kind } {
      incr new_cells
      lappend places [dict get $target $inst]
    }
  }
  foreach place $places {
    lassign $place x y
    set free 0
    foreach other $free_candidates {
      if { [kind $other] ne $wanted_kind || [dict exists $used $other] || [dict exists $reused $other] } {
        continue
      }
      lassign [$other getLocation] ox oy
      if { abs($ox - $x) + abs($oy - $y) <= $reach } {
        incr free
      }
    }
    if { $fewest eq {} || $free < $fewest } {
      set fewest $free
    }
  }
  if { $all_layer } {
    note "  $wanted_kind: $count cells, $mapped on dead cells or spares, $new_cells new, at least\
 $fewest free candidates left within [ord::dbu_to_microns $reach] um of each"
  } else {
    note "  $wanted_kind: $count cells, at least $fewest free candidates left within reach of each"
  }
}

# Stop a trial map here, before any cell is taken over for good
if { [info exists ::env(ECO_TRIAL)] } {
  close $report
  exit
}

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

# Count the sinks of every clock leaf, the nets that drive the clock pins of working flops
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
       || [string match ${::prefix}new_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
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

# Choose for each new flop a spare flop and a leaf of its own gate with a free slot, the
# spare within reach of the leaf's driver, nearest to the leaf and to the flop's word first.
# The tree builder left every leaf one load under the kit's fanout limit for this.
set leaf_limit [expr {$::env(CLOCK_LEAF_SINKS) + 1}]
set spare_flops {}
dict for {inst group} $spare_free {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend spare_flops $inst
  }
}
set flop_of [dict create]
set clocks_of [dict create]

# Hang each new flop of an all-layer revision on the leaf of its own gate with a free slot whose
# driver lies nearest to the flop's loads, and place the flop there, so that its clock wire
# stays short and its output reaches the logic that it drives. The flop's own hold path is left
# out, and a new cell that it drives counts by its loads, since it was placed beside the flop.
foreach pair [expr {$all_layer ? $new_flops : {}}] {
  lassign $pair flop name
  set peer [$block findInst [dict get $clock_peer $name]]
  set root [clock_root [[$peer findITerm CLK] getNet]]
  lassign [$flop getLocation] fx fy
  set xs {}
  set ys {}
  set d_net [[$flop findITerm D] getNet]
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    set feedback 0
    foreach output [$load getITerms] {
      if { [$output isOutputSignal] && $d_net ne "NULL" && [$output getNet] eq $d_net } {
        set feedback 1
      }
    }
    if { ![$iterm isInputSignal] || [dict exists $dead $load] || $feedback } {
      continue
    }
    set reached [list $iterm]
    if { [lsearch -exact $stand_ins $load] >= 0 } {
      set reached {}
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          foreach next [[$output getNet] getITerms] {
            if { [$next isInputSignal] } {
              lappend reached $next
            }
          }
        }
      }
    }
    foreach pin $reached {
      lassign [$pin getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] > 0 } {
    set fx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set fy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set best {}
  dict for {leaf sinks} $leaf_sinks {
    if { $sinks >= $leaf_limit || [clock_root $leaf] ne $root } {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $leaf]
    }
  }
  if { $best eq {} } {
    utl::error FLW 986 "No leaf of [$root getName] has a free slot for $name"
  }
  lassign $best distance leaf
  set before [dict get $leaf_sinks $leaf]
  set driver_place [[[$leaf getFirstOutput] getInst] getLocation]
  $flop setLocation {*}$driver_place
  dict set target $flop $driver_place
  [$flop findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  dict set leaf_sinks $leaf [expr {$before + 1}]
  dict set flop_of $flop $name
  dict set clocks_of $flop [clock_port $leaf]
  note [format "flop: %s new, placed by the driver of leaf %s of %s, %d sinks before, %.1f um from the middle of its loads" \
    $name [$leaf getName] [$root getName] $before [ord::dbu_to_microns $distance]]
}

# Place the new cells again beside the flops where they now stand, and count them as placed
# for the timing estimate
foreach pass [expr {$all_layer ? {1 2 3} : {}}] {
  foreach inst $stand_ins {
    set middle [pin_middle $inst $placed $dead]
    if { $middle ne {} } {
      dict set target $inst $middle
      $inst setLocation {*}$middle
    }
  }
}
if { $all_layer } {
  foreach inst [concat $stand_ins [dict keys $flop_of]] {
    $inst setPlacementStatus PLACED
  }
}
foreach pair [expr {$all_layer ? {} : $new_flops}] {
  lassign $pair stand_in name
  set peer [$block findInst [dict get $clock_peer $name]]
  set root [clock_root [[$peer findITerm CLK] getNet]]
  lassign [$peer getLocation] px py
  set best {}
  dict for {leaf sinks} $leaf_sinks {
    if { $sinks >= $leaf_limit || [clock_root $leaf] ne $root } {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
    foreach spare $spare_flops {
      if { [dict exists $flop_of $spare] } {
        continue
      }
      lassign [$spare getLocation] sx sy
      set to_leaf [expr {abs($lx - $sx) + abs($ly - $sy)}]
      if { $to_leaf > $reach } {
        continue
      }
      set score [expr {$to_leaf + abs($px - $sx) + abs($py - $sy)}]
      if { $best eq {} || $score < [lindex $best 0] } {
        set best [list $score $spare $leaf $to_leaf]
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 974 "No spare flop lies within reach of a leaf of [$root getName] with a free slot for $name"
  }
  lassign $best score spare leaf to_leaf
  set before [dict get $leaf_sinks $leaf]
  take_over $stand_in $spare
  [$spare findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  dict set leaf_sinks $leaf [expr {$before + 1}]
  dict set flop_of $spare $name
  dict set clocks_of $spare [clock_port $leaf]
  dict unset spare_free $spare
  odb::dbInst_destroy $stand_in
  note [format "flop: %s on spare %s, leaf %s of %s, %d sinks before, %.1f um from the leaf driver" \
    $name [$spare getName] [$leaf getName] [$root getName] $before [ord::dbu_to_microns $to_leaf]]
}

# Tie cells with a free load, nearest first. A used spare released its loads above.
proc tie_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}
proc nearest_tie { iterm level } {
  global tie_nets
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best "NULL"
  foreach net [dict get $tie_nets $level] {
    if { [tie_loads $net] >= 8 } {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" || $best_distance > $::net_reach } {
    utl::error FLW 975 "No $level tie cell with a free load lies within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $best $best_distance]
}

# Bind the patch's constants
foreach entry $const_pins {
  lassign $entry inst_name pin level
  if { [dict exists $owner $inst_name] } {
    set inst [dict get $owner $inst_name]
  } else {
    set inst [$block findInst $inst_name]
  }
  set iterm [$inst findITerm $pin]
  lassign [nearest_tie $iterm $level] net distance
  $iterm connect $net
  dict set touched [$net getName] 1
  note [format "constant: %s/%s on %s, %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [ord::dbu_to_microns $distance]]
}

# Tie every input of the dead cells that lost its driver, and drop the nets left empty
set tied 0
set longest_tie 0
dict for {inst -} $dead {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net ne "NULL" && ([$net getFirstOutput] ne "NULL" || [llength [$net getBTerms]] > 0) } {
      continue
    }
    if { $net ne "NULL" } {
      unhook $iterm
      dict set touched [$net getName] 1
    }
    lassign [nearest_tie $iterm lo] tie distance
    $iterm connect $tie
    dict set touched [$tie getName] 1
    incr tied
    set longest_tie [expr {max($longest_tie, $distance)}]
  }
}
# A net left with its driver alone needs no wire, and its old wire would shut in the pins
# that it reached
set emptied 0
set unwired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $pins == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr emptied
  } elseif { $pins == 1 && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
note [format "dead: %d cells left in place, %d of their inputs tied, the longest tie %.1f um, %d empty nets removed" \
  [dict size $dead] $tied [ord::dbu_to_microns $longest_tie] $emptied]
note "unwired: $unwired nets left with one pin"

# Split every changed net with more loads than the kit's fanout limit with a spare buffer,
# which takes the loads farthest from the driver
set fanout_limit 8
set buffered 0
set new_buffers 0
proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take each patch input on a net that buffers repeat from the nearest copy with a free load,
# so that a far patch cell adds no wire to a tree's root, such as the core reset's
if { [info exists ::env(ECO_NEAREST_COPY)] } {
  set patch_cells [dict create]
  foreach inst [concat [dict keys $used] [dict keys $reused] [dict keys $flop_of] $stand_ins] {
    dict set patch_cells $inst 1
  }
  set moved_loads 0
  dict for {name -} $read_nets {
    set root [$block findNet $name]
    if { $root eq "NULL" || [$root getSigType] ne "SIGNAL" } {
      continue
    }
    set top $root
    while { [$top getFirstOutput] ne "NULL" } {
      set driver [[$top getFirstOutput] getInst]
      if { ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] || [dict exists $patch_cells $driver]
           || [[$driver findITerm A] getNet] eq "NULL" } {
        break
      }
      set top [[$driver findITerm A] getNet]
    }
    set copies [list $top]
    for { set index 0 } { $index < [llength $copies] } { incr index } {
      foreach iterm [[lindex $copies $index] getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
             && ![dict exists $patch_cells $inst] } {
          set output [$inst findITerm X]
          if { [$output getNet] ne "NULL" } {
            lappend copies [$output getNet]
          }
        }
      }
    }
    if { [llength $copies] < 2 } {
      continue
    }
    foreach iterm [input_loads $root] {
      set inst [$iterm getInst]
      if { ![dict exists $patch_cells $inst] } {
        continue
      }
      lassign [$inst getLocation] x y
      set best "NULL"
      foreach copy $copies {
        if { $copy ne $root && [llength [input_loads $copy]] >= $fanout_limit } {
          continue
        }
        lassign [[$copy getFirstOutput] getAvgXY] - cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if { $best eq "NULL" || $distance < $best_distance } {
          set best $copy
          set best_distance $distance
        }
      }
      if { $best ne $root } {
        unhook $iterm
        $iterm connect $best
        dict set touched [$root getName] 1
        dict set touched [$best getName] 1
        incr moved_loads
      }
    }
  }
  note "copies: $moved_loads patch inputs moved to the nearest buffered copy of their net"
}
# Split the given nets where they have more loads than the limit. It runs on the changed nets
# after the patch, and again after the scan links, which add a load to the new flops' outputs.
proc split_fanout { names } {
  global block db spare_free reach all_layer target stand_ins used touched buffered new_buffers fanout_limit
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" } {
      continue
    }
    while { [llength [input_loads $net]] + [llength [$net getBTerms]] > $fanout_limit } {
      lassign [[$net getFirstOutput] getAvgXY] - dx dy
      set keyed {}
      foreach iterm [input_loads $net] {
        lassign [$iterm getAvgXY] - x y
        lappend keyed [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
      }
      set moving [lrange [lsort -integer -index 0 -decreasing $keyed] 0 \
        [expr {min($fanout_limit, [llength $keyed] - $fanout_limit + 1) - 1}]]
      set sx 0
      set sy 0
      foreach entry $moving {
        set sx [expr {$sx + [lindex $entry 2]}]
        set sy [expr {$sy + [lindex $entry 3]}]
      }
      set sx [expr {$sx / [llength $moving]}]
      set sy [expr {$sy / [llength $moving]}]
      set buffer "NULL"
      dict for {inst group} $spare_free {
        if { [kind $inst] ne "sg13g2_buf" } {
          continue
        }
        lassign [$inst getLocation] bx by
        set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
        if { $distance <= $reach && ($buffer eq "NULL" || $distance < $buffer_distance) } {
          set buffer $inst
          set buffer_distance $distance
        }
      }
      set new_buffer [expr {$buffer eq "NULL" && $all_layer}]
      if { $new_buffer } {
        incr new_buffers
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${::prefix}fanout_buffer_[expr {$buffered + 1}]"]
        $buffer setLocation $sx $sy
        $buffer setPlacementStatus PLACED
        dict set target $buffer [list $sx $sy]
        set buffer_distance 0
        lappend stand_ins $buffer
      } elseif { $buffer eq "NULL" } {
        utl::error FLW 984 "No spare buffer lies within reach of the loads of [$net getName]"
      }
      $buffer setDoNotTouch 0
      foreach iterm [$buffer getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
          dict set touched [[$iterm getNet] getName] 1
          unhook $iterm
        }
      }
      set output [odb::dbNet_create $block "${::prefix}fanout_[incr buffered]"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach entry $moving {
        set iterm [lindex $entry 1]
        unhook $iterm
        $iterm connect $output
      }
      if { [dict exists $spare_free $buffer] } {
        $buffer setDoNotTouch 1
        dict unset spare_free $buffer
        dict set used $buffer [kind $buffer]
      }
      dict set touched [$output getName] 1
      note [format "fanout: %s split by %s %s, %d loads moved, %.1f um from their middle" [$net getName] \
        [expr {$new_buffer ? "new cell" : "spare"}] [$buffer getName] [llength $moving] \
        [ord::dbu_to_microns $buffer_distance]]
    }
  }
}
split_fanout [lsort [dict keys $touched]]

# Mend setup on the changed logic with spare buffers. While a path has less than
# ECO_MEND_SLACK of slack, the stage of its path with the longest delay, among changed nets of
# at least ECO_MEND_LENGTH um driven by a mapped cell of the lowest drive, gets the free spare
# buffer of higher drive that lies on its way with the least detour, which then drives the
# net's loads. The timing is that of update_timing, which reads these paths within about
# 0.1 ns of sign-off, mostly on the pessimistic side.
proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set mend_slack $::env(ECO_MEND_SLACK)
set mend_length [ord::microns_to_dbu $::env(ECO_MEND_LENGTH)]
set mend_reach [ord::microns_to_dbu $::env(ECO_MEND_REACH)]
set mended 0
set mend_done [dict create]
while { $mended < $::env(ECO_MEND_LIMIT) } {
  update_timing
  set worst_stage {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $mend_slack -sort_by_slack] {
    set points [get_property $path points]
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set net [get_property $pin net]
      if { $net eq "" || ![dict exists $touched [get_full_name $net]] || [dict exists $mend_done [get_full_name $net]] } {
        continue
      }
      set driver [$block findInst [get_full_name [get_property $pin instance]]]
      if { $driver eq "NULL" || (![dict exists $used $driver] && ![dict exists $reused $driver]) } {
        continue
      }
      if { ![string match *_1 [[$driver getMaster] getName]] } {
        continue
      }
      set db_net [$block findNet [get_full_name $net]]
      if { [net_span $db_net] < $mend_length } {
        continue
      }
      set delay [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] \
        - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
      if { $worst_stage eq {} || $delay > [lindex $worst_stage 0] } {
        set worst_stage [list $delay $db_net $driver [get_property $path slack]]
      }
    }
    if { $worst_stage ne {} } {
      break
    }
  }
  if { $worst_stage eq {} } {
    break
  }
  lassign $worst_stage delay net driver slack
  dict set mend_done [$net getName] 1
  lassign [[$net getFirstOutput] getAvgXY] - dx dy
  set lx 0
  set ly 0
  set loads [input_loads $net]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
  }
  set lx [expr {$lx / max(1, [llength $loads])}]
  set ly [expr {$ly / max(1, [llength $loads])}]
  set direct [expr {abs($lx - $dx) + abs($ly - $dy)}]

  # Take the free buffer whose way from the driver to the loads is the least detour, and of
  # those the nearest to the driver
  set buffer "NULL"
  dict for {inst group} $spare_free {
    if { [kind $inst] ne "sg13g2_buf" || [string match *_1 [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $dx) + abs($by - $dy)}]
    set detour [expr {$distance + abs($lx - $bx) + abs($ly - $by) - $direct}]
    if { $detour > $mend_reach } {
      continue
    }
    if { $buffer eq "NULL" || $detour < $buffer_detour
         || ($detour == $buffer_detour && $distance < $buffer_distance) } {
      set buffer $inst
      set buffer_distance $distance
      set buffer_detour $detour
    }
  }
  if { $buffer eq "NULL" } {
    note [format "mend: no free spare buffer within a detour of %.0f um on the way from %s, left as it is" \
      [ord::dbu_to_microns $mend_reach] [$driver getName]]
    continue
  }
  $buffer setDoNotTouch 0
  foreach iterm [$buffer getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] 1
      unhook $iterm
    }
  }
  set output [odb::dbNet_create $block "${::prefix}mend_[incr mended]"]
  set driver_pin [$net getFirstOutput]
  unhook $driver_pin
  $driver_pin connect $output
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setDoNotTouch 1
  dict unset spare_free $buffer
  dict set used $buffer [kind $buffer]
  dict set touched [$output getName] 1
  dict set mend_done [$output getName] 1
  note [format "mend: %s (%.3f ns on a path at %.3f ns) driven through %s, %.1f um from the driver, %.1f um of detour" \
    [$net getName] $delay $slack [$buffer getName] [ord::dbu_to_microns $buffer_distance] \
    [ord::dbu_to_microns $buffer_detour]]
}
update_timing
note [format "mend: %d spare buffers, worst slack %.3f ns by the base's extraction and the estimate of the changed nets" \
  $mended [sta::worst_slack -max]]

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
      utl::error FLW 976 "Scan link to [[$sink_iterm getInst] getName] does not start at [$source_net getName]"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return $iterm
}

# Tell whether the cells of a scan link below its source drive the link alone. Repair can
# share an inverter between the link and the flop's own function, and such a link cannot
# be cut above that inverter.
proc link_exclusive { sink_iterm source_net } {
  set iterm $sink_iterm
  while { [$iterm getNet] ne $source_net } {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [llength [$net getITerms]] > 2 } {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return 1
}

# Cut the nearest chain after its nearest flop on the same gate, so that the shift path runs
# between flops of one clock branch, and insert the new flop there. A synchronizer's first
# stage is skipped, so that it keeps feeding its second.
dict for {spare name} $flop_of {
  set root [clock_root [[$spare findITerm CLK] getNet]]
  lassign [$spare getLocation] x y
  set best {}
  dict for {chain members} $chains {
    for { set position 0 } { $position < [llength $members] } { incr position } {
      set member_name [lindex $members $position]
      set member [$block findInst $member_name]
      if { [string match {*first_stage*} $member_name] || [dict exists $flop_of $member] } {
        continue
      }
      if { [clock_root [[$member findITerm CLK] getNet]] ne $root } {
        continue
      }
      if { $position < [llength $members] - 1 } {
        set sink [[$block findInst [lindex $members [expr {$position + 1}]]] findITerm SCD]
      } else {
        set sink [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
        set sink [$sink findITerm A]
      }
      if { ![link_exclusive $sink [[$member findITerm Q] getNet]] } {
        continue
      }
      lassign [$member getLocation] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if { $best eq {} || $distance < [lindex $best 2] } {
        set best [list $chain $member_name $distance]
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 977 "No chain holds a flop of [$root getName] for $name"
  }
  lassign $best chain member_name distance
  set members [dict get $chains $chain]
  set index [lsearch -exact $members $member_name]
  set source [[[$block findInst $member_name] findITerm Q] getNet]
  if { $index == [llength $members] - 1 } {
    set port_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set start [link_start [$port_buffer findITerm A] $source]
  } else {
    set next [$block findInst [lindex $members [expr {$index + 1}]]]
    set start [link_start [$next findITerm SCD] $source]
  }
  set flop_q [[$spare findITerm Q] getNet]
  unhook $start
  $start connect $flop_q
  set scan_in [$spare findITerm SCD]
  if { [$scan_in getNet] ne "NULL" } {
    dict set touched [[$scan_in getNet] getName] 1
    unhook $scan_in
  }
  $scan_in connect $source
  dict set touched [$source getName] 1
  dict set touched [$flop_q getName] 1
  dict set chains $chain [linsert $members [expr {$index + 1}] [$spare getName]]
  note [format "scan: %s in chain %d after %s, %.1f um away" [$spare getName] $chain $member_name \
    [ord::dbu_to_microns $distance]]
}

split_fanout [lsort [dict keys $touched]]
if { $all_layer } {
  note "fanout: $buffered splits of nets over the limit of $fanout_limit loads, by [expr {$buffered - $new_buffers}]\
 spare buffers and $new_buffers new buffers"
} else {
  note "fanout: $buffered spare buffers split nets over the limit of $fanout_limit loads"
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
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if { $net eq "NULL" || [dict exists $enable_loads $net] || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  dict set enable_loads $net [tie_loads $net]
}
dict for {spare name} $flop_of {
  lassign [$spare getLocation] x y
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
  if { $best eq "NULL" || $best_distance > $net_reach } {
    utl::error FLW 981 "No scan-enable net with a free load lies within reach of [$spare getName]"
  }
  set enable [$spare findITerm SCE]
  if { [$enable getNet] ne "NULL" } {
    dict set touched [[$enable getNet] getName] 1
    unhook $enable
  }
  $enable connect $best
  dict incr enable_loads $best
  dict set touched [$best getName] 1
  note [format "scan enable: %s on %s, %d loads after, %.1f um" [$spare getName] [$best getName] \
    [dict get $enable_loads $best] [ord::dbu_to_microns $best_distance]]
}

# Repair the new logic of an all-layer revision by sizing and buffering. Every start cell, every
# net that the edit left alone and every clock leaf is held, and the start cells are locked,
# so that only the new cells and the changed nets change.
if { $all_layer } {
  update_timing
  note [format "repair: worst slack %.3f ns before" [sta::worst_slack -max]]
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $base_location [$inst getName]] } {
      continue
    }
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net [$block getNets] {
    if { ([dict exists $leaf_sinks $net] || ![dict exists $touched [$net getName]]) && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_REPAIR_MARGIN) -skip_pin_swap -skip_last_gasp
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if { ![dict exists $base_location [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  update_timing
  note [format "repair: %d cells added, worst slack %.3f ns after" [expr {[llength [$block getInsts]] - $before}] \
    [sta::worst_slack -max]]
}

# Legalize the new cells of an all-layer revision beside their place, with every start cell
# locked and fill giving way
if { $all_layer } {
  set new_cells {}
  foreach inst [$block getInsts] {
    if { ![dict exists $base_location [$inst getName]] } {
      lappend new_cells $inst
    }
  }
  lassign [legalize_cells $new_cells] farthest fill_dropped fill_gaps
  note [format "place: %d new cells legalized at most %.1f um from the middle of their pins, %d fill cells taken out, %d new fill cells in the gaps" \
    [llength $new_cells] [ord::dbu_to_microns $farthest] $fill_dropped $fill_gaps]
  set listing [open $::env(ECO_REPORT_DIR)/new_cells.tsv w]
  puts $listing "cell\tmaster\tx\ty\tmoved"
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set moved_by 0
    if { [dict exists $target $inst] } {
      lassign [dict get $target $inst] tx ty
      set moved_by [expr {abs($x - $tx) + abs($y - $ty)}]
    }
    puts $listing [format "%s\t%s\t%.2f\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $moved_by]]
  }
  close $listing
  global_connect
}

# Count the cell inputs that no driver reaches: an input without a net, or on a net with
# neither a driving pin nor a port. Cells without signal pins, such as fill, have none.
proc undriven_inputs { block } {
  set found {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || ([$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0) } {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# Check that no input floats, after the check has seen one that does
set probe ""
dict for {inst group} $spare_free {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set probe $iterm
      break
    }
  }
  if { $probe ne "" } {
    break
  }
}
set probe_net [$probe getNet]
set probe_inst [$probe getInst]
$probe_inst setDoNotTouch 0
$probe disconnect
set seen [llength [undriven_inputs $block]]
$probe connect $probe_net
$probe_inst setDoNotTouch 1
set floating [undriven_inputs $block]
note "inputs: [llength $floating] without a driver (the check found $seen with one tie taken off)"
if { $seen == [llength $floating] || [llength $floating] > 0 } {
  utl::error FLW 982 "Cell inputs without a driver: [lrange $floating 0 9]"
}

# Keep the used spares from later edits, as the base kept them
dict for {inst kind} $used {
  $inst setDoNotTouch 1
}

# Prove that the edit added, removed and moved no cell
set added 0
set moved 0
set removed 0
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $base_location $name] } {
    if { !$all_layer || ![[$inst getMaster] isFiller] } {
      incr added
      puts "ECO: added [$inst getName]"
    }
    continue
  }
  dict set found $name 1
  lassign [dict get $base_location $name] master x y
  lassign [$inst getLocation] nx ny
  if { $master ne [[$inst getMaster] getName] || $nx != $x || $ny != $y } {
    incr moved
  }
}
set removed [expr {[dict size $base_location] - [dict size $found]}]
note "cells: $added added without fill, $removed removed, $moved moved or resized"
if { $all_layer } {
  set removed_fill 0
  dict for {name entry} $base_location {
    if { ![dict exists $found $name] && [[$db findMaster [lindex $entry 0]] isFiller] } {
      incr removed_fill
    }
  }
  note "cells: $removed_fill of the removed cells are fill"
  if { $moved > 0 || $removed > $removed_fill } {
    utl::error FLW 987 "The edit moved, resized or removed start cells other than fill"
  }
} elseif { $added + $removed + $moved > 0 } {
  utl::error FLW 978 "The edit changed the base's cells"
}

# Hand the changed nets and the used cells to the route stage
# Remove the old wire of every net that lost a pin, so that it shuts in no pin of another net
set cleared 0
foreach name [dict keys $lost] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  dict set touched $name 1
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
note "unwired: $cleared nets that lost a pin, to be routed anew"

set listing [open $::env(RESULTS_DIR)/6_eco_nets.txt w]
set kept 0
foreach name [lsort [dict keys $touched]] {
  if { [$block findNet $name] ne "NULL" } {
    puts $listing $name
    incr kept
  }
}
close $listing
note "route: $kept nets changed"
set listing [open $::env(RESULTS_DIR)/6_eco_cells.txt w]
dict for {inst kind} $used {
  puts $listing "[$inst getName] spare"
}
dict for {spare name} $flop_of {
  puts $listing "[$spare getName] flop $name"
}
dict for {inst kind} $reused {
  puts $listing "[$inst getName] reused"
}
foreach inst $stand_ins {
  puts $listing "[$inst getName] new"
}
close $listing
close $report

orfs_write_db $::env(RESULTS_DIR)/6_eco_edit.odb
file copy -force $::env(RESULTS_DIR)/6_eco_base.sdc $::env(RESULTS_DIR)/6_eco_edit.sdc
