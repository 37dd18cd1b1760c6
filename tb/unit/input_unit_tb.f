--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/input_unit.sv
tb/unit/input_unit_tb.sv
