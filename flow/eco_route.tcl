# ECO routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_edit.odb 6_eco_edit.sdc
set_thread_count $::env(NUM_CORES)
source $::env(LAYOUT_HOOKS)/eco_route.tcl
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT_DIR)/route.txt w]

proc note { text } {
  puts "ECO: $text"
  puts $::report $text
}

# Layers and vias that a wire uses
proc wire_layers { net } {
  set layers [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      dict set layers [$via getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# Read the changed nets
set listing [open $::env(RESULTS_DIR)/6_eco_nets.txt]
set names [split [string trim [read $listing]] \n]
close $listing
set base_count [llength [$block getInsts]]

# Keep new wiring of the changed nets on Metal2 to Metal4, or up to ECO_ROUTE_TOP, where the masks may change. A net
# that already runs on Metal5 keeps that wire, and its new branch is left to the router.
set low {}
set high {}
foreach name $names {
  set net [$block findNet $name]
  if { [lsearch -glob [wire_layers $net] {Metal5}] >= 0 } {
    lappend high $name
  } else {
    lappend low $net
  }
}
set top_layer [expr {[info exists ::env(ECO_ROUTE_TOP)] ? $::env(ECO_ROUTE_TOP) : "Metal4"}]
keep_net_layers $low Metal2 $top_layer
note "layers: [llength $low] changed nets kept to Metal2 to $top_layer, [llength $high] with Metal5 wire in the base"
foreach name $high {
  note "  Metal5 in the base: $name"
}

# Route the changed nets only. The router keeps the other nets' wires, though it may move a
# few of them to make way, and cures antennas with metal alone, because a diode would be a
# new cell.
route_changed_nets $::env(REPORTS_DIR)/6_eco_route_drc.rpt
set drc_report [open $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas]
note "route: $violations router violations, $antennas antenna violations left"
if { $violations > 0 || $antennas > 0 } {
  utl::error FLW 983 "The ECO's routing leaves $violations router and $antennas antenna violations"
}

# Prove that routing added no cell
set count [llength [$block getInsts]]
note "cells: [expr {$count - $base_count}] added by routing"
if { $count != $base_count } {
  utl::error FLW 979 "Routing added [expr {$count - $base_count}] cells"
}
global_connect

# Hand the routed database to the final stage
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_edit.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
