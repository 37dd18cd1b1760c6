name,figure,value
driftwood_demod,bench_frame_interval_cycles,29756
driftwood_demod,bench_frame_latency_cycles,30902
driftwood_demod,cell_area_um2,759257
driftwood_demod,core_area_um2,4.43236e+06
driftwood_demod,die_area_um2,4.52733e+06
driftwood_demod,excepted_endpoints,4504
driftwood_demod,exceptions,17
driftwood_demod,hold_slack_ns,0.078083
driftwood_demod,max_delays_ns,48.695
driftwood_demod,period_ns,8.695
driftwood_demod,power_mw,46.3036
driftwood_demod,setup_slack_ns,1.47029
driftwood_demod,synth_cells,31277
driftwood_demod,timed_endpoints,41289
driftwood_demod,wire_length_um,2.83152e+06
driftwood_demod_eco,bench_frame_interval_cycles,29756
driftwood_demod_eco,bench_frame_latency_cycles,30902
driftwood_demod_eco,cell_area_um2,760807
driftwood_demod_eco,core_area_um2,4.43236e+06
driftwood_demod_eco,die_area_um2,4.52733e+06
driftwood_demod_eco,excepted_endpoints,4504
driftwood_demod_eco,exceptions,17
driftwood_demod_eco,hold_slack_ns,0.079111
driftwood_demod_eco,max_delays_ns,48.695
driftwood_demod_eco,period_ns,8.695
driftwood_demod_eco,power_mw,46.3954
driftwood_demod_eco,setup_slack_ns,1.48142
driftwood_demod_eco,synth_cells,31041
driftwood_demod_eco,timed_endpoints,41325
driftwood_demod_eco,wire_length_um,2.9206e+06
