# driftwood_demod margins, environment and crossings

# Clock margins
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Kit fan-out and transition limits, clocks included
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]

# Port drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port loads, the east stream across a channel
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {east_valid east_data[*] east_last}]

# Every crossing below is bounded by one core period, so that it settles well inside the two or
# three destination cycles that its synchronizer takes. Each line stands alone, because layout
# restores exceptions on registers line by line after it swaps the flops.

# Asynchronous resets
# rst_n and reg_rst_n assert at any time and are released through reset synchronizers, so they
# have no input delay and their assertion is bounded like a crossing.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Removal is checked behind the reset synchronizers, not at the raw reset pins.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port into the core
# The request toggle enters a three-stage synchronizer and is bounded like the levels beside it.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_register_port.request_toggle*] -to [get_pins u_sequencer.u_request_sync.first_stage*/D]
# The synchronizer resolves the toggle, so its first stage has no hold check.
set_false_path -hold -from [get_cells u_register_port.request_toggle*] -to [get_pins u_sequencer.u_request_sync.first_stage*/D]

# The port's reset level enters a two-stage synchronizer, one stage ahead of the request toggle.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_port_reset_sync.second_stage*] -to [get_pins u_sequencer.u_port_level_sync.first_stage*/D]
# The synchronizer resolves the level, so its first stage has no hold check.
set_false_path -hold -from [get_cells u_port_reset_sync.second_stage*] -to [get_pins u_sequencer.u_port_level_sync.first_stage*/D]

# The held access is stable from before the request toggle until the acknowledge returns, so the
# core reads it after at least three core cycles and only its settling time needs a bound.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_register_port.access_*] -to [get_clocks clk]
# The held access does not change while the core reads it, so hold has no meaning.
set_false_path -hold -from [get_cells u_register_port.access_*] -to [get_clocks clk]

# Core into the register port
# The core-ready flag enters a two-stage synchronizer.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_sequencer.core_ready*] -to [get_pins u_register_port.u_ready_sync.first_stage*/D]
# The synchronizer resolves the flag, so its first stage has no hold check.
set_false_path -hold -from [get_cells u_sequencer.core_ready*] -to [get_pins u_register_port.u_ready_sync.first_stage*/D]

# The acknowledge toggle enters a three-stage synchronizer.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_sequencer.acknowledge_toggle*] -to [get_pins u_register_port.u_acknowledge_sync.first_stage*/D]
# The synchronizer resolves the toggle, so its first stage has no hold check.
set_false_path -hold -from [get_cells u_sequencer.acknowledge_toggle*] -to [get_pins u_register_port.u_acknowledge_sync.first_stage*/D]

# The read data is held from before the acknowledge toggle until the next access, so the port
# reads it after at least three port cycles and only its settling time needs a bound.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_cells u_sequencer.access_read_data*] -to [get_clocks reg_clk]
# The read data does not change while the port reads it, so hold has no meaning.
set_false_path -hold -from [get_cells u_sequencer.access_read_data*] -to [get_clocks reg_clk]
