# driftwood_demod functional mode, 144 MHz grade, for the extrinsic scale revision's synthesis

source [file join [file dirname [info script]] driftwood_demod_144.func.sdc]

# Scaled extrinsic
# Synthesis builds this path for 4 ns, because the area-built path took 7.7 ns on the spare
# cells of the metal-only revision (run eco_09) and missed the clock by 1.3 ns with its cells at
# their own places in the all-layer revision (run eco_11). This file serves synthesis alone,
# and sign-off times the path at the clock period.
set_max_delay 4.0 -from [get_cells {u_decoder.extrinsic_difference* u_decoder.extrinsic_scale*}] \
  -to [get_pins u_decoder.extrinsic_value*/D]
