# Placement picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins and keep-outs without the power grid
set options {}
foreach {control value} {Nets/Power false Nets/Ground false} {
  lappend options -display_option [list $control $value]
}

# For the picture of the spare groups, leave only the macros and the spares,
# without wires. The cells are taken out of this session's copy alone.
if { [info exists ::env(PICTURE_SPARES)] } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  lappend options -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]
}
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE)"
