name,figure,value
driftwood_demod,bench_frame_interval_cycles,29756
driftwood_demod,bench_frame_latency_cycles,30902
driftwood_demod,cell_area_um2,758619
driftwood_demod,core_area_um2,4.43236e+06
driftwood_demod,die_area_um2,4.52733e+06
driftwood_demod,excepted_endpoints,4502
driftwood_demod,exceptions,17
driftwood_demod,hold_slack_ns,0.08178
driftwood_demod,max_delays_ns,48.695
driftwood_demod,period_ns,8.695
driftwood_demod,power_mw,45.7599
driftwood_demod,setup_slack_ns,1.95441
driftwood_demod,synth_cells,31154
driftwood_demod,timed_endpoints,41282
driftwood_demod,wire_length_um,2.76182e+06
