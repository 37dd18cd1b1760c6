--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/input_unit.sv
rtl/output_unit.sv
rtl/frame_sequencer.sv
tb/unit/sequencer_stub_pass.sv
tb/unit/sequencer_stub_encoder.sv
tb/unit/sequencer_tb.sv
