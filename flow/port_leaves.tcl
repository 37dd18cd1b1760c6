# Port register clock leaves

set block [ord::get_db_block]
set settings [dict create PORT_CLOCK_CORNER slow PORT_CLOCK_LIMIT 0.030 PORT_LEAF_REACH 60 \
  CLOCK_LEAF_SINKS 7 PORT_CLOCK_PORTS {west_* east_* reg_*} PORT_CLOCK_SKIP {reg_clk reg_rst_n} \
  PORT_CLOCK_SLACK_GUARD 0 PORT_CLOCK_STOP 1]
dict for {name value} $settings {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    dict set settings $name $::env($name)
  }
}
set corner [dict get $settings PORT_CLOCK_CORNER]
set limit [dict get $settings PORT_CLOCK_LIMIT]
set reach [ord::microns_to_dbu [dict get $settings PORT_LEAF_REACH]]
set leaf_sinks [dict get $settings CLOCK_LEAF_SINKS]
set slack_guard [dict get $settings PORT_CLOCK_SLACK_GUARD]
# The kit's fanout limit, which the SDC sets on clocks too
set fanout_limit 8

# Parasitics and legalization, which a routed stage can replace before it
# sources this file: by default every net is estimated from placement and the
# whole placement is legalized
if { [info commands port_leaf_parasitics] eq "" } {
  proc port_leaf_parasitics { } {
    estimate_parasitics -placement
  }
}
if { [info commands port_leaf_legalize] eq "" } {
  proc port_leaf_legalize { } {
    detailed_placement
    check_placement
  }
}

# Return the arrival of the rising clock edge at a pin, midway between its
# early and late times, as the port budgets count it
proc edge_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 993 "[get_full_name $pin] has no arrival of the rising clock edge"
  }
  return [expr {($early + $late) / 2}]
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc is_clock_gate { inst } {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

# Return the nets from a clock pin's leaf up to its clock gate or clock port,
# and that gate or port, so that a pin only moves within its own gate
proc clock_path { iterm } {
  set nets {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    lappend nets $net
    if { [$net getBTerms] ne "" } {
      return [list $nets [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list $nets [$net getName]]
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      return [list $nets [$inst getName]]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return [list $nets [$inst getName]]
    }
    set net [$input getNet]
  }
  return [list $nets NULL]
}

proc location { object } {
  if { [string match *dbITerm* $object] } {
    lassign [$object getAvgXY] found x y
    if { $found } {
      return [list $x $y]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc manhattan_distance { first second } {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Collect the flops of each clock, without macros, clock gates and the spare
# flops, whose clock pins are tied
set flops [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [is_clock_gate $inst] } {
      continue
    }
    dict set flops [$inst getName] [list $name $pin $iterm]
  }
}

# Walk from each input port through combinational cells to the D pins of
# flops, and back from each output port to the flops that drive it
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [$bterm getNet] eq "NULL" || $port in [dict get $settings PORT_CLOCK_SKIP] } {
    continue
  }
  set matched 0
  foreach pattern [dict get $settings PORT_CLOCK_PORTS] {
    if { [string match $pattern $port] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  set inward [expr {[$bterm getIoType] eq "INPUT"}]
  # Output registers are left alone: a late clock only delays their output,
  # which adds to its hold and takes from a setup that the port budget times
  if { !$inward } {
    continue
  }
  set nets [list [$bterm getNet]]
  set seen [dict create [[$bterm getNet] getName] 1]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { !($inward ? [$iterm isInputSignal] : [$iterm isOutputSignal]) } {
        continue
      }
      if { [dict exists $flops [$inst getName]] } {
        if { !$inward || [[$iterm getMTerm] getName] eq "D" } {
          dict lappend port_registers [$inst getName] $port
        }
        continue
      }
      if { [[$inst getMaster] isBlock] || [is_clock_gate $inst] } {
        continue
      }
      foreach next [$inst getITerms] {
        set follow [expr {$inward ? [$next isOutputSignal] : [$next isInputSignal]}]
        if { $follow && [$next getNet] ne "NULL" && ![dict exists $seen [[$next getNet] getName]] } {
          dict set seen [[$next getNet] getName] 1
          lappend nets [$next getNet]
        }
      }
    }
  }
}
puts "Port leaves: [dict size $port_registers] port registers"

# Time every flop
proc flop_arrivals { } {
  upvar flops flops corner corner
  port_leaf_parasitics
  set arrivals [dict create]
  dict for {name entry} $flops {
    dict set arrivals $name [edge_arrival [lindex $entry 1] $corner]
  }
  return $arrivals
}

proc clock_means { arrivals } {
  upvar flops flops
  set sums [dict create]
  set counts [dict create]
  dict for {name arrival} $arrivals {
    set clock [lindex [dict get $flops $name] 0]
    if { ![dict exists $sums $clock] } {
      dict set sums $clock 0.0
    }
    dict set sums $clock [expr {[dict get $sums $clock] + $arrival}]
    dict incr counts $clock
  }
  return [dict map {clock sum} $sums {expr {$sum / [dict get $counts $clock]}}]
}

proc lateness { name arrivals means } {
  upvar flops flops
  return [expr {[dict get $arrivals $name] - [dict get $means [lindex [dict get $flops $name] 0]]}]
}

set before [flop_arrivals]
set before_means [clock_means $before]
if { $slack_guard } {
  set hold_before [sta::worst_slack -min]
  set setup_before [sta::worst_slack -max]
}
dict for {clock mean} $before_means {
  puts [format "Port leaves: %s mean arrival %.3f ns at the %s corner, limit %.0f ps after it" \
    $clock $mean $corner [expr {$limit * 1000}]]
}
set late {}
foreach name [dict keys $port_registers] {
  if { [lateness $name $before $before_means] > $limit } {
    lappend late [list $name [lateness $name $before $before_means]]
  }
}
set late [lmap entry [lsort -real -decreasing -index 1 $late] {lindex $entry 0}]
puts "Port leaves: [llength $late] port registers later than the limit"

# Gather every leaf, the net that drives flop clock pins, with its gate or
# port and clock, and the buffer that drives most leaves
set leaves [dict create]
set leaf_masters [dict create]
dict for {name entry} $flops {
  lassign $entry clock pin iterm
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getBTerms] ne "" || [dict exists $leaves $net] } {
    continue
  }
  dict set leaves $net [list [lindex [clock_path $iterm] 1] $clock]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" } {
    dict incr leaf_masters [[[$driver getInst] getMaster] getName]
  }
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]

