# driftwood_demod_compact: the specification's limits for the compact derivative, the block at its
# 144 MHz grade in the smaller slot of the 60-channel card's next chip. The same function, ports,
# macros, clocks, port budgets, layers, latency, interval and power as the 144 MHz grade; the outline
# is a 1.6:1 rectangle, long side west to east, of at most 3,800,000 um2 (about 60% starting utilization).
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

# Outline of the compact slot: 1.6:1, long side west to east, about 60% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3800000

# Workload power at the typical corner, at this grade's clock: the energy per cycle of the 115 MHz
# grade's 37.0 mW (37.0 x 144 / 115)
[[goal]]
figure = "power_mw"
max = 46.3
