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
save_image -width 1200 {*}$options $::env(PICTURE)
puts "picture: $::env(PICTURE)"
