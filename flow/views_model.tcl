# Timing model of one corner

# Load this corner alone. With the slow corner in the session as well, the
# fast model takes the slow corner's minimum clock period.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the model under the library name of its file
set library [file rootname [file tail $::env(VIEW_LIB)]]
write_timing_model -corner $corner -library_name $library $::env(VIEW_LIB)
puts "views: $library written to $::env(VIEW_LIB)"
