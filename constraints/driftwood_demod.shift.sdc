# driftwood_demod scan shift mode

# Core clock at the tester rate
create_clock -name clk -period 40.0 [get_ports clk]

# Register-port clock at the tester rate
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Hold test_mode high, so that the reset pins reach the flops and every SRAM stays idle.
set_case_analysis 1 [get_ports test_mode]

# Margins, environment and crossings
source [file join [file dirname [info script]] driftwood_demod.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# Core ports, scan_en among them, at a quarter of the tester period
set core_inputs [get_ports {west_valid west_data[*] west_kind[*] west_first east_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {west_ready east_valid east_data[*] east_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Register port and its scan chain at a quarter of the tester period
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$port_edge -max 10.0 $port_inputs
set_input_delay {*}$port_edge -min 0.0 $port_inputs
set_output_delay {*}$port_edge -max 10.0 $port_outputs
set_output_delay {*}$port_edge -min 0.0 $port_outputs
