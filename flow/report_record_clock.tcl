# Clock arrivals of one corner

source [file join [file dirname [info script]] clock_util.tcl]
foreach input {RECORD_ODB RECORD_SPEF RECORD_SDC} {
  if {![file exists $::env($input)]} {
    utl::error FLW 953 "$::env($input) is missing, so the clock tree cannot be timed"
  }
}

# Load this corner alone with its parasitics, as sign-off times it
set corner $::env(RECORD_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RECORD_ODB)
read_spef $::env(RECORD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]
source [expr {[info exists ::env(RECORD_BANDS)] ? $::env(RECORD_BANDS) : [file join [file dirname [info script]] report_record_bands.tcl]}]

# Sort the clock pins by clock and branch: the SRAM branch, and the register
# leaves by clock gate and band
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    # Skip the spare flops, whose clock pins are tied
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict lappend groups [list $clock "SRAM branch"] $pin
    continue
  }
  dict lappend groups [list $clock "all registers"] $pin
  set gate free
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getBTerms] eq ""} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      regsub -all {\[[0-9]+\]} [string map {.u_cell {} \\ {}} [$driver getName]] {[*]} gate
      break
    }
    set net [[$driver findITerm [expr {[$driver findITerm A] eq "NULL" ? "CLK" : "A"}]] getNet]
  }
  lassign [$iterm getAvgXY] found x y
  set band [band_of [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict lappend groups [list $clock "$gate, $band"] $pin
}

# Write the arrival of each group, midway between early and late
set table [open $::env(RECORD_TABLE) w]
dict for {group pins} $groups {
  set arrivals [clock_arrivals $pins $corner]
  if {[llength $arrivals] != [llength $pins]} {
    utl::error FLW 954 "[expr {[llength $pins] - [llength $arrivals]}] clock pins of [join $group {, }] have no arrival"
  }
  set earliest [lsearch -exact -real $arrivals [tcl::mathfunc::min {*}$arrivals]]
  set latest [lsearch -exact -real $arrivals [tcl::mathfunc::max {*}$arrivals]]
  puts $table [join [list arrival $corner {*}$group [llength $arrivals] [lindex $arrivals $earliest] \
    [mean $arrivals] [lindex $arrivals $latest] [get_full_name [lindex $pins $earliest]] \
    [get_full_name [lindex $pins $latest]]] \t]
}
close $table
puts "record: clock arrivals of [dict size $groups] groups at the $corner corner written to $::env(RECORD_TABLE)"
