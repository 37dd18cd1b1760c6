# ECO repair, detailed route and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_edit.odb 6_eco_edit.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] route_pre.tcl]
source [file join [file dirname [info script]] clock_util.tcl]
source [file join [file dirname [info script]] eco_place.tcl]
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT_DIR)/route.txt w]

proc note { text } {
  puts "ECO: $text"
  puts $::report $text
}

proc timing_summary { label } {
  note [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns at the slow and %.3f ns at the fast corner" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [corner_slack min slow] \
    [corner_slack min fast]]
}

# Read the nets and cells of the edit
proc read_names { path } {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set eco_nets [dict create]
foreach name [read_names $::env(RESULTS_DIR)/6_eco_nets.txt] {
  dict set eco_nets [$block findNet $name] 1
}
set eco_cells [dict create]
foreach line [read_names $::env(RESULTS_DIR)/6_eco_cells.txt] {
  lassign [split $line " "] name kind
  dict set eco_cells $name $kind
}
set base_insts [dict create]
foreach inst [$block getInsts] {
  dict set base_insts [$inst getName] 1
}

# Time the edit on global routes
estimate_parasitics -global_routing
timing_summary "edit on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair only the nets and cells of the edit. Every other net and cell is marked dont_touch
# for the repair, and the marks that the base had are put back after it. The base's cells
# are locked too, because the repair's own legalization would else shift them.
global_route -start_incremental
set locked [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED"
       && !([dict exists $eco_cells $name] && [dict get $eco_cells $name] eq "new") } {
    $inst setPlacementStatus LOCKED
    dict set locked $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $eco_nets $net] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -skip_cell_moves -skip_pin_swap
repair_timing -hold -skip_cell_moves -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}

# Legalize the repair's new cells and reroute their nets
set repair_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $base_insts [$inst getName]] } {
    lappend repair_cells $inst
  }
}
set touched [dict create]
set edit_cells $repair_cells
foreach name [dict keys $eco_cells] {
  if { [$block findInst $name] ne "NULL" } {
    lappend edit_cells [$block findInst $name]
  }
}
foreach inst $edit_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched $net 1
    }
  }
}
if { [llength $repair_cells] > 0 } {
  lassign [legalize_cells $repair_cells] farthest fill_dropped
  note [format "repair: %d cells added, legalized at most %.1f um from their start, %d fill cells taken out" \
    [llength $repair_cells] [ord::dbu_to_microns $farthest] $fill_dropped]
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ([dict exists $locked [$inst getName]]
                                                   || [[$inst getMaster] isFiller]) } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
foreach net [dict keys $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "repair on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Route in detail, with antenna repair as the base's route stage does it
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
set drc_report [open $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
note "route: $violations router violations, $antenna_rounds antenna repair rounds, [check_antennas] antenna violations left"

# Fill the rows again, under names of the ECO's own
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Hand the routed database to the final stage
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_edit.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
