# driftwood_demod functional mode: everything but the core clock, which each grade's file sets

# Register-port clock
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

# Hold test_mode low, so that the reset synchronizers drive the flops and the SRAMs can be enabled.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low, so that every flop loads its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Margins, environment and crossings
source [file join [file dirname [info script]] driftwood_demod.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# West stream
set west_inputs [get_ports {west_valid west_data[*] west_kind[*] west_first}]
set_input_delay {*}$core_edge -max 3.5 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 3.5 [get_ports west_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports west_ready]

# East stream
set east_outputs [get_ports {east_valid east_data[*] east_last}]
set_input_delay {*}$core_edge -max 4.3 [get_ports east_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports east_ready]
set_output_delay {*}$core_edge -max 4.3 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

# Test ports
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3.5 $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max 3.5 $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs

# Register port
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_edge -max 9.0 $port_inputs
set_input_delay {*}$port_edge -min 0.0 $port_inputs
set_output_delay {*}$port_edge -max 9.0 $port_outputs
set_output_delay {*}$port_edge -min 0.0 $port_outputs

# Register-port scan chain
set_input_delay {*}$port_edge -max 3.5 [get_ports {scan_in[7]}]
set_input_delay {*}$port_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$port_edge -max 3.5 [get_ports {scan_out[7]}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {scan_out[7]}]
