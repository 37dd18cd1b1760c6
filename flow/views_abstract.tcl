# Abstract and netlist views

read_db $::env(VIEW_ODB)

# Write the netlist without fill cells. The antenna diodes stay, because the
# parasitics name their pins.
write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_NETLIST)
puts "views: netlist written to $::env(VIEW_NETLIST)"

# Block every occupied layer over the whole die
set draft $::env(VIEW_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft

# Take TopMetal2 out of the obstructions. Its only shapes are the supply
# straps, which are the block's supply pins, and an obstruction over them would
# keep the top's straps off the pins.
set source [open $draft]
set target [open $::env(VIEW_LEF) w]
set in_obstructions 0
set skip 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skip [expr {$layer eq "TopMetal2"}]
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set skip 0
  }
  if {!$skip} {
    puts $target $line
  }
}
close $source
close $target
file delete $draft
puts "views: abstract written to $::env(VIEW_LEF)"
