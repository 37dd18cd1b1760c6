# Clock trunks

source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] clock_util.tcl]

# Take the SRAM clock pins off the clock. They get a branch of their own
# after the tree, which the builder would else balance with the registers.
set ::sram_clock_terms {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL" } {
      lappend ::sram_clock_terms [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock trunks: [llength $::sram_clock_terms] SRAM clock pins set aside"

# Put each group clock gate at the centre of its registers, so that its own
# small tree stays beside them. The pass gates, with thousands of sinks over
# both channels, stay where the placer put them.
set group_gates 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr sinks
    }
  }
  if { $sinks == 0 || $sinks > $::env(CLOCK_GROUP_SINKS) } {
    continue
  }
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr group_gates
}
puts "Clock trunks: $group_gates group clock gates placed at the centre of their registers"

# Find the clock nets that reach registers or group gates in channel A, east
# of the corridor, from a driver outside it
set channel_a [channel_a_box]
set channel_a_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [in_box $driver $channel_a] } {
    continue
  }
  if { [in_box $iterm $channel_a] && [lsearch -exact $channel_a_nets $net] < 0 } {
    lappend channel_a_nets $net
  }
}

# Put a trunk buffer for each of them at the west end of channel A, inside
# the corridor, and hang the net's channel A sinks on it. Kept from the
# builder, the buffer makes the tree reach channel A through the corridor
# and leaves the gaps between the banks to the data wires.
lassign [trunk_place] trunk_x trunk_y
set trunks {}
foreach net $channel_a_nets {
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
  set trunk [clock_buffer "[string map {. _ \\ {} [ _ ] _} $name]_trunk" sg13g2_buf_16 $net $trunk_x $trunk_y]
  set trunk_net [[$trunk findITerm X] getNet]
  set moved 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && $iterm ne [$trunk findITerm A] && [in_box $iterm $channel_a] } {
      $iterm disconnect
      $iterm connect $trunk_net
      incr moved
    }
  }
  lappend trunks [$trunk getName]
  puts [format "Clock trunks: %s takes %d sinks of %s in channel A from (%.1f, %.1f)" [$trunk getName] \
    $moved [$net getName] $trunk_x $trunk_y]
}
global_connect
set_dont_touch [get_cells $trunks]
