# Mode constraints view

# Load the flow's corners and the extracted parasitics, because the port
# budgets take their reference register from the clock arrivals
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints behind the built tree and write them out resolved
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc $::env(VIEW_SDC)
puts "views: constraints of [file tail $::env(VIEW_MODE_SDC)] written to $::env(VIEW_SDC)"
