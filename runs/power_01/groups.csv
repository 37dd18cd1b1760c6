group,unit,clock,flops,clock_open_pct,largest_bit_change_pct,mean_bit_change_pct,flop_mw,clock_pin_mw,tree_mw
u_transform.g_stage[0].g_lane[1].line,u_transform,u_front_clock_gate,224,64.0,30.93,30.63,1.1341,0.6506,0.2448
u_transform.g_stage[0].g_lane[0].line,u_transform,u_front_clock_gate,224,64.0,30.78,30.47,1.1203,0.6506,0.2428
u_demapper.best,u_demapper,u_front_clock_gate,216,64.0,4.4,2.2,0.6283,0.6274,0.2437
u_transform.g_stage[1].g_lane[1].line,u_transform,u_front_clock_gate,120,64.0,30.96,30.71,0.608,0.3486,0.1328
u_transform.g_stage[1].g_lane[0].line,u_transform,u_front_clock_gate,120,64.0,30.99,30.65,0.6071,0.3486,0.1301
g_finger[0].g_bank[1].u_chip_bank.request_write_data,g_finger[0] chip banks,clk (free),64,100.0,7.91,7.8,0.34,0.2904,0.1897
g_finger[1].g_bank[2].u_chip_bank.request_write_data,g_finger[1] chip banks,clk (free),64,100.0,7.91,7.8,0.3392,0.2904,0.1719
g_finger[0].g_bank[2].u_chip_bank.request_write_data,g_finger[0] chip banks,clk (free),64,100.0,7.91,7.8,0.3416,0.2904,0.1608
g_finger[1].g_bank[1].u_chip_bank.request_write_data,g_finger[1] chip banks,clk (free),64,100.0,7.91,7.8,0.3438,0.2904,0.158
u_input.bank_write_data,u_input,clk (free),64,100.0,7.91,7.8,0.3621,0.2904,0.1374
g_finger[2].g_bank[2].u_chip_bank.u_sram.read_data,g_finger[2] chip banks,clk (free),64,100.0,9.74,9.33,0.3536,0.2904,0.1432
g_finger[0].g_bank[2].u_chip_bank.u_sram.read_data,g_finger[0] chip banks,clk (free),64,100.0,9.84,9.36,0.3389,0.2904,0.1512
g_finger[0].g_bank[0].u_chip_bank.request_write_data,g_finger[0] chip banks,clk (free),64,100.0,7.91,7.8,0.3398,0.2904,0.1503
g_finger[2].g_bank[1].u_chip_bank.request_write_data,g_finger[2] chip banks,clk (free),64,100.0,7.91,7.8,0.3442,0.2904,0.1456
g_finger[2].g_bank[2].u_chip_bank.request_write_data,g_finger[2] chip banks,clk (free),64,100.0,7.91,7.8,0.3397,0.2904,0.1479
g_finger[1].g_bank[0].u_chip_bank.u_sram.read_data,g_finger[1] chip banks,clk (free),64,100.0,9.85,9.28,0.3439,0.2904,0.1407
g_finger[1].g_bank[1].u_chip_bank.u_sram.read_data,g_finger[1] chip banks,clk (free),64,100.0,9.67,9.31,0.3313,0.2904,0.1502
g_finger[1].g_bank[0].u_chip_bank.request_write_data,g_finger[1] chip banks,clk (free),64,100.0,7.91,7.8,0.3363,0.2904,0.145
g_finger[2].g_bank[0].u_chip_bank.u_sram.read_data,g_finger[2] chip banks,clk (free),64,100.0,9.8,9.33,0.3505,0.2904,0.1306
u_input.estimate_load_write_data,u_input,clk (free),64,100.0,0.64,0.28,0.3209,0.2904,0.1598
g_finger[1].g_bank[2].u_chip_bank.u_sram.read_data,g_finger[1] chip banks,clk (free),64,100.0,9.82,9.34,0.327,0.2904,0.151
g_finger[0].g_bank[0].u_chip_bank.u_sram.read_data,g_finger[0] chip banks,clk (free),64,100.0,9.84,9.36,0.3398,0.2904,0.1377
g_finger[0].g_bank[1].u_chip_bank.u_sram.read_data,g_finger[0] chip banks,clk (free),64,100.0,9.82,9.35,0.3067,0.2904,0.1649
g_finger[2].g_bank[0].u_chip_bank.request_write_data,g_finger[2] chip banks,clk (free),64,100.0,7.91,7.8,0.3375,0.2904,0.1317
u_metrics.read_data,u_metrics,clk (free),64,100.0,4.11,3.2,0.3123,0.2904,0.1534
g_finger[2].g_bank[1].u_chip_bank.u_sram.read_data,g_finger[2] chip banks,clk (free),64,100.0,9.76,9.34,0.3184,0.2904,0.1458
u_input.beat_data,u_input,clk (free),64,100.0,7.93,7.8,0.3174,0.2904,0.1244
u_transform.g_stage[2].g_lane[1].line,u_transform,u_front_clock_gate,64,64.0,30.96,30.67,0.3234,0.1859,0.0729
u_transform.g_stage[2].g_lane[0].line,u_transform,u_front_clock_gate,64,64.0,31.05,30.82,0.3267,0.1859,0.0692
u_decoder.held_parity_2,u_decoder,u_decoder_clock_gate,223,18.4,4.47,4.43,0.2709,0.1864,0.0891
g_finger[1].u_finger.combiner_word,g_finger[1],u_front_clock_gate,64,64.0,15.63,15.23,0.2451,0.1859,0.084
g_finger[0].u_finger.combiner_word,g_finger[0],u_front_clock_gate,64,64.0,15.8,15.3,0.2451,0.1859,0.0813
g_finger[2].u_finger.combiner_word,g_finger[2],u_front_clock_gate,64,64.0,15.75,15.26,0.247,0.1859,0.0734
g_finger[1].u_finger.estimator_word,g_finger[1],u_front_clock_gate,64,64.0,13.03,12.69,0.2345,0.1859,0.0855
g_finger[0].u_finger.estimator_word,g_finger[0],u_front_clock_gate,64,64.0,13.17,12.75,0.2368,0.1859,0.0822
u_estimates.read_data,u_estimates,clk (free),48,100.0,2.78,2.21,0.1913,0.2178,0.1271
g_finger[2].u_finger.estimator_word,g_finger[2],u_front_clock_gate,64,64.0,13.12,12.72,0.2376,0.1859,0.0747
u_decoder.held_parity_1,u_decoder,u_decoder_clock_gate,223,18.4,2.2,2.16,0.216,0.1864,0.0922
u_estimator.estimate_write_data,u_estimator,u_front_clock_gate,64,64.0,2.12,1.22,0.2105,0.1859,0.0733
g_finger[1].u_finger.lane_products,g_finger[1],u_front_clock_gate,34,64.0,31.0,30.04,0.2347,0.0988,0.0443
u_decoder.branch_total,u_decoder,u_decoder_clock_gate,160,18.4,8.82,5.21,0.2073,0.1337,0.0635
u_demapper.pending_llr,u_demapper,u_front_clock_gate,56,64.0,7.98,4.77,0.1978,0.1627,0.0631
u_sequencer.access_read_data,u_sequencer,clk (free),32,100.0,0.0,0.0,0.1579,0.1452,0.0975
u_transform.g_stage[4].out_value,u_transform,u_front_clock_gate,36,64.0,30.99,29.04,0.1939,0.1046,0.0419
g_finger[0].u_finger.lane_products,g_finger[0],u_front_clock_gate,34,64.0,30.93,29.96,0.185,0.0988,0.048
g_finger[2].u_finger.lane_products,g_finger[2],u_front_clock_gate,34,64.0,30.63,29.9,0.1835,0.0988,0.0427
u_demapper.sample,u_demapper,u_front_clock_gate,36,64.0,30.99,29.04,0.185,0.1046,0.0408
u_llrs.read_data,u_llrs,clk (free),27,100.0,14.68,14.31,0.1368,0.1225,0.085
u_transform.g_stage[3].out_value,u_transform,u_front_clock_gate,34,64.0,30.95,30.57,0.1836,0.0988,0.0381
g_finger[0].u_finger.product_i,g_finger[0],u_front_clock_gate,32,64.0,30.88,28.73,0.1714,0.0929,0.0421
u_transform.g_stage[3].g_lane[0].line,u_transform,u_front_clock_gate,34,64.0,31.12,30.86,0.1752,0.0988,0.038
u_transform.g_stage[2].out_value,u_transform,u_front_clock_gate,32,64.0,30.93,30.7,0.1766,0.0929,0.0356
u_output.spare_data,u_output,clk (free),32,100.0,0.01,0.01,0.1342,0.1452,0.0769
u_transform.g_stage[3].g_lane[1].line,u_transform,u_front_clock_gate,34,64.0,30.93,30.73,0.1722,0.0988,0.0383
g_finger[1].u_finger.product_q,g_finger[1],u_front_clock_gate,32,64.0,30.79,28.63,0.1665,0.0929,0.043
g_finger[0].u_finger.product_q,g_finger[0],u_front_clock_gate,32,64.0,30.75,28.71,0.1628,0.0929,0.0439
u_output.east_data,u_output,clk (free),32,100.0,0.01,0.01,0.1342,0.1452,0.071
g_finger[2].u_finger.product_i,g_finger[2],u_front_clock_gate,32,64.0,30.52,28.56,0.1667,0.0929,0.0365
u_transform.g_stage[0].out_value,u_transform,u_front_clock_gate,28,64.0,31.05,30.62,0.1718,0.0813,0.0311
u_transform.g_stage[1].out_value,u_transform,u_front_clock_gate,30,64.0,30.95,30.68,0.1692,0.0871,0.0332
g_finger[1].u_finger.product_i,g_finger[1],u_front_clock_gate,32,64.0,30.68,28.66,0.158,0.0929,0.0413
u_demapper.magnitude,u_demapper,u_front_clock_gate,36,64.0,30.92,15.78,0.1577,0.1046,0.0403
g_finger[2].u_finger.product_q,g_finger[2],u_front_clock_gate,32,64.0,30.27,28.32,0.1585,0.0929,0.0363
u_demapper.g_lanes.lane_offer,u_demapper,u_front_clock_gate,36,64.0,30.92,15.78,0.15,0.1046,0.0399
u_estimator.estimate_previous,u_estimator,u_front_clock_gate,48,64.0,0.88,0.69,0.1205,0.1394,0.056
u_decoder.state_metric,u_decoder,u_decoder_clock_gate,96,18.4,9.69,7.11,0.136,0.0802,0.0404
u_estimator.estimate_middle,u_estimator,u_front_clock_gate,48,64.0,0.88,0.7,0.1201,0.1394,0.0563
u_transform.g_cross.g_level[1].value,u_transform,u_front_clock_gate,26,64.0,31.29,30.68,0.1432,0.0755,0.0291
u_combiner.combined,u_combiner,u_front_clock_gate,24,64.0,30.86,30.65,0.1366,0.0697,0.0269
u_extrinsics.a_read_data,u_extrinsics,clk (free),16,100.0,10.1,8.85,0.0774,0.0726,0.0627
u_decoder.channel_delay,u_decoder,u_decoder_clock_gate,72,18.4,9.05,8.7,0.1102,0.0602,0.0293
u_estimator.held_q,u_estimator,u_front_clock_gate,36,64.0,0.83,0.62,0.0945,0.1046,0.0444
u_estimator.held_i,u_estimator,u_front_clock_gate,36,64.0,0.88,0.5,0.0932,0.1046,0.044
u_sequencer.cycle_count,u_sequencer,clk (free),16,100.0,99.98,12.5,0.0762,0.0726,0.0445
u_decoder.backward_distance,u_decoder,u_decoder_clock_gate,64,18.4,8.46,6.82,0.0902,0.0535,0.0257
u_sequencer.error_count,u_sequencer,clk (free),16,100.0,0.0,0.0,0.0795,0.0726,0.034
u_transform.g_stage[4].g_lane[0].line,u_transform,u_front_clock_gate,18,64.0,31.03,27.41,0.0927,0.0523,0.0204
u_demapper.request_data,u_demapper,u_front_clock_gate,24,64.0,4.67,4.46,0.0823,0.0697,0.0285
u_transform.g_stage[4].g_lane[1].line,u_transform,u_front_clock_gate,18,64.0,30.82,27.26,0.0898,0.0523,0.0202
u_demapper.cycle_low,u_demapper,u_front_clock_gate,18,64.0,30.86,25.8,0.0882,0.0523,0.0203
g_finger[0].u_finger.operand_i,g_finger[0],u_front_clock_gate,16,64.0,30.97,30.62,0.0845,0.0465,0.0239
u_sequencer.frame_count,u_sequencer,clk (free),16,100.0,0.0,0.0,0.0767,0.0726,0.0316
g_finger[1].u_finger.operand_i,g_finger[1],u_front_clock_gate,16,64.0,31.2,30.54,0.0865,0.0465,0.0212
u_sequencer.loading_stamp,u_sequencer,clk (free),16,100.0,0.0,0.0,0.0665,0.0726,0.0407
u_demapper.cycle_high,u_demapper,u_front_clock_gate,18,64.0,31.1,26.04,0.0858,0.0523,0.02
u_register_port.reg_rdata,u_register_port,clk (free),32,43.5,0.0,0.0,0.0691,0.0631,0.0364
u_register_port.access_write_data,u_register_port,clk (free),32,43.5,0.0,0.0,0.0691,0.0631,0.0362
u_register_port.scratch,u_register_port,clk (free),32,43.5,0.0,0.0,0.0692,0.0631,0.036
u_sequencer.last_latency,u_sequencer,clk (free),16,100.0,0.0,0.0,0.0716,0.0726,0.0334
u_decoder.systematic_delay,u_decoder,u_decoder_clock_gate,54,18.4,8.68,8.23,0.0818,0.0451,0.0209
g_finger[0].u_finger.operand_q,g_finger[0],u_front_clock_gate,16,64.0,31.29,30.58,0.0825,0.0465,0.0201
g_finger[2].u_finger.operand_q,g_finger[2],u_front_clock_gate,16,64.0,30.9,30.54,0.0839,0.0465,0.0183
g_finger[2].u_finger.operand_i,g_finger[2],u_front_clock_gate,16,64.0,31.29,30.58,0.0843,0.0465,0.0178
u_sequencer.decoding_stamp,u_sequencer,clk (free),16,100.0,0.0,0.0,0.0676,0.0726,0.0345
u_decoder.metric_write_data,u_decoder,u_decoder_clock_gate,64,18.4,4.17,3.24,0.0755,0.0535,0.0257
g_finger[1].u_finger.operand_q,g_finger[1],u_front_clock_gate,16,64.0,31.29,30.53,0.0804,0.0465,0.0206
u_demapper.cycle_largest,u_demapper,u_front_clock_gate,18,64.0,30.84,16.53,0.0746,0.0523,0.0199
u_decoder.parity_delay,u_decoder,u_decoder_clock_gate,48,18.4,9.03,8.86,0.0749,0.0401,0.0186
u_estimator.weight_q,u_estimator,u_front_clock_gate,24,64.0,1.02,0.72,0.0609,0.0697,0.0279
u_estimator.weight_i,u_estimator,u_front_clock_gate,24,64.0,1.05,0.72,0.0608,0.0697,0.028
u_decoder.pair_best,u_decoder,u_decoder_clock_gate,48,18.4,9.49,6.86,0.0678,0.0401,0.0198
g_finger[2].g_bank[2].u_chip_bank.request_address,g_finger[2] chip banks,clk (free),9,100.0,20.39,12.68,0.0578,0.0408,0.0238
g_finger[0].g_bank[2].u_chip_bank.request_address,g_finger[0] chip banks,clk (free),9,100.0,20.39,12.68,0.0605,0.0408,0.0204
g_finger[1].u_finger.correlation_q,g_finger[1],u_front_clock_gate,15,64.0,13.01,7.9,0.0608,0.0436,0.0196
g_finger[0].g_bank[1].u_chip_bank.request_address,g_finger[0] chip banks,clk (free),9,100.0,20.39,12.68,0.0595,0.0408,0.0202
g_finger[1].g_bank[2].u_chip_bank.request_address,g_finger[1] chip banks,clk (free),9,100.0,20.39,12.68,0.0565,0.0408,0.0232
g_finger[1].u_finger.correlation_i,g_finger[1],u_front_clock_gate,15,64.0,12.93,7.76,0.0575,0.0436,0.0194
u_demapper.smallest,u_demapper,u_front_clock_gate,18,64.0,4.0,2.61,0.0553,0.0523,0.0216
g_finger[0].u_finger.correlation_i,g_finger[0],u_front_clock_gate,15,64.0,12.95,7.53,0.0549,0.0436,0.0211
u_transform.g_stage[0].first_line,u_transform,u_front_clock_gate,16,64.0,3.82,3.82,0.0577,0.0465,0.0176
u_demapper.largest,u_demapper,u_front_clock_gate,18,64.0,4.15,2.65,0.0539,0.0523,0.0213
g_finger[0].u_finger.correlation_q,g_finger[0],u_front_clock_gate,15,64.0,12.91,8.08,0.0529,0.0436,0.0217
g_finger[1].g_bank[1].u_chip_bank.request_address,g_finger[1] chip banks,clk (free),9,100.0,20.39,12.68,0.0554,0.0408,0.0191
u_input.bank_write_enable,u_input,clk (free),9,100.0,0.21,0.21,0.0443,0.0408,0.0297
u_decoder.class_best,u_decoder,u_decoder_clock_gate,40,18.4,8.25,6.03,0.0567,0.0334,0.0158
g_finger[1].g_bank[0].u_chip_bank.request_address,g_finger[1] chip banks,clk (free),9,100.0,20.39,12.68,0.0496,0.0408,0.0225
g_finger[2].g_bank[0].u_chip_bank.request_address,g_finger[2] chip banks,clk (free),9,100.0,20.39,12.68,0.0499,0.0408,0.0203
g_finger[2].g_bank[1].u_chip_bank.request_address,g_finger[2] chip banks,clk (free),9,100.0,20.39,12.68,0.0507,0.0408,0.0189
g_finger[0].g_bank[0].u_chip_bank.request_address,g_finger[0] chip banks,clk (free),9,100.0,20.39,12.68,0.0502,0.0408,0.0192
g_finger[2].u_finger.correlation_i,g_finger[2],u_front_clock_gate,15,64.0,12.79,7.72,0.0477,0.0436,0.0179
g_finger[2].u_finger.correlation_q,g_finger[2],u_front_clock_gate,15,64.0,13.12,8.03,0.0475,0.0436,0.0176
u_decoder.pair_distance,u_decoder,u_decoder_clock_gate,32,18.4,9.87,7.85,0.052,0.0267,0.0128
u_decoder.pair_loser_late,u_decoder,u_decoder_clock_gate,32,18.4,9.85,8.44,0.0523,0.0267,0.0124
g_finger[0].u_finger.combiner_read_address,g_finger[0],u_front_clock_gate,9,64.0,30.59,30.59,0.0516,0.0261,0.0128
g_finger[0].u_finger.estimator_tag_beat,g_finger[0],u_front_clock_gate,12,64.0,25.49,11.95,0.0464,0.0349,0.0175
g_finger[1].u_finger.combiner_read_address,g_finger[1],u_front_clock_gate,9,64.0,30.59,30.59,0.0506,0.0261,0.0117
g_finger[1].u_finger.estimator_tag_beat,g_finger[1],u_front_clock_gate,12,64.0,25.49,11.95,0.0463,0.0349,0.0154
g_finger[1].u_finger.beat_sum_i,g_finger[1],u_front_clock_gate,11,64.0,12.88,12.29,0.0458,0.032,0.015
g_finger[0].u_finger.beat_sum_q,g_finger[0],u_front_clock_gate,11,64.0,13.22,12.56,0.046,0.032,0.0144
u_input.bank_write_address,u_input,clk (free),9,100.0,15.3,3.36,0.0435,0.0408,0.0167
u_decoder.pair_loser_below,u_decoder,u_decoder_clock_gate,32,18.4,9.85,8.44,0.0482,0.0267,0.0118
g_finger[2].u_finger.combiner_read_address,g_finger[2],u_front_clock_gate,9,64.0,30.59,30.59,0.0503,0.0261,0.0098
g_finger[2].u_finger.estimator_tag_beat,g_finger[2],u_front_clock_gate,12,64.0,25.49,11.95,0.0458,0.0349,0.0137
u_transform.g_stage[0].valid_line,u_transform,u_front_clock_gate,16,64.0,0.04,0.04,0.0413,0.0465,0.0178
g_finger[1].u_finger.beat_sum_q,g_finger[1],u_front_clock_gate,11,64.0,13.0,12.4,0.0441,0.032,0.0143
u_input.estimate_load_address,u_input,clk (free),8,100.0,0.32,0.25,0.0399,0.0363,0.0185
g_finger[0].u_finger.beat_sum_i,g_finger[0],u_front_clock_gate,11,64.0,12.8,11.48,0.043,0.032,0.0148
g_finger[0].u_finger.combiner_tag_bank,g_finger[0],u_front_clock_gate,9,64.0,20.39,20.39,0.0419,0.0261,0.0136
g_finger[2].u_finger.beat_sum_q,g_finger[2],u_front_clock_gate,11,64.0,12.99,12.66,0.0414,0.032,0.0126
g_finger[2].u_finger.combiner_tag_bank,g_finger[2],u_front_clock_gate,9,64.0,20.39,20.39,0.0411,0.0261,0.011
g_finger[2].u_finger.beat_sum_i,g_finger[2],u_front_clock_gate,11,64.0,12.96,12.33,0.0395,0.032,0.0124
g_finger[1].u_finger.combiner_tag_bank,g_finger[1],u_front_clock_gate,9,64.0,20.39,20.39,0.0393,0.0261,0.0115
u_input.symbol,u_input,clk (free),7,100.0,0.32,0.09,0.0327,0.0318,0.0145
g_finger[0].u_finger.estimator_tag_bank,g_finger[0],u_front_clock_gate,9,64.0,1.06,1.06,0.0305,0.0261,0.0146
g_finger[1].u_finger.estimator_read_address,g_finger[1],u_front_clock_gate,9,64.0,25.49,6.2,0.0325,0.0261,0.0116
g_finger[0].u_finger.estimator_read_address,g_finger[0],u_front_clock_gate,9,64.0,25.49,6.2,0.032,0.0261,0.0118
g_finger[1].u_finger.estimator_tag_bank,g_finger[1],u_front_clock_gate,9,64.0,1.06,1.06,0.0298,0.0261,0.0115
g_finger[2].u_finger.estimator_read_address,g_finger[2],u_front_clock_gate,9,64.0,25.49,6.2,0.0311,0.0261,0.0099
g_finger[2].u_finger.estimator_tag_bank,g_finger[2],u_front_clock_gate,9,64.0,1.06,1.06,0.028,0.0261,0.0111
u_transform.g_stage[1].first_line,u_transform,u_front_clock_gate,8,64.0,3.82,3.82,0.0295,0.0232,0.0086
u_demapper.llr_demapper_address,u_demapper,u_front_clock_gate,8,64.0,11.35,5.09,0.028,0.0232,0.0087
u_estimator.estimate_address,u_estimator,u_front_clock_gate,8,64.0,6.41,3.97,0.0271,0.0232,0.0095
u_estimator.llr_estimator_address,u_estimator,u_front_clock_gate,8,64.0,9.46,4.24,0.027,0.0232,0.009
g_finger[0].u_finger.slot,g_finger[0],u_front_clock_gate,6,64.0,63.97,20.66,0.027,0.0174,0.008
g_finger[2].u_finger.slot,g_finger[2],u_front_clock_gate,6,64.0,63.97,20.66,0.0284,0.0174,0.0065
g_finger[1].u_finger.weight_current_q,g_finger[1],u_front_clock_gate,8,64.0,1.02,0.69,0.0235,0.0232,0.0102
u_input.group,u_input,clk (free),5,100.0,0.11,0.04,0.0233,0.0227,0.0102
g_finger[1].u_finger.slot,g_finger[1],u_front_clock_gate,6,64.0,63.97,20.66,0.0256,0.0174,0.0077
u_estimator.gather_word,u_estimator,u_front_clock_gate,8,64.0,9.29,3.23,0.024,0.0232,0.0092
u_estimator.slot,u_estimator,u_front_clock_gate,6,64.0,63.97,20.66,0.0261,0.0174,0.0068
u_demapper.step_word,u_demapper,u_front_clock_gate,8,64.0,11.15,3.87,0.0229,0.0232,0.0091
g_finger[1].u_finger.weight_next_i,g_finger[1],u_front_clock_gate,8,64.0,1.04,0.7,0.0202,0.0232,0.0116
g_finger[1].u_finger.weight_current_i,g_finger[1],u_front_clock_gate,8,64.0,1.04,0.7,0.0212,0.0232,0.0104
g_finger[2].u_finger.weight_current_q,g_finger[2],u_front_clock_gate,8,64.0,0.99,0.75,0.0225,0.0232,0.009
g_finger[0].u_finger.weight_next_i,g_finger[0],u_front_clock_gate,8,64.0,1.02,0.74,0.0203,0.0232,0.011
g_finger[0].u_finger.weight_current_i,g_finger[0],u_front_clock_gate,8,64.0,1.02,0.74,0.0207,0.0232,0.0103
g_finger[0].u_finger.weight_next_q,g_finger[0],u_front_clock_gate,8,64.0,0.96,0.71,0.02,0.0232,0.0107
g_finger[1].u_finger.weight_next_q,g_finger[1],u_front_clock_gate,8,64.0,1.02,0.69,0.0202,0.0232,0.0103
u_estimator.window,u_estimator,u_front_clock_gate,8,64.0,1.99,0.51,0.0208,0.0232,0.0096
g_finger[2].u_finger.weight_current_i,g_finger[2],u_front_clock_gate,8,64.0,1.05,0.72,0.021,0.0232,0.0093
g_finger[0].u_finger.weight_current_q,g_finger[0],u_front_clock_gate,8,64.0,0.96,0.71,0.0201,0.0232,0.0101
u_transform.g_stage[0].count,u_transform,u_front_clock_gate,5,64.0,61.18,23.71,0.0242,0.0145,0.0059
g_finger[0].u_finger.window,g_finger[0],u_front_clock_gate,7,64.0,1.0,0.3,0.0189,0.0203,0.0112
g_finger[2].u_finger.weight_next_q,g_finger[2],u_front_clock_gate,8,64.0,0.99,0.75,0.0201,0.0232,0.0094
u_estimator.gather_row,u_estimator,u_front_clock_gate,7,64.0,11.15,3.15,0.0215,0.0203,0.0079
g_finger[2].u_finger.weight_next_i,g_finger[2],u_front_clock_gate,8,64.0,1.05,0.72,0.02,0.0232,0.0091
u_transform.output_position,u_transform,u_front_clock_gate,5,64.0,61.18,23.71,0.0234,0.0145,0.0055
u_input.chip_beat,u_input,clk (free),4,100.0,15.3,7.17,0.0205,0.0182,0.0083
g_finger[1].u_finger.window,g_finger[1],u_front_clock_gate,7,64.0,1.0,0.3,0.0185,0.0203,0.0102
u_transform.g_stage[1].valid_line,u_transform,u_front_clock_gate,8,64.0,0.04,0.04,0.0197,0.0232,0.0087
u_sequencer.ready_count,u_sequencer,clk (free),4,100.0,0.01,0.01,0.0201,0.0182,0.0082
u_estimator.decided_bits,u_estimator,u_front_clock_gate,7,64.0,5.58,5.58,0.0204,0.0203,0.0077
u_demapper.row,u_demapper,u_front_clock_gate,7,64.0,13.38,3.78,0.0202,0.0203,0.008
g_finger[2].u_finger.window,g_finger[2],u_front_clock_gate,7,64.0,1.0,0.3,0.0198,0.0203,0.0081
g_finger[0].u_finger.combiner_tag_first,g_finger[0],u_front_clock_gate,3,64.0,57.36,57.36,0.0224,0.0087,0.0049
u_demapper.offer_index,u_demapper,u_front_clock_gate,5,64.0,61.18,23.71,0.0215,0.0145,0.0055
u_register_port.access_address,u_register_port,clk (free),8,43.5,0.0,0.0,0.0173,0.0158,0.0091
u_demapper.magnitude_index,u_demapper,u_front_clock_gate,5,64.0,61.18,23.71,0.0207,0.0145,0.0056
u_demapper.symbol,u_demapper,u_front_clock_gate,7,64.0,1.91,0.55,0.0177,0.0203,0.0081
u_estimator.field_tag,u_estimator,u_front_clock_gate,6,64.0,7.37,7.37,0.0188,0.0174,0.0066
g_finger[1].u_finger.combiner_tag_first,g_finger[1],u_front_clock_gate,3,64.0,57.36,57.36,0.021,0.0087,0.0039
u_decoder.extrinsic_difference,u_decoder,u_decoder_clock_gate,12,18.4,9.22,8.89,0.0196,0.01,0.0046
u_decoder.ext_decoder_b_write_data,u_decoder,u_decoder_clock_gate,16,18.4,2.21,1.92,0.018,0.0134,0.0061
u_decoder.branch_sum_negated,u_decoder,u_decoder_clock_gate,10,18.4,9.18,8.87,0.0198,0.0084,0.004
g_finger[0].u_finger.decided_current_index,g_finger[0],u_front_clock_gate,6,64.0,0.88,0.83,0.0151,0.0174,0.0085
g_finger[2].u_finger.decided_next_index,g_finger[2],u_front_clock_gate,6,64.0,0.88,0.83,0.0167,0.0174,0.0068
u_transform.g_stage[1].count,u_transform,u_front_clock_gate,4,64.0,61.18,28.68,0.0191,0.0116,0.0044
g_finger[2].u_finger.combiner_tag_first,g_finger[2],u_front_clock_gate,3,64.0,57.36,57.36,0.0199,0.0087,0.0036
g_finger[0].u_finger.decided_next_index,g_finger[0],u_front_clock_gate,6,64.0,0.88,0.83,0.0152,0.0174,0.0081
g_finger[1].u_finger.decided_next_index,g_finger[1],u_front_clock_gate,6,64.0,0.88,0.83,0.0153,0.0174,0.0079
u_decoder.branch_difference_negated,u_decoder,u_decoder_clock_gate,10,18.4,9.24,8.88,0.019,0.0084,0.0042
g_finger[1].u_finger.decided_current_index,g_finger[1],u_front_clock_gate,6,64.0,0.88,0.83,0.0152,0.0174,0.0079
u_estimator.decided_index,u_estimator,u_front_clock_gate,6,64.0,0.88,0.83,0.016,0.0174,0.0068
u_decoder.branch_difference,u_decoder,u_decoder_clock_gate,10,18.4,9.03,8.85,0.0188,0.0084,0.004
u_decoder.branch_sum,u_decoder,u_decoder_clock_gate,10,18.4,9.27,8.85,0.0186,0.0084,0.004
u_encoder.llr_encoder_write_mask,u_encoder,u_encoder_clock_gate,32,4.6,0.03,0.0,0.0153,0.0067,0.0073
g_finger[2].u_finger.decided_current_index,g_finger[2],u_front_clock_gate,6,64.0,0.88,0.83,0.0153,0.0174,0.0071
u_decoder.ext_decoder_b_write_mask,u_decoder,u_decoder_clock_gate,16,18.4,0.04,0.04,0.0158,0.0134,0.0061
g_finger[1].u_finger.estimator_row,g_finger[1],u_front_clock_gate,5,64.0,0.64,0.25,0.0144,0.0145,0.0066
u_decoder.branch_systematic,u_decoder,u_decoder_clock_gate,9,18.4,8.68,8.23,0.0164,0.0075,0.0038
u_decoder.input_0_best,u_decoder,u_decoder_clock_gate,11,18.4,8.98,7.3,0.0157,0.0092,0.0044
g_finger[1].u_finger.combiner_row,g_finger[1],u_front_clock_gate,5,64.0,0.64,0.25,0.0135,0.0145,0.0066
g_finger[0].u_finger.estimator_flip,g_finger[0],u_front_clock_gate,4,64.0,13.23,13.18,0.0148,0.0116,0.0051
u_decoder.input_1_best,u_decoder,u_decoder_clock_gate,11,18.4,8.45,6.41,0.0154,0.0092,0.0044
g_finger[1].u_finger.estimator_flip,g_finger[1],u_front_clock_gate,4,64.0,13.23,13.18,0.0147,0.0116,0.0051
u_decoder.parity_1_best,u_decoder,u_decoder_clock_gate,11,18.4,8.55,6.48,0.0154,0.0092,0.0044
g_finger[2].u_finger.estimator_flip,g_finger[2],u_front_clock_gate,4,64.0,13.23,13.18,0.0148,0.0116,0.0047
u_decoder.parity_0_best,u_decoder,u_decoder_clock_gate,11,18.4,8.45,7.04,0.0153,0.0092,0.0042
g_finger[0].u_finger.estimator_row,g_finger[0],u_front_clock_gate,5,64.0,0.64,0.25,0.0132,0.0145,0.0062
u_decoder.extrinsic_value,u_decoder,u_decoder_clock_gate,8,18.4,8.8,8.04,0.0159,0.0067,0.0034
u_sequencer.iteration,u_sequencer,clk (free),3,100.0,0.02,0.01,0.0114,0.0136,0.0076
g_finger[2].u_finger.combiner_row,g_finger[2],u_front_clock_gate,5,64.0,0.64,0.25,0.0133,0.0145,0.0055
g_finger[0].u_finger.combiner_row,g_finger[0],u_front_clock_gate,5,64.0,0.64,0.25,0.0128,0.0145,0.006
u_transform.g_stage[4].store_difference,u_transform,u_front_clock_gate,2,64.0,61.18,61.18,0.0158,0.0058,0.0027
g_finger[2].u_finger.estimator_row,g_finger[2],u_front_clock_gate,5,64.0,0.64,0.25,0.0126,0.0145,0.0057
u_decoder.branch_parity,u_decoder,u_decoder_clock_gate,8,18.4,9.03,8.86,0.0146,0.0067,0.0035
u_transform.g_stage[2].count,u_transform,u_front_clock_gate,3,64.0,61.18,35.69,0.0149,0.0087,0.0032
g_finger[2].u_finger.combiner_read_enable,g_finger[2],u_front_clock_gate,3,64.0,20.39,20.39,0.0148,0.0087,0.0033
u_transform.g_stage[2].first_line,u_transform,u_front_clock_gate,4,64.0,3.82,3.82,0.0136,0.0116,0.0044
u_transform.g_stage[4].take_sum,u_transform,u_front_clock_gate,2,64.0,61.18,61.18,0.0155,0.0058,0.0023
g_finger[0].u_finger.combiner_read_enable,g_finger[0],u_front_clock_gate,3,64.0,20.39,20.39,0.0138,0.0087,0.0036
g_finger[1].u_finger.combiner_read_enable,g_finger[1],u_front_clock_gate,3,64.0,20.39,20.39,0.0136,0.0087,0.0038
u_encoder.llr_encoder_write_data,u_encoder,u_encoder_clock_gate,32,4.6,1.91,0.18,0.01,0.0067,0.0074
u_encoder.packed_bits,u_encoder,u_encoder_clock_gate,31,4.6,0.36,0.19,0.008,0.0065,0.0077
u_decoder.u_issue_interleaver.base,u_decoder,u_decoder_clock_gate,8,18.4,8.72,4.73,0.0113,0.0067,0.0038
u_decoder.cycle,u_decoder,u_decoder_clock_gate,9,18.4,18.32,4.07,0.0115,0.0075,0.0035
u_transform.g_stage[3].count,u_transform,u_front_clock_gate,2,64.0,61.18,45.89,0.0125,0.0058,0.0022
u_decoder.ext_decoder_a_address,u_decoder,u_decoder_clock_gate,8,18.4,16.07,7.09,0.0115,0.0067,0.0032
u_demapper.request_field,u_demapper,u_front_clock_gate,3,64.0,8.92,8.86,0.011,0.0087,0.0035
u_demapper.bit_count,u_demapper,u_front_clock_gate,3,64.0,11.47,7.65,0.0111,0.0087,0.0034
u_decoder.metric_address,u_decoder,u_decoder_clock_gate,8,18.4,17.69,4.36,0.0106,0.0067,0.0037
u_decoder.llr_decoder_address,u_decoder,u_decoder_clock_gate,8,18.4,17.69,4.42,0.0107,0.0067,0.0036
u_transform.g_stage[2].valid_line,u_transform,u_front_clock_gate,4,64.0,0.04,0.04,0.0098,0.0116,0.0043
u_decoder.u_issue_interleaver.address,u_decoder,u_decoder_clock_gate,8,18.4,8.72,5.24,0.0107,0.0067,0.0032
g_finger[2].u_finger.estimator_read_enable,g_finger[2],u_front_clock_gate,3,64.0,1.06,1.06,0.0107,0.0087,0.0033
u_decoder.issue_step,u_decoder,u_decoder_clock_gate,8,18.4,18.28,4.59,0.0106,0.0067,0.0031
u_input.bank,u_input,clk (free),2,100.0,0.21,0.21,0.0095,0.0091,0.0042
u_transform.g_stage[3].store_difference,u_transform,u_front_clock_gate,2,64.0,30.59,30.59,0.0112,0.0058,0.0023
u_encoder.word_data,u_encoder,u_encoder_clock_gate,32,4.6,0.03,0.02,0.0074,0.0067,0.006
u_transform.g_stage[3].take_sum,u_transform,u_front_clock_gate,2,64.0,30.59,30.59,0.0111,0.0058,0.0023
g_finger[0].u_finger.combiner_phase,g_finger[0],u_front_clock_gate,2,64.0,61.18,30.61,0.0108,0.0058,0.0026
u_sequencer.pass,u_sequencer,clk (free),2,100.0,0.05,0.04,0.008,0.0091,0.0053
u_decoder.ext_decoder_b_address,u_decoder,u_decoder_clock_gate,8,18.4,8.76,3.72,0.01,0.0067,0.0031
u_input.expected_kind,u_input,clk (free),2,100.0,1.27,0.96,0.0091,0.0091,0.0039
u_decoder.metric_write_step,u_decoder,u_decoder_clock_gate,8,18.4,18.32,4.59,0.0099,0.0067,0.0032
u_decoder.extrinsic_step,u_decoder,u_decoder_clock_gate,8,18.4,18.32,4.58,0.01,0.0067,0.0031
g_finger[1].u_finger.estimator_read_enable,g_finger[1],u_front_clock_gate,3,64.0,1.06,1.06,0.0092,0.0087,0.0038
g_finger[0].u_finger.estimator_read_enable,g_finger[0],u_front_clock_gate,3,64.0,1.06,1.06,0.0091,0.0087,0.0039
u_decoder.metric_read_step,u_decoder,u_decoder_clock_gate,8,18.4,18.32,4.59,0.0095,0.0067,0.0031
u_decoder.u_write_interleaver.address,u_decoder,u_decoder_clock_gate,8,18.4,4.38,2.63,0.0094,0.0067,0.0031
u_core_reset_sync.first_stage,u_core_reset_sync,clk (free),1,100.0,0.0,0.0,0.0057,0.0045,0.0066
u_sequencer.encoder_start,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0057,0.0045,0.0066
u_input.beat_kind,u_input,clk (free),2,100.0,1.27,0.96,0.0079,0.0091,0.0042
u_decoder.u_write_interleaver.base,u_decoder,u_decoder_clock_gate,8,18.4,4.38,2.38,0.0089,0.0067,0.0032
g_finger[2].u_finger.combiner_phase,g_finger[2],u_front_clock_gate,2,64.0,61.18,30.61,0.0096,0.0058,0.0024
g_finger[1].u_finger.combiner_phase,g_finger[1],u_front_clock_gate,2,64.0,61.18,30.61,0.009,0.0058,0.0026
u_core_reset_sync.second_stage,u_core_reset_sync,clk (free),1,100.0,0.0,0.0,0.005,0.0045,0.0066
u_sequencer.front_start,u_sequencer,clk (free),1,100.0,0.04,0.04,0.005,0.0045,0.0066
u_transform.g_stage[2].store_difference,u_transform,u_front_clock_gate,2,64.0,15.3,15.3,0.0089,0.0058,0.002
g_finger[1].g_bank[0].u_chip_bank.request_enable,g_finger[1] chip banks,clk (free),1,100.0,21.67,21.67,0.0057,0.0045,0.0049
u_sequencer.front_phase,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0039,0.0045,0.0066
u_sequencer.decoder_start,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0057,0.0045,0.0047
u_output.last_word_sent,u_output,clk (free),1,100.0,0.01,0.01,0.005,0.0045,0.0054
u_transform.g_stage[2].take_sum,u_transform,u_front_clock_gate,2,64.0,15.3,15.3,0.0083,0.0058,0.002
u_transform.g_stage[1].store_difference,u_transform,u_front_clock_gate,2,64.0,7.65,7.65,0.0075,0.0058,0.0022
u_transform.g_stage[0].take_sum,u_transform,u_front_clock_gate,2,64.0,3.82,3.82,0.007,0.0058,0.0022
u_transform.g_stage[1].take_sum,u_transform,u_front_clock_gate,2,64.0,7.65,7.65,0.0069,0.0058,0.0022
u_transform.g_stage[3].first_line,u_transform,u_front_clock_gate,2,64.0,3.82,3.82,0.0069,0.0058,0.0022
u_demapper.step_field,u_demapper,u_front_clock_gate,2,64.0,8.96,8.94,0.0067,0.0058,0.0023
u_estimator.gather_field,u_estimator,u_front_clock_gate,2,64.0,7.47,7.45,0.0065,0.0058,0.0023
u_transform.g_stage[3].valid_line,u_transform,u_front_clock_gate,2,64.0,0.04,0.04,0.0064,0.0058,0.0022
g_finger[1].u_finger.estimator_bank,g_finger[1],u_front_clock_gate,2,64.0,1.31,1.31,0.0059,0.0058,0.0027
g_finger[0].u_finger.estimator_bank,g_finger[0],u_front_clock_gate,2,64.0,1.31,1.31,0.006,0.0058,0.0025
u_transform.g_stage[0].store_difference,u_transform,u_front_clock_gate,2,64.0,3.82,3.82,0.0063,0.0058,0.0022
g_finger[0].g_bank[0].u_chip_bank.request_enable,g_finger[0] chip banks,clk (free),1,100.0,21.67,21.67,0.0061,0.0045,0.0023
g_finger[0].g_bank[2].u_chip_bank.request_write,g_finger[0] chip banks,clk (free),1,100.0,0.21,0.21,0.0052,0.0045,0.003
g_finger[1].u_finger.combiner_bank,g_finger[1],u_front_clock_gate,2,64.0,1.27,1.27,0.0055,0.0058,0.0026
g_finger[2].g_bank[2].u_chip_bank.request_enable,g_finger[2] chip banks,clk (free),1,100.0,21.67,21.67,0.0061,0.0045,0.002
u_sequencer.request_stage,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0051,0.0045,0.003
g_finger[1].g_bank[1].u_chip_bank.request_enable,g_finger[1] chip banks,clk (free),1,100.0,21.67,21.67,0.0057,0.0045,0.0024
u_sequencer.u_port_level_sync.first_stage,u_sequencer,clk (free),1,100.0,0.0,0.0,0.005,0.0045,0.003
u_sequencer.u_port_level_sync.q,u_sequencer,clk (free),1,100.0,0.0,0.0,0.005,0.0045,0.003
g_finger[0].u_finger.combiner_bank,g_finger[0],u_front_clock_gate,2,64.0,1.27,1.27,0.0056,0.0058,0.0024
g_finger[0].g_bank[2].u_chip_bank.request_enable,g_finger[0] chip banks,clk (free),1,100.0,21.67,21.67,0.0058,0.0045,0.0022
u_sequencer.acknowledge_toggle,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.003
u_sequencer.u_request_sync.q,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.003
u_sequencer.u_request_sync.first_stage,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.003
g_finger[2].g_bank[0].u_chip_bank.request_enable,g_finger[2] chip banks,clk (free),1,100.0,21.67,21.67,0.0056,0.0045,0.0023
g_finger[1].g_bank[2].u_chip_bank.request_enable,g_finger[1] chip banks,clk (free),1,100.0,21.67,21.67,0.0057,0.0045,0.0021
u_estimator.column_field,u_estimator,u_front_clock_gate,2,64.0,0.1,0.08,0.0056,0.0058,0.0023
u_input.estimate_load_write,u_input,clk (free),1,100.0,0.64,0.64,0.005,0.0045,0.0029
u_decoder.pair_first_lower,u_decoder,u_decoder_clock_gate,4,18.4,9.22,9.01,0.0063,0.0033,0.0016
u_input.estimate_load_enable,u_input,clk (free),1,100.0,0.64,0.64,0.005,0.0045,0.0028
g_finger[2].u_finger.combiner_bank,g_finger[2],u_front_clock_gate,2,64.0,1.27,1.27,0.0055,0.0058,0.0022
g_finger[2].g_bank[1].u_chip_bank.request_enable,g_finger[2] chip banks,clk (free),1,100.0,21.67,21.67,0.0058,0.0045,0.002
g_finger[2].u_finger.estimator_bank,g_finger[2],u_front_clock_gate,2,64.0,1.31,1.31,0.0056,0.0058,0.0022
u_sequencer.decoder_finished,u_sequencer,clk (free),1,100.0,0.04,0.04,0.005,0.0045,0.0028
u_sequencer.encoder_finished,u_sequencer,clk (free),1,100.0,0.04,0.04,0.005,0.0045,0.0028
g_finger[0].g_bank[1].u_chip_bank.request_write,g_finger[0] chip banks,clk (free),1,100.0,0.21,0.21,0.0049,0.0045,0.0028
g_finger[0].g_bank[1].u_chip_bank.request_enable,g_finger[0] chip banks,clk (free),1,100.0,21.67,21.67,0.0055,0.0045,0.0022
u_transform.g_stage[4].count,u_transform,u_front_clock_gate,1,64.0,61.18,61.18,0.0065,0.0029,0.0011
u_sequencer.banks_free,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0033
u_decoder.pair_lower_late,u_decoder,u_decoder_clock_gate,4,18.4,9.22,9.01,0.006,0.0033,0.0015
u_sequencer.encoder_phase,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0047,0.0045,0.0028
u_sequencer.first_iteration,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0033
u_demapper.column_word,u_demapper,u_front_clock_gate,2,64.0,0.04,0.04,0.0052,0.0058,0.0022
u_sequencer.front_finished,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0049,0.0045,0.0025
g_finger[1].g_bank[1].u_chip_bank.request_write,g_finger[1] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.0024
u_demapper.column_field,u_demapper,u_front_clock_gate,2,64.0,0.12,0.1,0.0051,0.0058,0.0023
g_finger[0].g_bank[0].u_chip_bank.request_write,g_finger[0] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.0023
u_estimator.column_word,u_estimator,u_front_clock_gate,2,64.0,0.03,0.03,0.0051,0.0058,0.0023
g_finger[1].g_bank[2].u_chip_bank.request_write,g_finger[1] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.0023
u_input.frame_started,u_input,clk (free),1,100.0,0.01,0.01,0.0051,0.0045,0.0021
g_finger[1].g_bank[0].u_chip_bank.request_write,g_finger[1] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.0022
u_input.beat_error,u_input,clk (free),1,100.0,0.0,0.0,0.0051,0.0045,0.0021
g_finger[2].g_bank[2].u_chip_bank.request_write,g_finger[2] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.0022
g_finger[2].g_bank[1].u_chip_bank.request_write,g_finger[2] chip banks,clk (free),1,100.0,0.21,0.21,0.0052,0.0045,0.002
u_sequencer.frame_waiting,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0049,0.0045,0.0022
u_output.east_valid,u_output,clk (free),1,100.0,0.05,0.05,0.0049,0.0045,0.0021
u_output.spare_valid,u_output,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.0021
u_sequencer.west_error,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.0021
u_input.held,u_input,clk (free),1,100.0,0.01,0.01,0.0049,0.0045,0.0021
g_finger[2].g_bank[0].u_chip_bank.request_write,g_finger[2] chip banks,clk (free),1,100.0,0.21,0.21,0.0051,0.0045,0.002
u_input.frame_loaded,u_input,clk (free),1,100.0,0.01,0.01,0.0049,0.0045,0.0021
u_sequencer.decoder_phase,u_sequencer,clk (free),1,100.0,0.04,0.04,0.0042,0.0045,0.0028
u_sequencer.core_ready,u_sequencer,clk (free),1,100.0,0.0,0.0,0.005,0.0045,0.002
u_sequencer.last_iteration,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0042,0.0045,0.0028
u_sequencer.control_enable,u_sequencer,clk (free),1,100.0,0.0,0.0,0.0049,0.0045,0.0019
u_sequencer.output_owed,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0044,0.0045,0.0022
u_register_port.state,u_register_port,clk (free),2,43.5,0.01,0.01,0.0043,0.0039,0.0023
u_sequencer.input_open,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0023
u_input.in_frame,u_input,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0021
u_input.beat_valid,u_input,clk (free),1,100.0,0.0,0.0,0.0043,0.0045,0.0021
u_input.west_ready,u_input,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0021
u_input.beat_offered,u_input,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0021
u_sequencer.loading,u_sequencer,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0021
u_output.spare_last,u_output,clk (free),1,100.0,0.01,0.01,0.004,0.0045,0.0021
u_input.beat_may_start,u_input,clk (free),1,100.0,0.01,0.01,0.0043,0.0045,0.0019
u_output.east_last,u_output,clk (free),1,100.0,0.01,0.01,0.004,0.0045,0.0021
u_input.start_allowed,u_input,clk (free),1,100.0,0.01,0.01,0.0042,0.0045,0.0019
g_finger[0].u_finger.correlation_valid,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0048,0.0029,0.0013
u_input.beat_first,u_input,clk (free),1,100.0,0.01,0.01,0.004,0.0045,0.0021
g_finger[2].u_finger.beat_first,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0047,0.0029,0.0012
g_finger[1].u_finger.beat_first,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0045,0.0029,0.0013
g_finger[1].u_finger.combiner_first,g_finger[1],u_front_clock_gate,1,64.0,3.82,3.82,0.0041,0.0029,0.0014
g_finger[0].u_finger.lane_first,g_finger[0],u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.0019
g_finger[0].u_finger.product_first,g_finger[0],u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.0019
g_finger[2].u_finger.beat_valid,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0041,0.0029,0.0012
u_transform.g_cross.g_level[1].first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0041,0.0029,0.0012
u_combiner.combined_first,u_combiner,u_front_clock_gate,1,64.0,3.82,3.82,0.004,0.0029,0.0011
g_finger[0].u_finger.operand_first,g_finger[0],u_front_clock_gate,1,64.0,3.82,3.82,0.0037,0.0029,0.0013
g_finger[1].u_finger.estimator_first,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0036,0.0029,0.0014
u_transform.g_stage[2].out_valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0038,0.0029,0.0011
u_transform.g_stage[3].out_valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0038,0.0029,0.0011
g_finger[1].u_finger.correlation_valid,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0036,0.0029,0.0012
g_finger[0].u_finger.combiner_first,g_finger[0],u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.0014
g_finger[2].u_finger.combiner_first,g_finger[2],u_front_clock_gate,1,64.0,3.82,3.82,0.0037,0.0029,0.0012
g_finger[0].u_finger.estimator_first,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0034,0.0029,0.0014
g_finger[1].u_finger.estimator_live,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0035,0.0029,0.0013
g_finger[0].u_finger.beat_first,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0034,0.0029,0.0014
u_encoder.llr_encoder_address,u_encoder,u_encoder_clock_gate,8,4.6,3.75,0.93,0.0029,0.0017,0.0018
u_demapper.offer_first,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0036,0.0029,0.0011
u_transform.g_stage[0].out_first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.0011
u_estimator.estimate_enable,u_estimator,u_front_clock_gate,1,64.0,7.04,7.04,0.0034,0.0029,0.0012
u_encoder.decision_index,u_encoder,u_encoder_clock_gate,8,4.6,4.48,1.12,0.0026,0.0017,0.0021
u_transform.g_stage[1].out_first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.0011
g_finger[2].u_finger.correlation_valid,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0034,0.0029,0.0012
u_transform.g_stage[3].out_first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
u_demapper.magnitude_first,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
u_transform.transform_last,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
g_finger[2].u_finger.estimator_first,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0034,0.0029,0.0011
u_estimator.weight_valid,u_estimator,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
g_finger[1].u_finger.beat_last,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0032,0.0029,0.0013
u_transform.g_stage[4].first_line,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0035,0.0029,0.001
u_demapper.magnitude_last,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
u_estimator.decided_valid,u_estimator,u_front_clock_gate,1,64.0,3.19,3.19,0.0034,0.0029,0.0011
u_estimator.estimate_write,u_estimator,u_front_clock_gate,1,64.0,3.19,3.19,0.0033,0.0029,0.0011
u_demapper.pending,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
u_demapper.offer_last,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.001
u_transform.g_stage[4].out_first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.001
u_transform.g_stage[2].out_first,u_transform,u_front_clock_gate,1,64.0,3.82,3.82,0.0034,0.0029,0.0011
u_encoder.ext_encoder_a_address,u_encoder,u_encoder_clock_gate,8,4.6,4.38,1.09,0.0026,0.0017,0.0018
u_demapper.symbol_complete,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0033,0.0029,0.0011
u_encoder.issue_step,u_encoder,u_encoder_clock_gate,8,4.6,4.48,1.12,0.0027,0.0017,0.0017
g_finger[0].u_finger.estimator_live,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0029,0.0029,0.0015
g_finger[1].u_finger.beat_valid,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.003,0.0029,0.0014
u_transform.g_cross.g_level[1].valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0031,0.0029,0.0012
u_estimator.llr_estimator_enable,u_estimator,u_front_clock_gate,1,64.0,3.19,3.19,0.0032,0.0029,0.0011
u_demapper.final_write,u_demapper,u_front_clock_gate,1,64.0,0.04,0.04,0.0032,0.0029,0.001
u_demapper.llr_demapper_enable,u_demapper,u_front_clock_gate,1,64.0,3.82,3.82,0.0032,0.0029,0.0011
u_demapper.front_done,u_demapper,u_front_clock_gate,1,64.0,0.04,0.04,0.0032,0.0029,0.0011
g_finger[0].u_finger.beat_valid,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0029,0.0029,0.0014
g_finger[0].u_finger.estimator_last,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0027,0.0029,0.0015
g_finger[0].u_finger.beat_last,g_finger[0],u_front_clock_gate,1,64.0,3.19,3.19,0.0028,0.0029,0.0014
g_finger[1].u_finger.estimator_last,g_finger[1],u_front_clock_gate,1,64.0,3.19,3.19,0.0028,0.0029,0.0013
g_finger[2].u_finger.estimator_live,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0029,0.0029,0.0012
g_finger[0].u_finger.lane_valid,g_finger[0],u_front_clock_gate,1,64.0,0.04,0.04,0.0028,0.0029,0.0013
g_finger[0].u_finger.combiner_live,g_finger[0],u_front_clock_gate,1,64.0,0.04,0.04,0.0027,0.0029,0.0013
g_finger[0].u_finger.product_valid,g_finger[0],u_front_clock_gate,1,64.0,0.04,0.04,0.0028,0.0029,0.0013
g_finger[2].u_finger.beat_last,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0028,0.0029,0.0012
g_finger[2].u_finger.active,g_finger[2],u_front_clock_gate,1,64.0,0.04,0.04,0.0028,0.0029,0.0012
g_finger[0].u_finger.decided_current_sign,g_finger[0],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0015
g_finger[2].u_finger.estimator_last,g_finger[2],u_front_clock_gate,1,64.0,3.19,3.19,0.0028,0.0029,0.0011
u_combiner.combined_valid,u_combiner,u_front_clock_gate,1,64.0,0.04,0.04,0.0027,0.0029,0.0012
g_finger[2].u_finger.combiner_live,g_finger[2],u_front_clock_gate,1,64.0,0.04,0.04,0.0027,0.0029,0.0011
g_finger[0].u_finger.decided_next_sign,g_finger[0],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0013
g_finger[0].u_finger.active,g_finger[0],u_front_clock_gate,1,64.0,0.04,0.04,0.0024,0.0029,0.0013
g_finger[1].u_finger.decided_current_sign,g_finger[1],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0013
g_finger[1].u_finger.decided_next_sign,g_finger[1],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0013
g_finger[1].u_finger.combiner_live,g_finger[1],u_front_clock_gate,1,64.0,0.04,0.04,0.0024,0.0029,0.0013
g_finger[1].u_finger.active,g_finger[1],u_front_clock_gate,1,64.0,0.04,0.04,0.0025,0.0029,0.0013
g_finger[0].u_finger.operand_valid,g_finger[0],u_front_clock_gate,1,64.0,0.04,0.04,0.0024,0.0029,0.0013
u_decoder.u_issue_interleaver.phase,u_decoder,u_decoder_clock_gate,2,18.4,8.72,6.53,0.0028,0.0017,0.0008
u_transform.g_stage[4].out_valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0026,0.0029,0.0011
g_finger[2].u_finger.decided_current_sign,g_finger[2],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0011
u_transform.g_stage[0].out_valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0025,0.0029,0.0011
u_decoder.held_tail_1,u_decoder,u_decoder_clock_gate,3,18.4,0.03,0.03,0.0023,0.0025,0.0013
u_estimator.front_active,u_estimator,u_front_clock_gate,1,64.0,0.04,0.04,0.0024,0.0029,0.0012
g_finger[2].u_finger.decided_next_sign,g_finger[2],u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0011
u_estimator.decided_sign,u_estimator,u_front_clock_gate,1,64.0,0.77,0.77,0.0025,0.0029,0.0011
u_transform.g_stage[4].valid_line,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0025,0.0029,0.0011
u_demapper.magnitude_valid,u_demapper,u_front_clock_gate,1,64.0,0.04,0.04,0.0025,0.0029,0.001
u_demapper.offer_valid,u_demapper,u_front_clock_gate,1,64.0,0.04,0.04,0.0025,0.0029,0.001
u_decoder.held_tail_2,u_decoder,u_decoder_clock_gate,3,18.4,0.07,0.07,0.0022,0.0025,0.0013
u_transform.g_stage[1].out_valid,u_transform,u_front_clock_gate,1,64.0,0.04,0.04,0.0024,0.0029,0.001
u_core_reset_port_sync.first_stage,u_core_reset_port_sync,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_port_reset_sync.first_stage,u_port_reset_sync,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_port_reset_sync.second_stage,u_port_reset_sync,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_core_reset_port_sync.second_stage,u_core_reset_port_sync,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_register_port.u_ready_sync.first_stage,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_register_port.u_ready_sync.q,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.u_acknowledge_sync.first_stage,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0013
u_register_port.core_ack,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.acknowledge_stage,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.u_acknowledge_sync.q,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.request_toggle,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.sent_since_reset,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0012
u_register_port.withdrawn,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0011
u_register_port.awaiting,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0011
u_register_port.access_write,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0011
u_register_port.local_ack,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0011
u_register_port.request_seen,u_register_port,clk (free),1,43.5,0.0,0.0,0.0022,0.002,0.0011
u_decoder.u_write_interleaver.phase,u_decoder,u_decoder_clock_gate,2,18.4,4.38,3.29,0.0024,0.0017,0.0008
u_decoder.decoder_done,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0016,0.0008,0.0006
u_decoder.branch_second,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.001,0.0008,0.0009
u_decoder.extrinsic_due,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0013,0.0008,0.0004
u_encoder.step_valid,u_encoder,u_encoder_clock_gate,3,4.6,0.04,0.04,0.0008,0.0006,0.0007
u_decoder.write_interleaver_start,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0011,0.0008,0.0004
u_decoder.metric_write,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.001,0.0008,0.0005
u_decoder.ext_decoder_b_write,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0011,0.0008,0.0004
u_decoder.llr_decoder_enable,u_decoder,u_decoder_clock_gate,1,18.4,0.16,0.16,0.0008,0.0008,0.0006
u_decoder.metric_enable,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.001,0.0008,0.0004
u_decoder.u_write_interleaver.reverse,u_decoder,u_decoder_clock_gate,1,18.4,0.0,0.0,0.001,0.0008,0.0004
u_decoder.running,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.001,0.0008,0.0004
u_decoder.u_issue_interleaver.reverse,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0009,0.0008,0.0004
u_decoder.acs_load,u_decoder,u_decoder_clock_gate,1,18.4,0.16,0.16,0.0009,0.0008,0.0004
u_decoder.tail_decision_due,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0009,0.0008,0.0004
u_decoder.issue_interleaver_start,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0009,0.0008,0.0004
u_decoder.metric_write_due,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0009,0.0008,0.0004
u_decoder.issue_interleaver_backward,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0009,0.0008,0.0004
u_decoder.write_interleaver_advance,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0009,0.0008,0.0004
u_decoder.ext_decoder_a_enable,u_decoder,u_decoder_clock_gate,1,18.4,0.15,0.15,0.0009,0.0008,0.0004
u_decoder.acs_backward,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0008,0.0008,0.0004
u_decoder.decision_due,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0009,0.0008,0.0004
u_decoder.ext_decoder_b_enable,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0008,0.0008,0.0004
u_decoder.issue_interleaver_advance,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0008,0.0008,0.0004
u_decoder.issue_due,u_decoder,u_decoder_clock_gate,1,18.4,0.16,0.16,0.0008,0.0008,0.0004
u_decoder.branch_field,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0008,0.0008,0.0004
u_decoder.metric_read_due,u_decoder,u_decoder_clock_gate,1,18.4,0.08,0.08,0.0009,0.0008,0.0004
u_decoder.second_code,u_decoder,u_decoder_clock_gate,1,18.4,0.04,0.04,0.0008,0.0008,0.0004
u_encoder.encoder_done,u_encoder,u_encoder_clock_gate,1,4.6,0.04,0.04,0.0009,0.0002,0.0002
u_decoder.branch_apriori,u_decoder,u_decoder_clock_gate,1,18.4,0.07,0.07,0.0007,0.0008,0.0004
u_encoder.llr_encoder_write,u_encoder,u_encoder_clock_gate,1,4.6,0.03,0.03,0.0003,0.0002,0.0003
u_encoder.running,u_encoder,u_encoder_clock_gate,1,4.6,0.04,0.04,0.0003,0.0002,0.0002
u_encoder.llr_encoder_enable,u_encoder,u_encoder_clock_gate,1,4.6,0.03,0.03,0.0002,0.0002,0.0003
u_encoder.ext_encoder_a_enable,u_encoder,u_encoder_clock_gate,1,4.6,0.04,0.04,0.0003,0.0002,0.0002
u_encoder.issuing,u_encoder,u_encoder_clock_gate,1,4.6,0.04,0.04,0.0002,0.0002,0.0002
u_encoder.word_valid,u_encoder,u_encoder_clock_gate,1,4.6,0.05,0.05,0.0002,0.0002,0.0002
u_encoder.word_last,u_encoder,u_encoder_clock_gate,1,4.6,0.01,0.01,0.0002,0.0002,0.0002
