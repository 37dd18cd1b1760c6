# Netlist, parasitics and constraints views

# Print and count each fault
set faults 0
proc fault {message} {
  puts "netlist: $message"
  incr ::faults
}

# Link the netlist with the kit's slow libraries
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
sta::redirect_string_begin
link_design $::env(DESIGN_NAME)
set report [sta::redirect_string_end]
set unmatched [regexp -all -line {not found} $report]
if {$unmatched > 0} {
  fault "$unmatched cells or modules of the netlist are in no library"
}
puts "netlist: [llength [get_cells *]] instances and [llength [get_ports *]] ports linked"

# Read the parasitics and count what matches nothing
sta::redirect_string_begin
read_spef $::env(VIEW_SPEF)
set report [sta::redirect_string_end]
set unmatched [regexp -all -line {not found} $report]
if {$unmatched > 0} {
  fault "$unmatched names of the parasitics are not in the netlist"
}

# Expect parasitics on every driver that has a load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unloaded 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads] > 0} {
    fault "driver $name has loads and no parasitics"
  } else {
    incr unloaded
  }
}
puts "netlist: parasitics on every loaded driver ($unloaded drivers without a load have none)"

# Read each mode's constraints and count names that match nothing
foreach sdc $::env(VIEW_SDCS) {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    fault "[file tail $sdc] stops: $message"
    continue
  }
  set unmatched [regexp -all -line {not found|matches no} $report]
  if {$unmatched > 0} {
    fault "[file tail $sdc] has $unmatched names that match nothing"
  }
  set clocks [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  puts "netlist: [file tail $sdc] read, [join $clocks {, }]"
}

if {$faults > 0} {
  puts "netlist: FAIL, $faults faults"
  exit 1
}
puts "netlist: PASS"
