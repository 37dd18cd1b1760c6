rtl/sram_512x64.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/sram_2p_256x16.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/turbo_interleaver.sv
rtl/input_unit.sv
rtl/chip_bank.sv
rtl/finger_unit.sv
rtl/channel_estimator.sv
rtl/combiner.sv
rtl/hadamard_transform.sv
rtl/demapper.sv
rtl/siso_decoder.sv
rtl/symbol_encoder.sv
rtl/frame_sequencer.sv
rtl/register_port.sv
rtl/output_unit.sv
rtl/driftwood_demod.sv
