# Compact routing timing and checks

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. clock_util.tcl]
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(REPORT_SPEF)] } {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -global_routing
}

# Setup at the slow corner and hold at both
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew capacitance fanout} -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3
}
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold_slow [corner_slack min slow]
set hold_fast [corner_slack min fast]

# Setup in the functional mode, with scan_en held low as at sign-off
set_case_analysis 0 [get_ports scan_en]
set functional_wns [sta::worst_slack -max]
set functional_tns [sta::total_negative_slack -max]
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
unset_case_analysis [get_ports scan_en]

# Slew, capacitance and fanout
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock tree
source [file join [file dirname [info script]] report_clock.tcl]

# Count the hold cells by what they delay, following chains of them
proc hold_load_kind { inst } {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match hold* [$load getName]] } {
      return [hold_load_kind $load]
    }
    if { [[$load getMaster] isBlock] } {
      return "SRAM inputs"
    }
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return "scan inputs"
    }
    if { [string match sg13g2_sdf* [[$load getMaster] getName]] } {
      return "register inputs"
    }
    return "logic"
  }
  return "ports"
}
set hold_kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match hold* [$inst getName]] } {
    dict incr hold_kinds [hold_load_kind $inst]
  }
}
puts "Hold cells by what they delay:"
dict for {kind count} $hold_kinds {
  puts [format "  %-16s %5d" $kind $count]
}

# Antennas
set antennas [check_antennas]

# Size
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    incr cells
  }
}
puts [format "%s summary: cells %d wns %.3f tns %.3f hold slow %.3f fast %.3f functional wns %.3f tns %.3f antennas %d" \
  $::env(REPORT_STAGE) $cells $wns $tns $hold_slow $hold_fast $functional_wns $functional_tns $antennas]

# Stop before detailed routing on any overflow or where timing is far from met
if { $::env(REPORT_STAGE) eq "grt" } {
  source [file join [file dirname [info script]] route_pre.tcl]
  source $::env(LAYOUT_HOOKS)/overflow.tcl
  lassign [global_route_overflow] tracks edges
  puts [format "grt overflow: %d tracks on %d gcell edges" [expr {int($tracks)}] $edges]
  if { $tracks > $::env(ROUTE_OVERFLOW_LIMIT) } {
    utl::error FLW 941 "The global route overflows: detailed routing is not started"
  }

  # Let a few tracks over through to the detailed router, whose violations
  # after its last iteration judge the layout, and name their gcells
  if { $edges > 0 } {
    puts [format "grt overflow: within the limit of %d tracks, detailed routing goes on; see congestion.rpt" \
      $::env(ROUTE_OVERFLOW_LIMIT)]
  }
  foreach {name slack} [list "functional setup" $functional_wns "slow hold" $hold_slow "fast hold" $hold_fast] {
    if { $slack < $::env(ROUTE_SLACK_FLOOR) } {
      utl::error FLW 940 [format "%s slack %.3f ns is below %s ns: detailed routing is not started" \
        $name $slack $::env(ROUTE_SLACK_FLOOR)]
    }
  }
}
