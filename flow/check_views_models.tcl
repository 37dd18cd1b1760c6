# Timing model views against the routed netlist

# Print and count each fault
set faults 0
proc fault {message} {
  puts "models: $message"
  incr ::faults
}

# Collect the block's ports from the netlist's declarations
set ports {}
set netlist [open $::env(VIEW_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $netlist
if {[dict size $ports] == 0} {
  puts "models: FAIL, no port declared in $::env(VIEW_NETLIST)"
  exit 1
}

# Read each model as a corner of its own
set corners {}
foreach lib $::env(VIEW_LIBS) {
  set library [file rootname [file tail $lib]]
  lappend corners [string range $library [string length $::env(DESIGN_NAME)_] end]
}
define_corners {*}$corners
foreach lib $::env(VIEW_LIBS) corner $corners {
  read_liberty -corner $corner $lib
}

# Compare the ports of each model with the netlist's, bit by bit
foreach lib $::env(VIEW_LIBS) corner $corners {
  set library [file rootname [file tail $lib]]
  set cell [lindex [get_lib_cells -quiet $library/$::env(DESIGN_NAME)] 0]
  if {$cell eq ""} {
    fault "$library holds no cell $::env(DESIGN_NAME)"
    continue
  }
  set found {}
  set members [$cell liberty_port_iterator]
  while {[$members has_next]} {
    set port [$members next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set bus [$port member_iterator]
      while {[$bus has_next]} {
        lappend bits [$bus next]
      }
      $bus finish
    }
    foreach bit $bits {
      dict set found [get_name $bit] [get_property $bit direction]
    }
  }
  $members finish
  set missing 0
  dict for {name direction} $ports {
    if {![dict exists $found $name]} {
      fault "$library lacks port $name"
      incr missing
    } elseif {[dict get $found $name] ne $direction} {
      fault "$library has $name as [dict get $found $name], the netlist as $direction"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
      fault "$library has port $name, which the netlist lacks"
    }
  }
  puts "models: $library read, [expr {[dict size $ports] - $missing}] of the netlist's [dict size $ports] ports"
}

# Instantiate the model in a wrapper to time one east port
set east east_valid
set wrapper [file join $::env(VIEW_WORK) model_wrapper.v]
set file [open $wrapper w]
puts $file "module model_wrapper (clk, $east);"
puts $file "  input clk;"
puts $file "  output $east;"
puts $file "  $::env(DESIGN_NAME) u_block (.clk(clk), .$east\($east\));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_wrapper

# Propagate the clock, so that the model's own clock tree counts in the
# arrival. With an ideal clock the timer leaves the tree out.
set grade_period $::env(VIEW_PERIOD)
create_clock -name clk -period $grade_period [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0.0 -clock clk [get_ports $east]
set_load 0.020 [get_ports $east]

# Read the clock-to-output arrival at each corner
set arrivals {}
foreach corner $corners {
  set path [lindex [find_timing_paths -to [get_ports $east] -path_delay max -corner $corner] 0]
  if {$path eq ""} {
    fault "no path from clk to $east at $corner"
    continue
  }
  dict set arrivals $corner [get_property [lindex [get_property $path points] end] arrival]
}
puts "models: clk to $east at 20 fF, [join [lmap {corner time} $arrivals {format "%s %.3f ns" $corner $time}] {, }]"

# Read the minimum clk period that each model states
set periods {}
foreach corner $corners {
  sta::redirect_string_begin
  report_check_types -min_period -verbose -scenes $corner -digits 3
  set report [sta::redirect_string_end]
  if {[regexp {(-?[0-9.]+)\s+min period} $report -> period]} {
    dict set periods $corner [expr {abs($period)}]
  } else {
    fault "no minimum clk period at $corner"
  }
}
puts "models: minimum clk period, [join [lmap {corner time} $periods {format "%s %.3f ns" $corner $time}] {, }]"

# Expect every model to allow the fastest grade's clock
dict for {corner time} $periods {
  if {$time > $grade_period} {
    fault [format "the %s model's minimum clk period, %.3f ns, is above the grade's %.3f ns" $corner $time $grade_period]
  }
}

# Expect the fast corner clearly ahead of the slow one in both figures. A
# model written with the slow corner loaded as well keeps slow figures, which
# puts the ratio near 1, while the kit's cells are about twice as fast at the
# fast corner.
set slow [lsearch -inline -glob $corners slow*]
set fast [lsearch -inline -glob $corners fast*]
foreach {figure times} [list clk-to-output $arrivals "minimum period" $periods] {
  if {![dict exists $times $slow] || ![dict exists $times $fast]} {
    fault "no slow and fast $figure to compare"
    continue
  }
  set ratio [expr {[dict get $times $fast] / [dict get $times $slow]}]
  puts [format "models: fast %s is %.0f%% of the slow one" $figure [expr {100 * $ratio}]]
  if {$ratio > 0.75} {
    fault "the fast model's $figure is not clearly shorter than the slow one's"
  }
}

if {$faults > 0} {
  puts "models: FAIL, $faults faults"
  exit 1
}
puts "models: PASS"
