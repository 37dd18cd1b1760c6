# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set chain_count $::env(SCAN_CHAINS)
set port_chain [expr {$chain_count - 1}]
set first_stage_pattern {*first_stage*}

# Sort the registers by the port of their clock
set domain [dict create]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [dict exists $domain $inst] && [dict get $domain $inst] ne $source } {
      utl::error FLW 920 "Scan stitch: [$inst getName] is clocked by both $source and [dict get $domain $inst]"
    }
    dict set domain $inst $source
  }
}

set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  if { ![dict exists $domain $inst] } {
    utl::error FLW 921 "Scan stitch: [$inst getName] is on no clock"
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [dict get $domain $inst] {
    clk { lappend core_flops $entry }
    reg_clk { lappend port_flops $entry }
    default { utl::error FLW 922 "Scan stitch: [$inst getName] is on the clock port [dict get $domain $inst]" }
  }
}
puts "Scan stitch: [llength $core_flops] flops on clk, [llength $port_flops] on reg_clk"

# Order flops along a snake over horizontal strips, west to east and back,
# from the south edge up. The path leaves a macro row only at the end of a
# strip, so a chain cut from it crosses rows F1 and F2 at most once.
proc snake_order { entries strip_height } {
  set strips [dict create]
  foreach entry $entries {
    dict lappend strips [expr {int([lindex $entry 2] / $strip_height)}] $entry
  }
  set order {}
  set eastward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set sorted [lsort -integer -index 1 [dict get $strips $strip]]
    if { !$eastward } {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Keep every synchronizer's second stage right after its first, so that no
# chain ends on a first stage and no first stage feeds another flop.
proc pair_synchronizers { order pattern } {
  set second_of [dict create]
  set is_second [dict create]
  foreach inst $order {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    set q_net [[$inst findITerm Q] getNet]
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "D" && [lsearch -exact $order $load] >= 0 } {
        dict set second_of $inst $load
        dict set is_second $load 1
      }
    }
  }
  set paired {}
  foreach inst $order {
    if { [dict exists $is_second $inst] } {
      continue
    }
    lappend paired $inst
    if { [dict exists $second_of $inst] } {
      lappend paired [dict get $second_of $inst]
    }
  }
  return $paired
}

# Cut the clk snake into chains of equal length. Strips of 35 um keep the
# scan wire near its least, which balances the length along the strips
# against the steps across them.
set strip_height [ord::microns_to_dbu 35.0]
set core_order [snake_order $core_flops $strip_height]
set core_chains [expr {$chain_count - 1}]
set total [llength $core_order]
set start 0
set segments {}
for {set segment 0} {$segment < $core_chains} {incr segment} {
  set size [expr {$total / $core_chains + ($segment < $total % $core_chains ? 1 : 0)}]
  lappend segments [lrange $core_order $start [expr {$start + $size - 1}]]
  incr start $size
}

# Give the segments to the chains in the order of their pins on the west edge
set chain_by_pin {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend chain_by_pin [list $chain [$pin_box yMin]]
}
set chain_by_pin [lsort -integer -index 1 $chain_by_pin]
set chains [dict create]
for {set segment 0} {$segment < $core_chains} {incr segment} {
  set chain [lindex $chain_by_pin $segment 0]
  dict set chains $chain [pair_synchronizers [lindex $segments $segment] $first_stage_pattern]
}
dict set chains $port_chain [pair_synchronizers [snake_order $port_flops $strip_height] $first_stage_pattern]

# Find the net that the scan enable drives, behind its port buffer
set enable_net [[$block findBTerm scan_en] getNet]
set loads [$enable_net getITerms]
if { [llength $loads] == 1 } {
  set port_buffer [[lindex $loads 0] getInst]
  if { [string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
    set enable_net [[$port_buffer findITerm X] getNet]
  }
}

# Split pins across their longer side until each group fits one driver,
# keeping the groups full
proc split_group { entries limit } {
  set count [llength $entries]
  if { $count <= $limit } {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {$limit * (($groups + 1) / 2)}]
  return [concat [split_group [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_group [lrange $sorted $first end] $limit]]
}

# Build the scan enable tree level by level, a buffer for every group of
# eight pins, because the resizer strings long chains of buffers on a net of
# this fanout.
set tree_limit 8
set pins {}
foreach iterm [$enable_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [[$iterm getInst] getLocation] x y
    lappend pins [list $iterm $x $y]
    $iterm disconnect
  }
}
foreach chain [dict keys $chains] {
  foreach inst [dict get $chains $chain] {
    lassign [$inst getLocation] x y
    lappend pins [list [$inst findITerm SCE] $x $y]
  }
}
set level 0
while { [llength $pins] > $tree_limit } {
  set next {}
  set index 0
  foreach group [split_group $pins $tree_limit] {
    set name "scan_enable_${level}_$index"
    set buffer_master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach entry $group {
      [lindex $entry 0] connect $net
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "Scan stitch: scan enable level $level has $index buffers"
  set pins $next
  incr level
}
foreach entry $pins {
  [lindex $entry 0] connect $enable_net
}

# Buffer a scan input that drives nothing yet
proc scan_input_net { block port } {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm X] connect $buffered
  return $buffered
}

# Take a scan output off its constant and drive it from the chain's last flop
# through a buffer
proc connect_scan_output { block port last_flop } {
  set q_net [[$last_flop findITerm Q] getNet]
  set net [[$block findBTerm $port] getNet]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    set buffer $driver
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
  } else {
    if { $driver ne "NULL" } {
      odb::dbInst_destroy $driver
    }
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
    $buffer setLocation {*}[$last_flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    set old_net "NULL"
  }
  [$buffer findITerm A] connect $q_net

  # Remove the constant's buffers and tie cell that now drive nothing
  while { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set dead [[lindex [$old_net getITerms] 0] getInst]
    set next_net "NULL"
    if { [string match sg13g2_buf_* [[$dead getMaster] getName]] } {
      set next_net [[$dead findITerm A] getNet]
    }
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
}

# Stitch the chains
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_input_net $block "scan_in\[$chain\]"]
  set order [dict get $chains $chain]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" } {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
    puts $listing "$chain [$inst getName]"
  }
  connect_scan_output $block "scan_out\[$chain\]" [lindex $order end]
  puts [format "Scan stitch: chain %d has %d flops, ends on %s" $chain [llength $order] \
    [[lindex $order end] getName]]
}
close $listing

# Connect the new buffers to the supplies
global_connect
