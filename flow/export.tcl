# Stage export

read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DIR)/driftwood_demod.def
write_verilog $::env(STAGE_DIR)/driftwood_demod.v
puts "export: DEF and Verilog written to $::env(STAGE_DIR)"
