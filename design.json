{
  "top": "driftwood_demod",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/turbo_interleaver.sv",
    "rtl/input_unit.sv",
    "rtl/chip_bank.sv",
    "rtl/finger_unit.sv",
    "rtl/channel_estimator.sv",
    "rtl/combiner.sv",
    "rtl/hadamard_transform.sv",
    "rtl/demapper.sv",
    "rtl/siso_decoder.sv",
    "rtl/symbol_encoder.sv",
    "rtl/frame_sequencer.sv",
    "rtl/register_port.sv",
    "rtl/output_unit.sv",
    "rtl/driftwood_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "driftwood_demod_tb",
    "files": [
      "tb/tb_port_checker.sv",
      "tb/driftwood_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=east_stall",
      "+test=case +case=opposite,clean,noisy,marginal,dominant",
      "+test=core_reset",
      "+test=port_reset",
      "+test=reset_window",
      "+test=registers",
      "+test=protocol",
      "+test=test_mode",
      "+test=case +case=lock_random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/driftwood_demod_144.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}