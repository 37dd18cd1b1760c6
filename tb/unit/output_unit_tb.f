--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/output_unit.sv
tb/unit/output_unit_tb.sv
