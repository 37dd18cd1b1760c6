# Compact, after the clock tree

source [file join [file dirname [info script]] .. clock_util.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement

# Build the SRAM branch from a root beside the clock port. Every bank column
# opens onto the logic, so no trunk is needed.
source [file join [file dirname [info script]] bands.tcl]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root [clock_buffer sram_clock_root sg13g2_buf_16 $port_net $core_llx [ord::dbu_to_microns [$pin_box yMin]]]
set root_net [[$root findITerm X] getNet]
foreach term $::sram_clock_terms {
  lassign $term inst_name pin
  [[$block findInst $inst_name] findITerm $pin] connect $root_net
}
global_connect
set_dont_touch [get_cells sram_clock_root]
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [list [$root_net getName]]
estimate_parasitics -placement

# Delay the register tree behind one cell at the clock port, the least of
# these that puts the SRAM branch the offset ahead of the registers at the
# fast corner, where the macros' input hold binds
set target $::env(SRAM_CLOCK_OFFSET)
set registers [core_register_clock_pins]
set register_roots {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [$iterm getInst] ne $root } {
    lappend register_roots $iterm
  }
}
set delay [clock_buffer clock_register_delay sg13g2_buf_1 $port_net $core_llx [ord::dbu_to_microns [$pin_box yMin]]]
set delay_net [[$delay findITerm X] getNet]
foreach master {none sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect [expr {$master eq "none" ? $port_net : $delay_net}]
  }
  if { $master ne "none" } {
    $delay swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach scene {slow fast} {
    set offset($scene) [expr {[mean [clock_arrivals $registers $scene]] - [mean [clock_arrivals [sram_clock_pins] $scene]]}]
  }
  puts [format "SRAM branch: with %s before the register tree, %.3f ns ahead at the slow corner and %.3f at the fast" \
    $master $offset(slow) $offset(fast)]
  if { $offset(fast) >= $target } {
    break
  }
}
if { $master eq "none" } {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
} else {
  set_dont_touch [get_cells clock_register_delay]
}
global_connect

# Give a buffer to any clock that the builder left without a tree
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    # Skip the spare flops, whose clock pins are tied
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if { [$net getBTerms] ne "" || ($driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]) } {
    set name "[string map {. _ \\ {} [ _ ] _} [$net getName]]_root"
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name "${name}_net"
    puts "Clock tree: [$net getName] had no tree, buffered by $name"
  }
}

# Keep every port register's clock within the rule's limit of its clock's
# mean arrival, so that the port paths' hold does not rest on the tree's luck.
# The estimate reads the far leaves up to 35 ps earlier than the extraction,
# so the tree aims PORT_TREE_LIMIT instead, and the routed stage holds the
# rule itself.
estimate_parasitics -placement
set ::env(PORT_CLOCK_LIMIT) $::env(PORT_TREE_LIMIT)
set ::env(PORT_CLOCK_STOP) 0
source [file join [file dirname [info script]] .. port_leaves.tcl]

# Time the ports against the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
