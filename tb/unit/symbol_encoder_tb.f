rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_2p_256x16.sv
rtl/symbol_encoder.sv
tb/unit/symbol_encoder_tb.sv
