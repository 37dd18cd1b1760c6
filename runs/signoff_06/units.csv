unit,cells,flops,flop_mw,clock_pin_mw,tree_mw,macro_mw,logic_mw
u_transform,1386,1221,6.122,3.319,1.258,0.0,0.0
top,29016,0,0.0,0.0,0.0,0.0,4.171
u_demapper,633,557,1.968,1.514,0.632,0.0,0.0
u_decoder,1679,1491,1.972,1.166,0.508,0.0,0.0
g_finger[1] chip banks,1075,420,0.766,0.319,0.486,1.064,0.0
g_finger[2] chip banks,1077,420,0.777,0.319,0.469,1.064,0.0
g_finger[0] chip banks,1075,420,0.736,0.319,0.449,1.064,0.0
g_finger[0],521,462,1.691,0.943,0.496,0.0,0.0
g_finger[1],511,456,1.63,0.926,0.484,0.0,0.0
g_finger[2],515,456,1.586,0.926,0.426,0.0,0.0
u_input,263,253,0.698,0.555,0.321,0.0,0.0
u_llrs,112,28,0.071,0.037,0.068,0.692,0.0
u_estimator,395,357,0.473,0.423,0.198,0.0,0.0
u_sequencer,168,162,0.234,0.204,0.205,0.0,0.0
u_register_port,125,119,0.257,0.22,0.11,0.0,0.0
u_metrics,282,65,0.052,0.028,0.064,0.248,0.0
u_output,75,69,0.153,0.153,0.112,0.0,0.0
u_extrinsics,146,17,0.032,0.018,0.069,0.098,0.0
u_combiner,29,26,0.138,0.071,0.029,0.0,0.0
u_estimates,263,49,0.027,0.015,0.057,0.053,0.0
u_encoder,179,170,0.055,0.033,0.036,0.0,0.0
u_core_reset_sync,3,2,0.01,0.008,0.009,0.0,0.0
u_core_reset_port_sync,2,2,0.004,0.004,0.002,0.0,0.0
u_port_reset_sync,2,2,0.004,0.004,0.002,0.0,0.0
u_decoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_encoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_front_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
