# Compact clock tree timing and structure

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Structure of the tree
report_clock_skew
report_clock_skew -hold
source [file join [file dirname [info script]] report_clock.tcl]

# Setup at the slow corner and hold at both
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew capacitance fanout} -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 3
}
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# Setup in the functional mode, with scan_en held low as at sign-off
set_case_analysis 0 [get_ports scan_en]
set functional_wns [sta::worst_slack -max]
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
unset_case_analysis [get_ports scan_en]

# Size
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    incr cells
  }
}
puts [format "cts summary: cells %d wns %.3f tns %.3f hold slow %.3f fast %.3f functional wns %.3f" \
  $cells $wns $tns [corner_slack min slow] [corner_slack min fast] $functional_wns]
