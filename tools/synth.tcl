# driftwood_demod synthesis

lassign $argv out_dir file_list
set top driftwood_demod
set_thread_count 4

# Slow corner, the SRAM macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire estimate from the kit's layers
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Leave scan flops to layout and delay cells to hold repair, and bar what the layout platform bars.
# SYNTH_DONT_USE bars more, such as the kinds that no spare cell has for a metal-only ECO.
set barred {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if { [info exists ::env(SYNTH_DONT_USE)] } {
  lappend barred {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $barred

# Give each constant output port its own tie cell
set_tie_cells -per_port

# Keep every register of the text, constant and equal ones too, so that sign-off can pair the
# netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top {*}$sources
link_design

# Keep the instantiated clock gates, also one that is never closed
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Functional constraints of the grade that the layout is built at (SYNTH_SDC), by default the
# 144 MHz grade's
set func_sdc constraints/${top}_144.func.sdc
if { [info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne "" } {
  set func_sdc $::env(SYNTH_SDC)
}
puts "functional constraints: $func_sdc"
read_sdc -read_dir /opt/signoff $func_sdc

# Build
puts "synthesizing $top from [llength $sources] files"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 40 > $out_dir/paths.txt
report_checks -group_path_count 5000 -format end > $out_dir/endpoints.txt
report_check_types -violators > $out_dir/design_rules.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Find the worst endpoint of each unit
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  if {![regexp {^((?:g_\w+\[\d+\]\.)*u_\w+)\.} $name -> unit]} {
    set unit top
  }
  set slack [get_property $pin slack_max]
  if {![info exists worst($unit)] || $slack < [lindex $worst($unit) 0]} {
    set worst($unit) [list $slack $name]
  }
}
set units [open $out_dir/units.tsv w]
puts $units "unit\tslack_ns\tendpoint"
foreach unit [lsort [array names worst]] {
  puts $units [format "%s\t%.3f\t%s" $unit {*}$worst($unit)]
}
close $units
file delete $out_dir/unit_paths.txt
foreach unit [lsort [array names worst]] {
  if {[lindex $worst($unit) 0] < 1e29} {
    report_checks -to [lindex $worst($unit) 1] >> $out_dir/unit_paths.txt
  }
}

# Count cells by kind
set kinds {flop clock_gate tie buffer_inverter logic macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    RM_IHPSG13_* { set kind macro }
    sg13g2_slgcp_* - sg13g2_lgcp_* { set kind clock_gate }
    sg13g2_tiehi - sg13g2_tielo { set kind tie }
    sg13g2_buf_* - sg13g2_inv_* { set kind buffer_inverter }
    sg13g2_dfrbp* - sg13g2_sdf* - sg13g2_dl* { set kind flop }
    default { set kind logic }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [get_property $cell area]}]
}
set counts [open $out_dir/cells.tsv w]
puts $counts "kind\tcells\tarea_um2"
foreach kind $kinds {
  puts $counts [format "%s\t%d\t%.1f" $kind $count($kind) $area($kind)]
}
close $counts
puts "cells by kind written to $out_dir/cells.tsv"

# Write the functional constraints as one file for layout, with scan_en left free so that the
# shift paths get hold repair
proc inline_sdc {path} {
  set text ""
  set file [open $path]
  foreach line [split [string trimright [read $file]] \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      append text [inline_sdc [file join [file dirname $path] $name]]
    } else {
      append text $line \n
    }
  }
  close $file
  return $text
}
set flow_sdc [open $out_dir/$top.sdc w]
puts -nonewline $flow_sdc [inline_sdc $func_sdc]
puts $flow_sdc ""
puts $flow_sdc "# Free scan_en in layout, so that the scan shift paths get hold repair"
puts $flow_sdc "unset_case_analysis \[get_ports scan_en\]"
puts $flow_sdc "# scan_en is timed against clk, and the reg_clk chain shifts with the clocks in step, which this"
puts $flow_sdc "# functional timing cannot show. The shift mode times these paths at sign-off."
puts $flow_sdc "set_false_path -from \[get_ports scan_en\] -to \[get_clocks reg_clk\]"
close $flow_sdc

# Netlist
write_netlist $out_dir/$top.v
puts "netlist written to $out_dir/$top.v"
