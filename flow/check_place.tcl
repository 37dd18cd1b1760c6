# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set faults 0

# Read the constraints again and count names that match nothing
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_log [sta::redirect_string_end]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches no} $line]} {
    puts "check_place: constraint matches nothing: $line"
    incr faults
  }
}

# Find unconstrained endpoints, with scan_en held as in the functional mode
set_case_analysis 0 [get_ports scan_en]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
unset_case_analysis [get_ports scan_en]
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    puts "check_place: $line"
  }
}
if {[regexp {unconstrained endpoint} $setup_log]} {
  incr faults
}

# Hold every macro inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_place: macro [$inst getName] lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "check_place: macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
  if {![$inst isFixed]} {
    puts "check_place: macro [$inst getName] is not fixed"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "check_place: macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}

# Find supply pins on no net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check_place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 0} {
  puts "check_place: $open_supplies supply pins are on no net"
  incr faults
}

# Check the legality of every cell
if {[catch {check_placement -verbose} message]} {
  puts "check_place: illegal placement: $message"
  incr faults
}

if {$faults > 0} {
  puts "check_place: FAIL, $faults faults"
  exit 1
}
puts "check_place: PASS"
