# Clock tree procedures

# Place a clock buffer that takes a net's input and drives a new net
proc clock_buffer { name master input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Tell whether a pin lies in a box given in microns, edges included
proc in_box { iterm box } {
  lassign [$iterm getAvgXY] found x y
  lassign $box llx lly urx ury
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  return [expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}]
}

# Box of channel A east of the corridor, out to the pin edges of its banks
proc channel_a_box { } {
  upvar bank_x bank_x channel_a_bottom bottom row_f0_y top core_urx east
  set halo $::env(MACRO_HALO)
  return [list [expr {$bank_x(0) - $::env(MACRO_SIDE_HALO)}] [expr {$bottom - $halo}] $east [expr {$top + $halo}]]
}

# Place of the trunk buffers, in the corridor at the west end of channel A
proc trunk_place { } {
  upvar bank_x bank_x channel_a_bottom bottom core_llx west row_height row
  set x [expr {($west + $bank_x(0) - $::env(MACRO_SIDE_HALO)) / 2}]
  return [list $x [expr {$bottom + $::env(MACRO_HALO) + 2 * $row}]]
}

# Return the arrival of the rising clock edge at each pin, midway between its
# early and late times, as the port budgets count it
proc clock_arrivals { pins scene } {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if { [regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins of the core clock, without macros and clock gates
proc core_register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the SRAMs
proc sram_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the worst slack of a corner over all path groups, of the paths that
# the further options of report_checks select
proc corner_slack { delay corner args } {
  with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -format slack_only {*}$args]
  set worst ""
  foreach line [split $text \n] {
    if { [regexp {^\S+\s+([-0-9.]+)$} $line -> slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}
