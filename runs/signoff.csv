name,figure,value
driftwood_demod,bench_frame_interval_cycles,29756
driftwood_demod,bench_frame_latency_cycles,30902
driftwood_demod,cell_area_um2,815794
driftwood_demod,core_area_um2,4.43236e+06
driftwood_demod,die_area_um2,4.52733e+06
driftwood_demod,excepted_endpoints,4600
driftwood_demod,exceptions,17
driftwood_demod,hold_slack_ns,0.082061
driftwood_demod,max_delays_ns,48.695
driftwood_demod,period_ns,8.695
driftwood_demod,power_mw,35.0693
driftwood_demod,setup_slack_ns,2.27233
driftwood_demod,synth_cells,31171
driftwood_demod,timed_endpoints,41472
driftwood_demod,wire_length_um,2.85808e+06
driftwood_demod_144,bench_frame_interval_cycles,29756
driftwood_demod_144,bench_frame_latency_cycles,30902
driftwood_demod_144,cell_area_um2,815794
driftwood_demod_144,core_area_um2,4.43236e+06
driftwood_demod_144,die_area_um2,4.52733e+06
driftwood_demod_144,excepted_endpoints,4600
driftwood_demod_144,exceptions,17
driftwood_demod_144,hold_slack_ns,0.082061
driftwood_demod_144,max_delays_ns,46.944
driftwood_demod_144,period_ns,6.944
driftwood_demod_144,power_mw,43.8124
driftwood_demod_144,setup_slack_ns,0.521332
driftwood_demod_144,synth_cells,31171
driftwood_demod_144,timed_endpoints,41472
driftwood_demod_144,wire_length_um,2.85808e+06
driftwood_demod_144_eco,bench_frame_interval_cycles,29756
driftwood_demod_144_eco,bench_frame_latency_cycles,30902
driftwood_demod_144_eco,cell_area_um2,815794
driftwood_demod_144_eco,core_area_um2,4.43236e+06
driftwood_demod_144_eco,die_area_um2,4.52733e+06
driftwood_demod_144_eco,excepted_endpoints,4600
driftwood_demod_144_eco,exceptions,17
driftwood_demod_144_eco,hold_slack_ns,0.076463
driftwood_demod_144_eco,max_delays_ns,46.944
driftwood_demod_144_eco,period_ns,6.944
driftwood_demod_144_eco,power_mw,43.9595
driftwood_demod_144_eco,setup_slack_ns,0.318106
driftwood_demod_144_eco,synth_cells,31202
driftwood_demod_144_eco,timed_endpoints,41508
driftwood_demod_144_eco,wire_length_um,2.94204e+06
driftwood_demod_144_scale,bench_frame_interval_cycles,29756
driftwood_demod_144_scale,bench_frame_latency_cycles,30902
driftwood_demod_144_scale,cell_area_um2,805427
driftwood_demod_144_scale,core_area_um2,4.43236e+06
driftwood_demod_144_scale,die_area_um2,4.52733e+06
driftwood_demod_144_scale,excepted_endpoints,4618
driftwood_demod_144_scale,exceptions,17
driftwood_demod_144_scale,hold_slack_ns,0.07226
driftwood_demod_144_scale,max_delays_ns,46.944
driftwood_demod_144_scale,period_ns,6.944
driftwood_demod_144_scale,power_mw,43.8654
driftwood_demod_144_scale,setup_slack_ns,-16.6573
driftwood_demod_144_scale,synth_cells,34447
driftwood_demod_144_scale,timed_endpoints,41537
driftwood_demod_144_scale,wire_length_um,3.15708e+06
driftwood_demod_144_scale_all_layer,bench_frame_interval_cycles,29756
driftwood_demod_144_scale_all_layer,bench_frame_latency_cycles,30902
driftwood_demod_144_scale_all_layer,cell_area_um2,817883
driftwood_demod_144_scale_all_layer,core_area_um2,4.43236e+06
driftwood_demod_144_scale_all_layer,die_area_um2,4.52733e+06
driftwood_demod_144_scale_all_layer,excepted_endpoints,4616
driftwood_demod_144_scale_all_layer,exceptions,17
driftwood_demod_144_scale_all_layer,hold_slack_ns,0.076749
driftwood_demod_144_scale_all_layer,max_delays_ns,46.944
driftwood_demod_144_scale_all_layer,period_ns,6.944
driftwood_demod_144_scale_all_layer,power_mw,43.9934
driftwood_demod_144_scale_all_layer,setup_slack_ns,0.294052
driftwood_demod_144_scale_all_layer,synth_cells,31340
driftwood_demod_144_scale_all_layer,timed_endpoints,41536
driftwood_demod_144_scale_all_layer,wire_length_um,2.96764e+06
driftwood_demod_compact,bench_frame_interval_cycles,29756
driftwood_demod_compact,bench_frame_latency_cycles,30902
driftwood_demod_compact,cell_area_um2,811193
driftwood_demod_compact,core_area_um2,3.69972e+06
driftwood_demod_compact,die_area_um2,3.78658e+06
driftwood_demod_compact,excepted_endpoints,4600
driftwood_demod_compact,exceptions,17
driftwood_demod_compact,hold_slack_ns,0.057949
driftwood_demod_compact,max_delays_ns,46.944
driftwood_demod_compact,period_ns,6.944
driftwood_demod_compact,power_mw,44.1077
driftwood_demod_compact,setup_slack_ns,0.54347
driftwood_demod_compact,synth_cells,31171
driftwood_demod_compact,timed_endpoints,41472
driftwood_demod_compact,wire_length_um,2.96232e+06
driftwood_demod_compact_eco,bench_frame_interval_cycles,29756
driftwood_demod_compact_eco,bench_frame_latency_cycles,30902
driftwood_demod_compact_eco,cell_area_um2,811193
driftwood_demod_compact_eco,core_area_um2,3.69972e+06
driftwood_demod_compact_eco,die_area_um2,3.78658e+06
driftwood_demod_compact_eco,excepted_endpoints,4602
driftwood_demod_compact_eco,exceptions,17
driftwood_demod_compact_eco,hold_slack_ns,0.056182
driftwood_demod_compact_eco,max_delays_ns,46.944
driftwood_demod_compact_eco,period_ns,6.944
driftwood_demod_compact_eco,power_mw,44.2869
driftwood_demod_compact_eco,setup_slack_ns,0.542461
driftwood_demod_compact_eco,synth_cells,31202
driftwood_demod_compact_eco,timed_endpoints,41509
driftwood_demod_compact_eco,wire_length_um,3.03073e+06
driftwood_demod_compact_scale,bench_frame_interval_cycles,29756
driftwood_demod_compact_scale,bench_frame_latency_cycles,30902
driftwood_demod_compact_scale,cell_area_um2,820762
driftwood_demod_compact_scale,core_area_um2,3.69972e+06
driftwood_demod_compact_scale,die_area_um2,3.78658e+06
driftwood_demod_compact_scale,excepted_endpoints,4616
driftwood_demod_compact_scale,exceptions,17
driftwood_demod_compact_scale,hold_slack_ns,0.075144
driftwood_demod_compact_scale,max_delays_ns,46.944
driftwood_demod_compact_scale,period_ns,6.944
driftwood_demod_compact_scale,power_mw,44.6124
driftwood_demod_compact_scale,setup_slack_ns,-3.08331
driftwood_demod_compact_scale,synth_cells,34447
driftwood_demod_compact_scale,timed_endpoints,41536
driftwood_demod_compact_scale,wire_length_um,3.01907e+06
driftwood_demod_compact_scale_all_layer,bench_frame_interval_cycles,29756
driftwood_demod_compact_scale_all_layer,bench_frame_latency_cycles,30902
driftwood_demod_compact_scale_all_layer,cell_area_um2,813063
driftwood_demod_compact_scale_all_layer,core_area_um2,3.69972e+06
driftwood_demod_compact_scale_all_layer,die_area_um2,3.78658e+06
driftwood_demod_compact_scale_all_layer,excepted_endpoints,4618
driftwood_demod_compact_scale_all_layer,exceptions,17
driftwood_demod_compact_scale_all_layer,hold_slack_ns,0.055308
driftwood_demod_compact_scale_all_layer,max_delays_ns,46.944
driftwood_demod_compact_scale_all_layer,period_ns,6.944
driftwood_demod_compact_scale_all_layer,power_mw,44.3177
driftwood_demod_compact_scale_all_layer,setup_slack_ns,0.542523
driftwood_demod_compact_scale_all_layer,synth_cells,31340
driftwood_demod_compact_scale_all_layer,timed_endpoints,41537
driftwood_demod_compact_scale_all_layer,wire_length_um,3.04845e+06
driftwood_demod_eco,bench_frame_interval_cycles,29756
driftwood_demod_eco,bench_frame_latency_cycles,30902
driftwood_demod_eco,cell_area_um2,815794
driftwood_demod_eco,core_area_um2,4.43236e+06
driftwood_demod_eco,die_area_um2,4.52733e+06
driftwood_demod_eco,excepted_endpoints,4600
driftwood_demod_eco,exceptions,17
driftwood_demod_eco,hold_slack_ns,0.076463
driftwood_demod_eco,max_delays_ns,48.695
driftwood_demod_eco,period_ns,8.695
driftwood_demod_eco,power_mw,35.1867
driftwood_demod_eco,setup_slack_ns,2.06911
driftwood_demod_eco,synth_cells,31202
driftwood_demod_eco,timed_endpoints,41508
driftwood_demod_eco,wire_length_um,2.94204e+06
driftwood_demod_scale,bench_frame_interval_cycles,29756
driftwood_demod_scale,bench_frame_latency_cycles,30902
driftwood_demod_scale,cell_area_um2,805427
driftwood_demod_scale,core_area_um2,4.43236e+06
driftwood_demod_scale,die_area_um2,4.52733e+06
driftwood_demod_scale,excepted_endpoints,4618
driftwood_demod_scale,exceptions,17
driftwood_demod_scale,hold_slack_ns,0.07226
driftwood_demod_scale,max_delays_ns,48.695
driftwood_demod_scale,period_ns,8.695
driftwood_demod_scale,power_mw,35.1122
driftwood_demod_scale,setup_slack_ns,-14.9063
driftwood_demod_scale,synth_cells,34447
driftwood_demod_scale,timed_endpoints,41537
driftwood_demod_scale,wire_length_um,3.15708e+06
driftwood_demod_scale_all_layer,bench_frame_interval_cycles,29756
driftwood_demod_scale_all_layer,bench_frame_latency_cycles,30902
driftwood_demod_scale_all_layer,cell_area_um2,817883
driftwood_demod_scale_all_layer,core_area_um2,4.43236e+06
driftwood_demod_scale_all_layer,die_area_um2,4.52733e+06
driftwood_demod_scale_all_layer,excepted_endpoints,4616
driftwood_demod_scale_all_layer,exceptions,17
driftwood_demod_scale_all_layer,hold_slack_ns,0.076749
driftwood_demod_scale_all_layer,max_delays_ns,48.695
driftwood_demod_scale_all_layer,period_ns,8.695
driftwood_demod_scale_all_layer,power_mw,35.2139
driftwood_demod_scale_all_layer,setup_slack_ns,2.04505
driftwood_demod_scale_all_layer,synth_cells,31340
driftwood_demod_scale_all_layer,timed_endpoints,41536
driftwood_demod_scale_all_layer,wire_length_um,2.96764e+06