# Keep a change only if the register it moves ends within the limit, no other
# port register ends beyond it unless it was so before, and no flop that is
# not a port register arrives more than 10 ps later than before, a fifteenth of the tree
# builder's skew bound. The last test catches a load hung on a weak driver,
# which delays every sink below it. On a routed block, where timing has been
# repaired, PORT_CLOCK_SLACK_GUARD also keeps the worst setup and hold slack
# from falling below their values before the first change.
set disturbance 0.010
proc change_holds { moved } {
  upvar flops flops port_registers port_registers before before before_means before_means limit limit
  upvar disturbance disturbance arrivals arrivals corner corner
  upvar slack_guard slack_guard hold_before hold_before setup_before setup_before
  # Turn down a change that leaves the register far beyond the limit before
  # timing every flop, because the mean moves little
  port_leaf_parasitics
  set clock [lindex [dict get $flops $moved] 0]
  set own [expr {[edge_arrival [lindex [dict get $flops $moved] 1] $corner] - [dict get $before_means $clock]}]
  if { $own > $limit + $disturbance } {
    return [format "it arrives %+.1f ps after the mean" [expr {$own * 1000}]]
  }
  set arrivals [flop_arrivals]
  set means [clock_means $arrivals]
  set own [lateness $moved $arrivals $means]
  if { $own > $limit } {
    return [format "it arrives %+.1f ps after the mean" [expr {$own * 1000}]]
  }
  foreach name [dict keys $port_registers] {
    set after [lateness $name $arrivals $means]
    if { $after > max($limit, [lateness $name $before $before_means] + $disturbance) } {
      return [format "%s then arrives %+.1f ps after the mean, %+.1f before" [string map {\\ {}} $name] \
        [expr {$after * 1000}] [expr {[lateness $name $before $before_means] * 1000}]]
    }
  }
  dict for {name arrival} $arrivals {
    if { $name ne $moved && ![dict exists $port_registers $name]
         && $arrival - [dict get $before $name] > $disturbance } {
      return [format "%s then arrives %.1f ps later" [string map {\\ {}} $name] \
        [expr {($arrival - [dict get $before $name]) * 1000}]]
    }
  }
  if { $slack_guard } {
    set hold [sta::worst_slack -min]
    if { $hold < $hold_before } {
      return [format "the worst hold slack then falls to %.3f ns from %.3f" $hold $hold_before]
    }
    set setup [sta::worst_slack -max]
    if { $setup < $setup_before } {
      return [format "the worst setup slack then falls to %.3f ns from %.3f" $setup $setup_before]
    }
  }
  return ""
}

