unit,cells,flops,flop_mw,clock_pin_mw,tree_mw,macro_mw,logic_mw
u_transform,1386,1221,6.131,3.335,1.349,0.0,0.0
top,31510,116,0.0,0.0,0.0,0.0,4.147
u_demapper,633,557,1.972,1.522,0.628,0.0,0.0
u_decoder,1679,1491,1.972,1.172,0.516,0.0,0.0
g_finger[2] chip banks,1077,420,0.779,0.321,0.505,1.064,0.0
g_finger[1] chip banks,1075,420,0.761,0.321,0.468,1.064,0.0
g_finger[0] chip banks,1075,420,0.736,0.321,0.487,1.064,0.0
g_finger[0],521,462,1.688,0.947,0.501,0.0,0.0
g_finger[1],511,456,1.631,0.931,0.491,0.0,0.0
g_finger[2],515,456,1.588,0.931,0.428,0.0,0.0
u_input,263,253,0.699,0.558,0.342,0.0,0.0
u_llrs,112,28,0.071,0.038,0.071,0.692,0.0
u_estimator,395,357,0.474,0.425,0.189,0.0,0.0
u_sequencer,168,162,0.233,0.205,0.232,0.0,0.0
u_metrics,282,65,0.052,0.029,0.103,0.248,0.0
u_register_port,125,119,0.257,0.221,0.11,0.0,0.0
u_output,75,69,0.153,0.154,0.15,0.0,0.0
u_extrinsics,146,17,0.032,0.018,0.072,0.098,0.0
u_combiner,29,26,0.138,0.071,0.03,0.0,0.0
u_estimates,263,49,0.028,0.015,0.077,0.053,0.0
u_encoder,179,170,0.055,0.034,0.038,0.0,0.0
u_core_reset_sync,3,2,0.01,0.009,0.008,0.0,0.0
u_port_reset_sync,2,2,0.004,0.004,0.002,0.0,0.0
u_core_reset_port_sync,2,2,0.004,0.004,0.002,0.0,0.0
u_decoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_encoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_front_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
