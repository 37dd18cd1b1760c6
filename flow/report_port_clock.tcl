# Port register clock arrivals

source [file join [file dirname [info script]] clock_util.tcl]
foreach input {PORT_CLOCK_ODB PORT_CLOCK_SPEF PORT_CLOCK_SDC} {
  if { ![file exists $::env($input)] } {
    utl::error FLW 990 "$::env($input) is missing, so the port registers cannot be timed"
  }
}

# Load this corner alone with its parasitics, as sign-off times it
set corner $::env(PORT_CLOCK_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(PORT_CLOCK_ODB)
read_spef $::env(PORT_CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Collect the flops of each clock, without macros, clock gates and the spare
# flops, whose clock pins are tied
set registers [dict create]
set register_pins [dict create]
set clock_pins [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]] } {
      continue
    }
    dict set registers [$inst getName] $name
    dict set register_pins [$inst getName] $pin
    dict lappend clock_pins $name $pin
  }
}

# Walk from each input port through combinational cells to the D pins of
# flops, and back from each output port to the flops that drive it
set ports {west_* east_* reg_*}
if { [info exists ::env(PORT_CLOCK_PORTS)] } {
  set ports $::env(PORT_CLOCK_PORTS)
}
set skipped {reg_clk reg_rst_n}
if { [info exists ::env(PORT_CLOCK_SKIP)] } {
  set skipped $::env(PORT_CLOCK_SKIP)
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [$bterm getNet] eq "NULL" || $port in $skipped } {
    continue
  }
  set matched 0
  foreach pattern $ports {
    if { [string match $pattern $port] } {
      set matched 1
    }
  }
  if { !$matched } {
    continue
  }
  regsub {\[[0-9]+\]$} $port {} bus
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  set nets [list [$bterm getNet]]
  set seen [dict create [[$bterm getNet] getName] 1]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set wanted [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if { !$wanted } {
        continue
      }
      if { [dict exists $registers [$inst getName]] } {
        if { $direction eq "out" || [[$iterm getMTerm] getName] eq "D" } {
          lappend port_registers [list [dict get $registers [$inst getName]] $direction $bus $port [$inst getName]]
        }
        continue
      }
      if { [[$inst getMaster] isBlock] || [string match *lgcp* [[$inst getMaster] getName]] } {
        continue
      }
      foreach next [$inst getITerms] {
        set follow [expr {$direction eq "in" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if { $follow && [$next getNet] ne "NULL" && ![dict exists $seen [[$next getNet] getName]] } {
          dict set seen [[$next getNet] getName] 1
          lappend nets [$next getNet]
        }
      }
    }
  }
}
puts "port clock: [llength $port_registers] port register pins from [llength $ports] port patterns"

# Write each clock's spread over all its flops, then each port register
set table [open $::env(PORT_CLOCK_TABLE) w]
puts $table [join [list corner $corner [file tail $::env(PORT_CLOCK_ODB)] [file tail $::env(PORT_CLOCK_SPEF)]] \t]
set rows 1
dict for {clock pins} $clock_pins {
  set arrivals [clock_arrivals $pins $corner]
  if { [llength $arrivals] != [llength $pins] } {
    utl::error FLW 991 "[expr {[llength $pins] - [llength $arrivals]}] clock pins of $clock have no arrival"
  }
  puts $table [join [list clock $clock [llength $arrivals] [format %.4f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.4f [mean $arrivals]] [format %.4f [tcl::mathfunc::max {*}$arrivals]]] \t]
  incr rows
  puts [format "port clock: %s, %d flops, arrival %.3f to %.3f ns, mean %.3f at the %s corner" $clock \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] $corner]
}
set registers_written [dict create]
foreach row [lsort -unique $port_registers] {
  lassign $row clock direction bus port name
  set key [list $direction $bus $name]
  if { [dict exists $registers_written $key] } {
    continue
  }
  dict set registers_written $key 1
  set arrival [clock_arrivals [list [dict get $register_pins $name]] $corner]
  if { [llength $arrival] != 1 } {
    utl::error FLW 992 "$name has no clock arrival"
  }
  puts $table [join [list register $clock $direction $bus [string map {\\ {}} $name] [format %.4f $arrival]] \t]
  incr rows
}
incr rows
puts $table [join [list end $rows] \t]
close $table
puts "port clock: [dict size $registers_written] port registers by port at the $corner corner written to $::env(PORT_CLOCK_TABLE)"
