# Compact clock tree report

source [file join [file dirname [info script]] .. clock_util.tcl]
source [file join [file dirname [info script]] bands.tcl]
set side_halo $::env(MACRO_SIDE_HALO)

# Count the sinks of each leaf, the net that drives register, gate and SRAM clock pins
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    # Skip the spare flops, whose clock pins are tied
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { ![dict exists $leaves $net] } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    dict set leaves $net $loads
  }
}
set sizes [dict create]
set over 0
dict for {net loads} $leaves {
  dict incr sizes $loads
  if { $loads > $::env(CLOCK_LEAF_SINKS) } {
    incr over
    puts "Clock leaves: [$net getName] drives $loads sinks"
  }
}
puts "Clock leaves: [dict size $leaves] leaves, by sinks per leaf:"
foreach size [lsort -integer [dict keys $sizes]] {
  puts [format "  %2d sinks  %5d leaves" $size [dict get $sizes $size]]
}
puts "Clock leaves: $over over $::env(CLOCK_LEAF_SINKS) sinks"
if { $over > 0 } {
  utl::error FLW 930 "$over clock leaves drive more than $::env(CLOCK_LEAF_SINKS) sinks"
}

# Sort the register clock pins by clock, gate and band
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    # Skip the spare flops, whose clock pins are tied
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    dict lappend groups "SRAM clock pins" $pin
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set band [band_of $x $y]
  set gate free
  set net [$iterm getNet]
  while { $net ne "NULL" && [$net getBTerms] eq "" } {
    set driver [[$net getFirstOutput] getInst]
    if { [string match *lgcp* [[$driver getMaster] getName]] } {
      regsub -all {\[[0-9]+\]} [string map {.u_cell {} \\ {}} [$driver getName]] {[*]} gate
      break
    }
    set net [[$driver findITerm [expr {[$driver findITerm A] eq "NULL" ? "CLK" : "A"}]] getNet]
  }
  dict lappend groups "$clock $gate, $band" $pin
}

# Report the arrival of each group at both corners
foreach scene {slow fast} {
  puts "Clock arrival at the $scene corner (ns, mean of early and late):"
  puts [format "  %-42s %5s %7s %7s %7s" group sinks min mean max]
  set register_arrivals {}
  dict for {group pins} $groups {
    set arrivals [clock_arrivals $pins $scene]
    if { [llength $arrivals] == 0 } {
      continue
    }
    puts [format "  %-42s %5d %7.3f %7.3f %7.3f" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    if { [string match "clk *" $group] } {
      lappend register_arrivals {*}$arrivals
    }
  }
  set sram [clock_arrivals [dict get $groups "SRAM clock pins"] $scene]
  puts [format "SRAM branch: %.3f ns ahead of the clk registers at the %s corner (spread %.3f to %.3f)" \
    [expr {[mean $register_arrivals] - [mean $sram]}] $scene \
    [expr {[mean $register_arrivals] - [tcl::mathfunc::max {*}$sram]}] \
    [expr {[mean $register_arrivals] - [tcl::mathfunc::min {*}$sram]}]]
}

# Report the paths into and out of the SRAMs, which the branch's lead moves
set sram_inputs {}
foreach pin [all_registers -data_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend sram_inputs $pin
  }
}
set sram_outputs {}
foreach pin [sram_clock_pins] {
  lappend sram_outputs [$pin instance]
}
puts "SRAM paths, worst slack (ns):"
puts [format "  %-6s %14s %14s %14s %14s" corner "input setup" "input hold" "read setup" "read hold"]
foreach scene {slow fast} {
  puts [format "  %-6s %14s %14s %14s %14s" $scene \
    [corner_slack max $scene -to $sram_inputs] [corner_slack min $scene -to $sram_inputs] \
    [corner_slack max $scene -from $sram_outputs] [corner_slack min $scene -from $sram_outputs]]
}
