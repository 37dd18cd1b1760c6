--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/register_port.sv
rtl/frame_sequencer.sv
tb/unit/register_port_tb.sv
