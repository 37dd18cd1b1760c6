# driftwood_demod functional mode, 144 MHz grade

# Core clock
create_clock -name clk -period 6.944 [get_ports clk]

# Register-port clock, port budgets, margins and crossings, as at every grade
source [file join [file dirname [info script]] driftwood_demod.func_ports.sdc]
