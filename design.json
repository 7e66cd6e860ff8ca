{
  "top": "campbellite_chn",
  "files": [
    "rtl/chn_job_pkg.sv",
    "rtl/campbellite_chn.sv",
    "rtl/chn_accum.sv",
    "rtl/chn_addr_gen.sv",
    "rtl/chn_clock_gate.sv",
    "rtl/chn_engine.sv",
    "rtl/chn_frame_sched.sv",
    "rtl/chn_gather.sv",
    "rtl/chn_lanes.sv",
    "rtl/chn_mul_cs.sv",
    "rtl/chn_plan_seq.sv",
    "rtl/chn_preadd.sv",
    "rtl/chn_prefix_add.sv",
    "rtl/chn_reg_port_cfg.sv",
    "rtl/chn_reg_port_core.sv",
    "rtl/chn_regfile.sv",
    "rtl/chn_reset_sync.sv",
    "rtl/chn_round_sat.sv",
    "rtl/chn_sram_256x32.sv",
    "rtl/chn_sram_64x64.sv",
    "rtl/chn_stream_in.sv",
    "rtl/chn_stream_out.sv",
    "rtl/chn_sync.sv",
    "rtl/chn_writeback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "campbellite_chn_tb",
    "files": [
      "tb/campbellite_chn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lmix_a",
      "+test=lmix_b",
      "+test=lmix_c",
      "+test=saturate",
      "+test=impulse",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=collisions",
      "+test=stop_start",
      "+test=past_switch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chn_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/campbellite_chn.func.sdc"
    ]
  },
  "goal": {
    "figure": "input_interval_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
