# Pin constraints by interface

source [file join [file dirname [info script]] bands.tcl]

set halo $::env(MACRO_HALO)
set channel_b_bottom [expr {$row_m_y + $row_m_height + $halo}]
set channel_b_middle [expr {($channel_b_bottom + $channel_b_top - $halo) / 2}]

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

# West edge, the stream beside rows F2 and F1
set_io_pin_constraint -pin_names [port_names {west_*}] \
  -region [span left $row_f2_y [expr {$row_f1_y + $bank_height}]]

# West edge, the reg_clk chain at the north-west corner
set port_chain [expr {$::env(SCAN_CHAINS) - 1}]
set_io_pin_constraint -pin_names [list "scan_in\[$port_chain\]" "scan_out\[$port_chain\]"] \
  -region [span left [expr {$core_ury - 60}] [expr {$core_ury - 10}]]

# North edge, the register port above the corridor
set_io_pin_constraint -pin_names [port_names {reg_*}] \
  -region [span top [expr {$core_llx + 10}] [expr {$core_llx + $corridor_width - 10}]]

# East edge, the stream in channel B
set_io_pin_constraint -pin_names [port_names {east_*}] \
  -region [span right $channel_b_bottom [expr {$channel_b_top - $halo}]]
