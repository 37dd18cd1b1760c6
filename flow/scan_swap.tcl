# Scan flop swap

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each flop by a new instance of its twin, because the twin has two
# more pins and odb refuses to swap masters of unequal pin counts. The timer
# drops every exception that names a deleted flop, so they are restored below.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twins $master_name] } {
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops"

# Restore the exceptions on registers from the stage's constraints
set sdc_file [open $::env(RESULTS_DIR)/1_synth.sdc]
set sdc_text [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file
set restored 0
foreach command [split $sdc_text \n] {
  if { [regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*get_cells} $command] } {
    eval $command
    incr restored
  }
}
puts "Scan swap: $restored exceptions on registers restored"

# Stop on any flop or latch that has no twin
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match sg13g2_df* $master_name] || [string match sg13g2_dlh* $master_name] \
         || [string match sg13g2_dll* $master_name] } {
    lappend leftover "[$inst getName] ($master_name)"
  }
}
if { [llength $leftover] > 0 } {
  utl::error FLW 901 "Scan swap: [llength $leftover] registers have no scan twin, such as [lindex $leftover 0]"
}
