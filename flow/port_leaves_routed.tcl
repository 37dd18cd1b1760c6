# Port register clock leaves on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_HOOKS)/eco_route.tcl
set block [ord::get_db_block]

# Split a SPEF file into its header and one section for each net, keyed by the
# net's name without escapes
proc spef_sections { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  if { $first < 0 } {
    utl::error FLW 995 "$path holds no net"
  }
  set header [string range $text 0 $first]
  set names [dict create]
  set map_start [string first "*NAME_MAP" $header]
  if { $map_start >= 0 } {
    foreach line [split [string range $header $map_start end] \n] {
      if { [regexp {^(\*[0-9]+) (\S+)$} $line -> index name] } {
        dict set names $index [string map {\\ {}} $name]
      }
    }
  }
  set sections [dict create]
  set start [expr {$first + 1}]
  while { $start > 0 } {
    set next [string first "\n*D_NET " $text $start]
    set stop [expr {$next < 0 ? [string length $text] - 1 : $next}]
    set section [string range $text $start $stop]
    set key [lindex [split $section " "] 1]
    if { [dict exists $names $key] } {
      set key [dict get $names $key]
    }
    dict set sections $key $section
    set start [expr {$next < 0 ? -1 : $next + 1}]
  }
  return [list $header $sections]
}

# Read the extraction of each corner
set ::extraction [dict create]
foreach pair $::env(PORT_CLOCK_SPEFS) {
  set split [string first : $pair]
  set corner [string range $pair 0 [expr {$split - 1}]]
  set path [string range $pair [expr {$split + 1}] end]
  if { ![file exists $path] } {
    utl::error FLW 996 "$path is missing, so the routed block cannot be timed"
  }
  dict set ::extraction $corner [spef_sections $path]
}

# Key each clock net by its pins, so that a changed key shows a net whose
# extraction no longer fits. A stronger cell of the same kind keeps the
# extraction of its nets, because the extraction holds no pin capacitance and
# the cell moves a few microns at most when it is legalized.
proc clock_net_keys { } {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set keys [$net getName] [lsort $pins]
  }
  return $keys
}
set ::routed_keys [clock_net_keys]
set ::written NONE

# Time the untouched nets on the extraction and estimate the touched ones from
# placement, as the port leaf script changes them
proc port_leaf_parasitics { } {
  estimate_parasitics -placement
  set touched [dict create]
  dict for {name key} [clock_net_keys] {
    if { ![dict exists $::routed_keys $name] || [dict get $::routed_keys $name] ne $key } {
      dict set touched [string map {\\ {}} $name] 1
    }
  }
  set names [lsort [dict keys $touched]]
  dict for {corner split} $::extraction {
    set path $::env(RESULTS_DIR)/5_2_port_leaves_$corner.spef
    if { $names ne $::written } {
      lassign $split header sections
      set channel [open $path w]
      puts -nonewline $channel $header
      dict for {name section} $sections {
        if { ![dict exists $touched $name] } {
          puts -nonewline $channel $section
        }
      }
      close $channel
    }
    read_spef -corner $corner $path
  }
  set ::written $names

  # Drop every delay, so that the timer reads the replaced parasitics afresh
  sta::delays_invalid
}

# Legalize the changed and new cells alone, so that every routed cell keeps
# its place and its wires
set ::routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::routed_masters [$inst getName] [[$inst getMaster] getName]
}
proc port_leaf_legalize { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $::routed_masters $name] && [dict get $::routed_masters $name] eq [[$inst getMaster] getName]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Mend the late leaves on this timing, with the slack guard on. A register
# left late is not an error here, because the next round's extraction and
# check decide.
port_leaf_parasitics
puts [format "Routed port leaves: worst setup %.3f ns and hold %.3f ns on the extraction" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set ::env(PORT_CLOCK_SLACK_GUARD) 1
set ::env(PORT_CLOCK_STOP) 0
source [file join [file dirname [info script]] port_leaves.tcl]

# Route the touched clock nets only: those whose pins or cells changed
set base_count [dict size $::routed_masters]
set touched [dict create]
dict for {name key} [clock_net_keys] {
  if { ![dict exists $::routed_keys $name] || [dict get $::routed_keys $name] ne $key } {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $::routed_masters $name] && [dict get $::routed_masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set touched [dict size $touched]
if { $touched > 0 } {
  route_changed_nets $::env(REPORTS_DIR)/5_2_port_leaves_drc.rpt
  set drc_report [open $::env(REPORTS_DIR)/5_2_port_leaves_drc.rpt]
  set violations [regexp -all {violation type} [read $drc_report]]
  close $drc_report
  set antennas [check_antennas]
  puts "Routed port leaves: $touched clock nets routed again, $violations router and $antennas antenna violations"
  if { $violations > 0 || $antennas > 0 } {
    utl::error FLW 997 "The port leaves' clock nets keep $violations router and $antennas antenna violations after routing"
  }
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $::routed_masters $name] } {
      incr added
    } elseif { [dict get $::routed_masters $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
  set removed [expr {$base_count + $added - [llength [$block getInsts]]}]
  puts "Routed port leaves: $resized cells resized, $added added and $removed removed"
}
puts [format "Routed port leaves: worst setup %.3f ns and hold %.3f ns, touched nets estimated" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