# Move each late register to an early leaf of its own gate and clock that has
# a free slot within reach, trying the earliest leaves first. No leaf takes
# more than CLOCK_LEAF_SINKS, so that each keeps the slot under the fanout
# limit that a later ECO flop needs. Failing that, a stronger buffer drives
# the register's own leaf, then a stronger buffer drives a net of its branch,
# the lowest first, and last the register gets a leaf buffer of its own, of
# the kind that drives most leaves, on the lowest net of its branch that is
# below the fanout limit and driven from within reach.
set actions [dict create]
set buffers 0
set current $before

# Go over the late registers again while a pass mends any, because a leaf
# buffer hung for one register can take the next
for {set pass 1} {$pass <= 3} {incr pass} {
  set mended 0
  foreach name $late {
    if { [lateness $name $current [clock_means $current]] <= $limit } {
      continue
    }
    lassign [dict get $flops $name] clock pin iterm
    set mean [dict get $before_means $clock]
    set own [$iterm getNet]
    lassign [clock_path $iterm] branch root
    set options {}
    dict for {net leaf} $leaves {
      set driver [$net getFirstOutput]
      if { $net eq $own || $leaf ne [list $root $clock] || $driver eq "NULL" ||
           [load_count $net] >= $leaf_sinks || [manhattan_distance $driver $iterm] > $reach } {
        continue
      }
      set latest ""
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if { [$load isInputSignal] && [dict exists $flops $load_name] } {
          set arrival [dict get $current $load_name]
          if { $latest eq "" || $arrival > $latest } {
            set latest $arrival
          }
        }
      }
      if { $latest ne "" && $latest - $mean <= $limit } {
        lappend options [list leaf $net $latest]
      }
    }
    set options [lrange [lsort -real -index 2 $options] 0 2]
    set leaf_driver [[$own getFirstOutput] getInst]
    if { ![is_clock_gate $leaf_driver] && ![$leaf_driver isDoNotTouch] && [regexp {^(.*_)([0-9]+)$} [[$leaf_driver getMaster] getName] -> family size] } {
      foreach larger {2 4 8 16} {
        set master [[ord::get_db] findMaster "$family$larger"]
        if { $larger > $size && $master ne "NULL" } {
          lappend options [list size $master]
        }
      }
    }
    foreach net [lrange $branch 1 end] {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || [is_clock_gate [$driver getInst]] || [[$driver getInst] isDoNotTouch] } {
        continue
      }
      if { [regexp {^(.*_)([0-9]+)$} [[[$driver getInst] getMaster] getName] -> family size] } {
        foreach larger {2 4 8 16} {
          set master [[ord::get_db] findMaster "$family$larger"]
          if { $larger > $size && $master ne "NULL" } {
            lappend options [list branch $master [$driver getInst]]
          }
        }
      }
    }
    foreach net [lrange $branch 1 end] {
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" && [load_count $net] < $fanout_limit && [manhattan_distance $driver $iterm] <= $reach } {
        lappend options [list buffer $net]
      }
    }

    set label ""
    foreach option $options {
      lassign $option kind net
      if { $kind eq "leaf" } {
        set target $net
        set label "moved to leaf [$net getName]"
      } elseif { $kind eq "size" } {
        set target $own
        set label "leaf [$own getName] driven by [$net getName] now"
        set former [$leaf_driver getMaster]
        $leaf_driver swapMaster $net
      } elseif { $kind eq "branch" } {
        set target $own
        set branch_driver [lindex $option 2]
        set label "branch [[[$branch_driver findITerm X] getNet] getName] driven by [$net getName] now"
        set former [$branch_driver getMaster]
        $branch_driver swapMaster $net
      } else {
        # Skip the names of leaf buffers that an earlier run hung
        set index $buffers
        while { [$block findInst "port_leaf_$index"] ne "NULL" } {
          incr index
        }
        set buffer_name "port_leaf_$index"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $buffer_name]
        set target [odb::dbNet_create $block "${buffer_name}_net"]
        $target setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $target
        lassign [location $iterm] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set label "moved to new leaf $buffer_name on [$net getName]"
      }
      if { $target ne $own } {
        $iterm disconnect
        $iterm connect $target
      }
      set reason [change_holds $name]
      if { $reason eq "" } {
        break
      }
      puts "Port leaves: [string map {\\ {}} $name] not mended, $label, because $reason"
      if { $target ne $own } {
        $iterm disconnect
        $iterm connect $own
      }
      if { $kind eq "size" } {
        $leaf_driver swapMaster $former
      }
      if { $kind eq "branch" } {
        $branch_driver swapMaster $former
      }
      if { $kind eq "buffer" } {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $target
      }
      set label ""
    }
    if { $label eq "" } {
      puts "Port leaves: [string map {\\ {}} $name] found no change that holds"
      continue
    }
    puts [format "Port leaves: %s mended, %s, %+.1f ps after the mean" [string map {\\ {}} $name] $label \
      [expr {[lateness $name $arrivals [clock_means $arrivals]] * 1000}]]
    dict set actions $name $label
    incr mended
    if { $kind eq "size" } {
      foreach load [$own getITerms] {
        if { [dict exists $port_registers [[$load getInst] getName]] } {
          dict set actions [[$load getInst] getName] $label
        }
      }
    }
    set current $arrivals
    if { $kind eq "buffer" } {
      incr buffers
      dict set leaves $target [list $root $clock]
    }

    # Remove a leaf buffer that drives nothing now
    if { [load_count $own] == 0 && ![is_clock_gate $leaf_driver] } {
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $own
      dict unset leaves $own
    }
  }
  if { $mended == 0 } {
    break
  }
}
if { $buffers > 0 } {
  global_connect
}

