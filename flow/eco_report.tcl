# ECO timing by mode

# Load both corners, the routed database and its extraction at each corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_ODB)
foreach pair $::env(REPORT_SPEFS) {
  set split [string first : $pair]
  read_spef -corner [string range $pair 0 [expr {$split - 1}]] [string range $pair [expr {$split + 1}] end]
}
source [file join [file dirname [info script]] clock_util.tcl]

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(REPORT_MODE_SDC)
set_propagated_clock [all_clocks]

# Setup at the slow corner and hold at both, with the worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -format end -digits 3
report_checks -path_delay max -corner slow -digits 3
set line [format "%s %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns slow, %.3f ns fast" \
  $::env(REPORT_LABEL) [file rootname [file tail $::env(REPORT_MODE_SDC)]] [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [corner_slack min slow] [corner_slack min fast]]
puts "ECO timing: $line"
set summary [open $::env(REPORT_SUMMARY) a]
puts $summary $line
close $summary

# Worst paths through the nets that the ECO changed
if { [info exists ::env(REPORT_NETS)] } {
  set listing [open $::env(REPORT_NETS)]
  set names [split [string trim [read $listing]] \n]
  close $listing
  set nets {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if { $net eq "" } {
      utl::error FLW 980 "The changed net $name is not in the timing graph"
    }
    lappend nets $net
  }
  puts "ECO timing: worst paths through [llength $nets] changed nets"
  report_checks -path_delay max -corner slow -through $nets -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -corner fast -through $nets -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -corner slow -through $nets -digits 3
  report_checks -path_delay min -corner fast -through $nets -digits 3

  # List the worst path into each endpoint through the changed nets, setup at the slow corner
  # and hold at the fast one
  set table [open $::env(REPORT_PATHS) w]
  puts $table "check\tstartpoint\tendpoint\tslack"
  foreach {side corner check} {max slow setup min fast hold} {
    foreach path [find_timing_paths -path_delay $side -corner $corner -through $nets -group_path_count 40 \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $table [format "%s\t%s\t%s\t%.4f" $check [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $table
}
