# Extraction of the routed revision at the slow and fast corners

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract once with the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write each corner with its capacitance factor. The rules hold the nominal model only, so
# sign-off takes max RC at the slow corner and min RC at the fast one as the nominal
# capacitance times a factor, and the revision is timed on the same. Each factor applies to
# the extracted values, not to those of the corner before.
foreach pair $::env(EXTRACT_CORNERS) {
  lassign [split $pair :] corner factor
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join $::env(EXTRACT_DIR) $corner.spef]
  file delete $spef
  write_spef $spef
  if { ![file exists $spef] } {
    error "extract: $spef was not written"
  }
  puts "extract: $corner written with capacitance times $factor"
}
