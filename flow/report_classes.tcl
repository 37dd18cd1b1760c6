# Failing paths by unit and class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_ODB) $::env(CLASS_SDC)
if { [info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne "" } {
  read_spef $::env(CLASS_SPEF)
} else {
  estimate_parasitics -placement
}

# Time the functional mode, as at sign-off
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin location in um, or the instance's for a pin that the database cannot place
proc pin_xy {pin} {
  set name [get_full_name $pin]
  set iterm [$::block findITerm $name]
  if { $iterm ne "NULL" } {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set bterm [$::block findBTerm $name]
  if { $bterm ne "NULL" } {
    set box [$bterm getBBox]
    return [list [expr {double([$box xCenter]) / $::dbu}] [expr {double([$box yCenter]) / $::dbu}]]
  }
  return {}
}

proc pin_cell {pin} {
  if { [get_property $pin is_port] } {
    return ""
  }
  return [get_property [get_property $pin instance] ref_name]
}

proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if { [regexp {^((?:g_\w+\[\d+\]\.)*u_\w+)\.} $name -> unit] } {
    return $unit
  }
  return top
}

# Nets of a change, whose paths come first
set change_nets {}
if { [info exists ::env(CLASS_NETS)] && $::env(CLASS_NETS) ne "" } {
  set listing [open $::env(CLASS_NETS)]
  foreach name [split [string trim [read $listing]] \n] {
    dict set change_nets $name 1
  }
  close $listing
}

# Walk each failing endpoint's worst path
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit -sort_by_slack]
set out [open $::env(CLASS_TABLE) w]
puts $out "endpoint\tunit\tclass\tslack_ns\tstartpoint\tcells\tdata_ns\twire_ns\tlongest_hop_um"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set points [get_property $path points]

  # Cell and wire delay along the path, and the longest hop from a driver to its load
  set cells 0
  set through_change 0
  set wire 0.0
  set hop 0.0
  set previous ""
  set previous_time 0.0
  set first_time ""
  set last_time 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set net ""
    if { ![get_property $pin is_port] } {
      set net [get_property $pin net]
    }
    if { $net ne "" && [dict exists $change_nets [get_full_name $net]] } {
      set through_change 1
    }
    if { $first_time eq "" } {
      set first_time $time
    }
    set last_time $time
    if { $previous ne "" } {
      set from_port [get_property $previous is_port]
      set same_cell [expr {!$from_port && ![get_property $pin is_port] \
        && [get_full_name [get_property $previous instance]] eq [get_full_name [get_property $pin instance]]}]
      if { $same_cell } {
        incr cells
      } else {
        set wire [expr {$wire + $time - $previous_time}]
        set a [pin_xy $previous]
        set b [pin_xy $pin]
        if { $a ne "" && $b ne "" } {
          set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
          set hop [expr {max($hop, $length)}]
        }
      }
    }
    set previous $pin
    set previous_time $time
  }
  set data [expr {$last_time - $first_time}]

  # Class, the first that fits
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_cell [pin_cell $start]
  set end_cell [pin_cell $end]
  set start_master $start_cell
  set end_master $end_cell
  if { $through_change } {
    set class eco_change
  } elseif { [string match "sg13g2_*lgcp*" $end_master] } {
    set class clock_gate_enable
  } elseif { (![get_property $end is_port] && [get_name [get_property $end liberty_port]] eq "RESET_B") || [string match "*reset_sync*" $start_name] } {
    set class reset_release
  } elseif { [string match "RM_IHPSG13_*" $start_master] || [string match "RM_IHPSG13_*" $end_master] } {
    set class macro_access
  } elseif { [get_property $start is_port] || [get_property $end is_port] } {
    set class port_budget
  } elseif { $data > 0 && ($wire / $data > 0.3 || $hop > 250.0) } {
    set class wire_length
  } else {
    set class logic_depth
  }
  puts $out [format "%s\t%s\t%s\t%.3f\t%s\t%d\t%.3f\t%.3f\t%.0f" $end_name [unit_of $end_name] $class $slack \
    $start_name $cells $data $wire $hop]
}
close $out
puts [format "classes: %d endpoints at or below %.3f ns written to %s" [llength $paths] $limit $::env(CLASS_TABLE)]
