--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/chip_bank.sv
rtl/finger_unit.sv
rtl/channel_estimator.sv
tb/unit/front_pass_tb.sv
