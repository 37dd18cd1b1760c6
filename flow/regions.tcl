# Unit regions

source [file join [file dirname [info script]] bands.tcl]

# Hold fingers 0 and 1 with their chip banks' registers in channel A, and the
# input unit and the register port in the west corridor, during global
# placement. The placer starts every free cell in the middle of the core,
# which lies in rows F1 and F2, and would otherwise split these units across
# the bank rows. The regions are removed after the first global placement.
set side_halo $::env(MACRO_SIDE_HALO)
set corridor_east [expr {$bank_x(0) - $side_halo}]
set regions [list \
  channel_a [list $corridor_east $channel_a_bottom $core_urx $row_f0_y] {g_finger?[01]?.*} {} \
  corridor [list $core_llx [expr {$row_m_y + $row_m_height}] $corridor_east $core_ury] \
    {u_input.* u_register_port.* u_*reset*sync.*} {west_* reg_*}]

# Label the registers, the macros and the ports by region
set labels [dict create]
set port_labels [dict create]
set bit 1
foreach {name box cell_patterns port_patterns} $regions {
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $cell_patterns {
      if { [string match $pattern $plain] } {
        dict set labels $inst $bit
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if { [string match $pattern [$bterm getName]] } {
        dict set port_labels [$bterm getName] $bit
      }
    }
  }
  set bit [expr {$bit * 2}]
}
set other $bit

proc is_endpoint { inst } {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] \
    || [string match sg13g2_*lgcp* [$master getName]]}]
}

# Give each cell of logic the regions of the registers, macros and ports that
# it drives, through any depth of logic
proc fanout_mask { inst } {
  upvar #0 region_labels labels region_port_labels port_labels region_masks masks
  upvar #0 region_other other
  if { [dict exists $masks $inst] } {
    return [dict get $masks $inst]
  }
  dict set masks $inst 0
  set mask 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      if { [is_endpoint $load_inst] } {
        set mask [expr {$mask | ([dict exists $labels $load_inst] ? [dict get $labels $load_inst] : $other)}]
      } else {
        set mask [expr {$mask | [fanout_mask $load_inst]}]
      }
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      set mask [expr {$mask | ([dict exists $port_labels $name] ? [dict get $port_labels $name] : $other)}]
    }
  }
  dict set masks $inst $mask
  return $mask
}

set ::region_labels $labels
set ::region_port_labels $port_labels
set ::region_other $other
set ::region_masks [dict create]

# Put each register and each cell of logic that serves one region only into that region
set bit 1
foreach {name box cell_patterns port_patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set registers 0
  set logic 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_endpoint $inst] } {
      if { [dict exists $labels $inst] && [dict get $labels $inst] == $bit } {
        $group addInst $inst
        incr registers
      }
    } elseif { [fanout_mask $inst] == $bit } {
      $group addInst $inst
      incr logic
    }
  }
  puts [format "Regions: %s holds %d registers and %d cells of logic in (%.1f %.1f) (%.1f %.1f)" \
    $name $registers $logic {*}$box]
  set bit [expr {$bit * 2}]
}
