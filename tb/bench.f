tb/tb_port_checker.sv
tb/driftwood_demod_tb.sv
