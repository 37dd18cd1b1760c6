# Compact pin constraints by interface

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

proc span { edge low high } {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# Channel B's west and east mouths, above row M's keep-out
lassign $channel(B) channel_b_bottom channel_b_top
set channel_b_bottom [expr {$channel_b_bottom + $halo}]
set channel_b_middle [expr {($channel_b_bottom + $channel_b_top - $halo) / 2}]

# West edge, clock and reset at the middle of channel B
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region [span left [expr {$channel_b_middle - 15}] [expr {$channel_b_middle + 15}]]

# West edge, clk scan chains and test ports below them
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS) - 1} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat [port_names {test_mode scan_en}] $core_chains] \
  -region [span left $channel_b_bottom [expr {$channel_b_middle - 25}]]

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
set_io_pin_constraint -pin_names [port_names {west_*}] -region [span left $west_low $west_high]

# West edge, the reg_clk chain at the north-west corner
set port_chain [expr {$::env(SCAN_CHAINS) - 1}]
set_io_pin_constraint -pin_names [list "scan_in\[$port_chain\]" "scan_out\[$port_chain\]"] \
  -region [span left [expr {$core_ury - 60}] [expr {$core_ury - 10}]]

# North edge, the register port above the north-west corner
set_io_pin_constraint -pin_names [port_names {reg_*}] \
  -region [span top [expr {$free_corner_x + 10}] [expr {$free_corner_x + 250}]]

# East edge, the stream in channel B
set_io_pin_constraint -pin_names [port_names {east_*}] \
  -region [span right $channel_b_bottom [expr {$channel_b_top - $halo}]]
