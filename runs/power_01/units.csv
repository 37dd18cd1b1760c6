unit,cells,flops,flop_mw,clock_pin_mw,tree_mw,macro_mw,logic_mw
u_transform,1383,1221,6.121,3.547,1.346,0.0,0.0
g_finger[0] chip banks,1068,417,2.209,1.892,1.156,1.317,0.0
g_finger[1] chip banks,1067,417,2.215,1.892,1.125,1.317,0.0
g_finger[2] chip banks,1070,417,2.235,1.892,1.013,1.317,0.0
top,29542,0,0.0,0.0,0.0,0.0,4.435
u_demapper,626,557,1.964,1.618,0.63,0.0,0.0
u_decoder,1676,1491,1.96,1.246,0.601,0.0,0.0
g_finger[1],515,456,1.917,1.325,0.6,0.0,0.0
g_finger[0],525,462,1.888,1.342,0.624,0.0,0.0
g_finger[2],507,456,1.843,1.325,0.528,0.0,0.0
u_input,264,253,1.291,1.148,0.56,0.0,0.0
u_estimator,403,357,1.001,1.037,0.418,0.0,0.0
u_sequencer,168,162,0.755,0.735,0.417,0.0,0.0
u_llrs,110,27,0.137,0.123,0.111,0.692,0.0
u_metrics,280,64,0.312,0.29,0.184,0.248,0.0
u_output,74,69,0.291,0.313,0.162,0.0,0.0
u_estimates,261,48,0.191,0.218,0.157,0.053,0.0
u_register_port,125,119,0.257,0.235,0.136,0.0,0.0
u_extrinsics,144,16,0.077,0.073,0.088,0.098,0.0
u_combiner,30,26,0.143,0.076,0.029,0.0,0.0
u_encoder,180,170,0.055,0.036,0.038,0.0,0.0
u_core_reset_sync,3,2,0.011,0.009,0.013,0.0,0.0
u_port_reset_sync,3,2,0.004,0.004,0.003,0.0,0.0
u_core_reset_port_sync,2,2,0.004,0.004,0.003,0.0,0.0
u_decoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_encoder_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
u_front_clock_gate,1,0,0.0,0.0,0.0,0.0,0.0
