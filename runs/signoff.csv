name,figure,value
driftwood_demod,bench_frame_interval_cycles,29756
driftwood_demod,bench_frame_latency_cycles,30902
driftwood_demod,cell_area_um2,782449
driftwood_demod,core_area_um2,4.43236e+06
driftwood_demod,die_area_um2,4.52733e+06
driftwood_demod,excepted_endpoints,4600
driftwood_demod,exceptions,17
driftwood_demod,hold_slack_ns,0.080137
driftwood_demod,max_delays_ns,48.695
driftwood_demod,period_ns,8.695
driftwood_demod,power_mw,34.6981
driftwood_demod,setup_slack_ns,1.67951
driftwood_demod,synth_cells,31267
driftwood_demod,timed_endpoints,41472
driftwood_demod,wire_length_um,2.78575e+06
driftwood_demod_eco,bench_frame_interval_cycles,29756
driftwood_demod_eco,bench_frame_latency_cycles,30902
driftwood_demod_eco,cell_area_um2,782449
driftwood_demod_eco,core_area_um2,4.43236e+06
driftwood_demod_eco,die_area_um2,4.52733e+06
driftwood_demod_eco,excepted_endpoints,4600
driftwood_demod_eco,exceptions,17
driftwood_demod_eco,hold_slack_ns,0.07968
driftwood_demod_eco,max_delays_ns,48.695
driftwood_demod_eco,period_ns,8.695
driftwood_demod_eco,power_mw,34.8198
driftwood_demod_eco,setup_slack_ns,0.271317
driftwood_demod_eco,synth_cells,31112
driftwood_demod_eco,timed_endpoints,41508
driftwood_demod_eco,wire_length_um,2.88717e+06
