# driftwood_demod_144: the specification's limits for the block's 144 MHz grade (60 channels per 20 ms).
# The same ports, outline, macros and port budgets as the 115 MHz grade; the core clock, the frame
# interval that the scheduler gives each of 60 channels, and the power at that clock change.
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                      # planned size: about 31,000 cells as placed

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

# Clocks, by mode. The first entry that matches a clock binds.
[[timing.clock]]
name = ["clk"]                     # core clock, 144 MHz
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["reg_clk"]                 # register-port clock, 50 MHz, asynchronous to clk
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]                       # scan shift, 25 MHz on every clock
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets, by interface and mode. The first entry that matches a port binds.
[[timing.port]]
name = ["west_*"]                  # input stream from the adjacent finger front end
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["east_*"]                  # output stream to the frame processor, across a channel
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_*"]                   # register port, timed against reg_clk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]                       # clocks, resets, scan and test ports in functional mode
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]                       # every port during scan shift, from the tester
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Frame latency and sustained throughput at the configured lane count
[[goal]]
figure = "bench_frame_latency_cycles"     # first input beat to last output beat, worst frame
max = 40000

[[goal]]
figure = "bench_frame_interval_cycles"    # 60 channels per 20 ms at 144 MHz: 2,880,000 / 60
max = 48000

# Outline at RTL freeze: 1.6:1, 50% starting utilization (die 2,685.425 x 1,685.890 um)
[[goal]]
figure = "die_area_um2"
max = 4528000

# Workload power at the typical corner, at this grade's clock: the energy per cycle of the 115 MHz
# grade's 37.0 mW (37.0 x 144 / 115)
[[goal]]
figure = "power_mw"
max = 46.3
