tb/tb_port_checker.sv
tb/clock_gate_monitor.sv
tb/driftwood_demod_tb.sv