# Legalize and time again
if { [dict size $actions] > 0 } {
  port_leaf_legalize
}
set arrivals [flop_arrivals]
set means [clock_means $arrivals]

# Report each port register that is late before or after, and each clock
puts "Port leaves: port register clock after the mean at the $corner corner (ns), before and after"
puts [format "  %-58s %8s %8s  %s" register before after change]
set still 0
foreach name [dict keys $port_registers] {
  set lateness_before [lateness $name $before $before_means]
  set lateness_after [lateness $name $arrivals $means]
  if { $lateness_after > $limit } {
    incr still
  }
  if { $lateness_before <= $limit && $lateness_after <= $limit } {
    continue
  }
  set change [expr {[dict exists $actions $name] ? [dict get $actions $name] : "none"}]
  puts [format "  %-58s %+8.3f %+8.3f  %s" [string map {\\ {}} $name] $lateness_before $lateness_after $change]
}
dict for {clock mean} $means {
  set worst_before ""
  set worst_after ""
  foreach name [dict keys $port_registers] {
    if { [lindex [dict get $flops $name] 0] ne $clock } {
      continue
    }
    set lateness_before [lateness $name $before $before_means]
    set lateness_after [lateness $name $arrivals $means]
    if { $worst_before eq "" || $lateness_before > $worst_before } {
      set worst_before $lateness_before
    }
    if { $worst_after eq "" || $lateness_after > $worst_after } {
      set worst_after $lateness_after
    }
  }
  puts [format "Port leaves: %s mean %.3f ns before and %.3f after, port registers at most %+.1f ps after it before and %+.1f after" \
    $clock [dict get $before_means $clock] $mean [expr {$worst_before * 1000}] [expr {$worst_after * 1000}]]
}
if { $still > 0 && [dict get $settings PORT_CLOCK_STOP] } {
  utl::error FLW 994 "$still port registers arrive more than [expr {$limit * 1000}] ps after their clock's mean"
} elseif { $still > 0 } {
  utl::warn FLW 998 "$still port registers arrive more than [expr {$limit * 1000}] ps after their clock's mean"
}
