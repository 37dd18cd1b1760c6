rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/sram_2p_256x16.sv
rtl/turbo_interleaver.sv
rtl/siso_decoder.sv
tb/unit/siso_decoder_tb.sv
