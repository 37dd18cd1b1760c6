# Compact clock, before the tree

source [file join [file dirname [info script]] bands.tcl]
source [file join [file dirname [info script]] .. clock_util.tcl]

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
puts "Clock: [llength $::sram_clock_terms] SRAM clock pins set aside"

# Put each group clock gate at the centre of its registers, so that its own
# small tree stays beside them. The pass gates, with thousands of sinks,
# stay where the placer put them.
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
puts "Clock: $group_gates group clock gates placed at the centre of their registers"
global_connect
