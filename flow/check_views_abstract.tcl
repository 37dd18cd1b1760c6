# Abstract view against the routed block

# Print and count each fault
set faults 0
proc fault {message} {
  puts "abstract: $message"
  incr ::faults
}

# List the shapes of a pin as sorted layers and boxes
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# Read the abstract with the kit's technology LEF alone
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  puts "abstract: FAIL, [file tail $::env(VIEW_LEF)] holds no macro $::env(DESIGN_NAME)"
  exit 1
}

# Read the routed block beside it
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]

# Compare class and outline
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  fault "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight] differs from the die, [$die dx] x [$die dy]"
}
puts [format "abstract: %.3f um by %.3f um, class %s" \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [$master getType]]

# Collect the abstract's pins
set pins {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [shapes $boxes]]
}

# Compare every port with its pin: direction, use, layers and boxes
set layer_counts {}
set supply_pins {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  set expected [list [$bterm getIoType] [$bterm getSigType] [shapes $boxes]]
  if {![dict exists $pins $name]} {
    fault "port $name has no pin"
    continue
  }
  set found [dict get $pins $name]
  dict unset pins $name
  if {[lrange $found 0 1] ne [lrange $expected 0 1]} {
    fault "pin $name is [lrange $found 0 1], the port [lrange $expected 0 1]"
  }
  if {[lindex $found 2] ne [lindex $expected 2]} {
    fault "pin $name has other shapes than its port"
  }
  if {$found eq $expected} {
    incr matched
  }
  set layers [lsort -unique [lmap shape [lindex $found 2] {lindex $shape 0}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layers ne "TopMetal2"} {
      fault "supply pin $name is on $layers, not on TopMetal2 alone"
    }
    lappend supply_pins "$name with [llength [lindex $found 2]] straps"
  } else {
    dict incr layer_counts $layers
  }
}
foreach name [dict keys $pins] {
  fault "pin $name is no port of the routed block"
}
if {[llength $supply_pins] == 0} {
  fault "no supply pin"
}
set ports [llength [$block getBTerms]]
set signal_pins [tcl::mathop::+ {*}[dict values $layer_counts]]
puts "abstract: $matched of the $ports ports of the routed block have their pin as routed"
puts "abstract: $signal_pins signal pins, [join [lmap {layers count} $layer_counts {string cat "$count on $layers"}] {, }]"
puts "abstract: supply pins on TopMetal2, [join $supply_pins {, }]"

# Expect obstructions on every routing layer below TopMetal2 and none on it
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
set expected_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
    lappend expected_layers [$layer getName]
  }
}
if {$obstructed ne [lsort $expected_layers]} {
  fault "obstructions on $obstructed, expected on [lsort $expected_layers]"
}
puts "abstract: obstructions on [join $obstructed {, }]"

# Hold every TopMetal2 shape of the block inside a supply pin of its own net,
# because the abstract leaves that layer free but for the pins
proc inside {x y boxes} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set top_shapes 0
foreach net [$block getNets] {
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pin_boxes {*}[$bpin getBoxes]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getTopLayer] ne $top_layer} {
          continue
        }
        set corners [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      } elseif {[$sbox getTechLayer] eq $top_layer} {
        set corners [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } else {
        continue
      }
      incr top_shapes
      foreach {x y} $corners {
        if {![inside $x $y $pin_boxes]} {
          fault "TopMetal2 shape of [$net getName] at ($x $y) lies outside its supply pins"
          break
        }
      }
    }
  }
}
puts "abstract: $top_shapes TopMetal2 straps and vias, all inside the supply pins"

if {$faults > 0} {
  puts "abstract: FAIL, $faults faults"
  exit 1
}
puts "abstract: PASS"
