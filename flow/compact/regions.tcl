# Compact unit regions

source [file join [file dirname [info script]] bands.tcl]

# Hold each finger unit with its chip banks' registers in the channel that its
# banks face, and the register port with its reset synchronizers in the
# north-west corner under the register pins, during the first global
# placement. The core reset synchronizer is left free, so that it settles
# among the registers that it releases. The regions are removed after it.
proc channel_box { name } {
  upvar channel channel core_llx west core_urx east halo halo
  lassign $channel($name) bottom top
  return [list $west [expr {$bottom + $halo}] $east [expr {$top - $halo}]]
}
set regions [list \
  finger_0 [channel_box A2] {g_finger?0?.*} {} \
  finger_1 [channel_box A1] {g_finger?1?.*} {} \
  finger_2 [channel_box B] {g_finger?2?.*} {} \
  port_corner [list $free_corner_x [expr {$bank_row_y(5) - $halo}] [expr {$free_corner_x + $bank_width}] $core_ury] \
    {u_register_port.* u_port_reset_sync.* u_core_reset_port_sync.*} {reg_*}]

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
