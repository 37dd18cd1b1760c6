# Placement timing and congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Setup, which the slow corner sets
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3

# Hold, which the fast corner sets, before the clock tree
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 10 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Setup in the functional mode, where scan_en is held low as at sign-off.
# The flow leaves it free, so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3
set functional_wns [sta::worst_slack -max]
set functional_tns [sta::total_negative_slack -max]
unset_case_analysis [get_ports scan_en]

# Size
report_design_area
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    incr cells
  }
}

# Congestion estimate from a global route that is not kept. The router writes
# its report only where gcells overflow, so an old one is removed first.
set congestion_report $::env(REPORTS_DIR)/3_place_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report

puts [format "place summary: cells %d wns %.3f tns %.3f hold %.3f functional wns %.3f tns %.3f" $cells \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  $functional_wns $functional_tns]
