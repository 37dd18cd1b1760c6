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

# Find the clock nets that reach registers in channel A, east of the corridor
set channel_a [channel_a_box]
set channel_a_nets {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { [in_box $iterm $channel_a] && [lsearch -exact $channel_a_nets [$iterm getNet]] < 0 } {
    lappend channel_a_nets [$iterm getNet]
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
