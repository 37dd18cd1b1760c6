# Compact pin placement by interface

source [file join [file dirname [info script]] bands.tcl]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Channel B's west and east mouths, above row M's keep-out
lassign $channel(B) channel_b_bottom channel_b_top
set channel_b_bottom [expr {$channel_b_bottom + $halo}]
set channel_b_middle [expr {($channel_b_bottom + $channel_b_top - $halo) / 2}]

# Groups of pins: names, edge, span along the edge, and the end of the span
# that the group stands against (low, high, or spread over the span)
set groups {}

# West edge, clk scan chains and test ports at the bottom of channel B
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend groups [concat [port_names {test_mode scan_en}] $core_chains] west \
  $channel_b_bottom [expr {$channel_b_middle - 25}] low

# West edge, clock and reset at the middle of channel B
lappend groups [port_names {clk rst_n}] west \
  [expr {$channel_b_middle - 15}] [expr {$channel_b_middle + 15}] high

# West edge, the stream at the mouth of channel A1 in the spine arrangement,
# and beside rows 1 and 2 in the west strip
if { $arrangement eq "spine" } {
  lassign $channel(A1) west_low west_high
  set west_low [expr {$west_low + $halo}]
  set west_high [expr {$west_high - $halo}]
} else {
  set west_low $bank_row_y(1)
  set west_high [expr {$bank_row_y(2) + $bank_height}]
}
lappend groups [port_names {west_*}] west $west_low $west_high low

# West edge, the reg_clk chain at the north-west corner
set port_chain [expr {$::env(SCAN_CHAINS) - 1}]
lappend groups [list "scan_in\[$port_chain\]" "scan_out\[$port_chain\]"] west \
  [expr {$core_ury - 60}] [expr {$core_ury - 10}] spread

# North edge, the register port above the north-west corner
lappend groups [port_names {reg_*}] north [expr {$free_corner_x + 10}] [expr {$free_corner_x + 250}] high

# East edge, the stream in channel B
lappend groups [port_names {east_*}] east $channel_b_bottom [expr {$channel_b_top - $halo}] high

# Read release 1.3's order of the signal pins along each edge
set order_path [file join [file dirname [info script]] .. pin_order.tsv]
set order_file [open $order_path]
set reference [dict create]
while { [gets $order_file line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  lassign [split $line \t] edge name
  dict lappend reference $edge $name
}
close $order_file

# Pin layers, sizes and track pitches as in release 1.3: Metal3 on the west
# and east edges, Metal2 on the north edge
set die [$block getDieArea]
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set pin_length 0.72
set pin_width 0.2
set track(west) 0.42
set track(east) 0.42
set track(north) 0.48

# Place each group's pins in the reference order, two tracks apart as in
# release 1.3, against the end of its span where the pin placer put the group
# when it chose the order itself, so that the logic keeps its place
set placed {}
foreach {names edge low high anchor} $groups {
  set members {}
  foreach name [dict get $reference $edge] {
    if { [lsearch -exact $names $name] >= 0 } {
      lappend members $name
    }
  }
  if { [llength $members] != [llength $names] } {
    utl::error FLW 964 "[llength $members] of [llength $names] pins of group [lindex $names 0] stand on the $edge edge in release 1.3"
  }
  set pitch $track($edge)
  set first_track [expr {int(ceil($low / $pitch - 1e-6))}]
  set last_track [expr {int(floor($high / $pitch + 1e-6))}]
  set count [llength $members]
  switch $anchor {
    low { set step 2 }
    high {
      set step 2
      set first_track [expr {$last_track - $step * ($count - 1)}]
    }
    spread { set step [expr {max(2, ($last_track - $first_track) / max(1, $count - 1))}] }
  }
  if { $first_track + $step * ($count - 1) > $last_track || $first_track * $pitch < $low - 1e-6 } {
    utl::error FLW 965 [format "%d pins of group %s do not fit the %s edge from %.2f to %.2f um" \
      $count [lindex $names 0] $edge $low $high]
  }
  set along_track $first_track
  foreach name $members {
    set along [expr {$along_track * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$pin_length / 2}] $along] \
          -pin_size [list $pin_length $pin_width]
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_urx - $pin_length / 2}] $along] \
          -pin_size [list $pin_length $pin_width]
      }
      north {
        place_pin -pin_name $name -layer Metal2 -location [list $along [expr {$die_ury - $pin_length / 2}]] \
          -pin_size [list $pin_width $pin_length]
      }
    }
    lappend placed $name
    incr along_track $step
  }
  puts [format "  %-12s %2d pins on the %s edge, %.2f to %.2f um" [lindex $members 0] $count $edge \
    [expr {$first_track * $pitch}] [expr {($along_track - $step) * $pitch}]]
}

# Stop where a signal port of the netlist is in no group
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 966 "Signal port [$bterm getName] is in no pin group"
  }
}
puts "Pins: [llength $placed] of $signal_ports signal ports placed in release 1.3's order"
