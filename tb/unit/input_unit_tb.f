--timescale 1ns/1ps
rtl/input_unit.sv
tb/unit/input_unit_tb.sv
