# Pin placement: every signal pin where release 1.3 placed it
#
# The chip's floorplan holds the block's pins where release 1.3's abstract
# gives them, so each pin is placed at its position in release 1.3's final
# DEF (pin_order.tsv), on the layer and with the size of that release:
# Metal3 on the west and east edges, Metal2 on the north edge. The pin placer
# that runs after this script then has no pin left to place.

set order_path [file join [file dirname [info script]] pin_order.tsv]
set order_file [open $order_path]
set reference {}
while { [gets $order_file line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign [split $line \t] edge name position
  lappend reference $edge $name $position
}
close $order_file

set block [ord::get_db_block]
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set pin_length 0.72
set pin_width 0.2

set placed {}
foreach {edge name position} $reference {
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 967 "Pin $name of release 1.3 is not a port of the netlist"
  }
  switch $edge {
    west {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$pin_length / 2}] $position] \
        -pin_size [list $pin_length $pin_width]
    }
    east {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_urx - $pin_length / 2}] $position] \
        -pin_size [list $pin_length $pin_width]
    }
    north {
      place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$die_ury - $pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
    }
    default {
      utl::error FLW 968 "Pin $name stands on the $edge edge, where release 1.3 has no pins"
    }
  }
  lappend placed $name
}

# Stop where a signal port of the netlist has no place in release 1.3
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 969 "Signal port [$bterm getName] has no place in release 1.3"
  }
}
puts "Pins: [llength $placed] of $signal_ports signal ports placed where release 1.3 placed them"
