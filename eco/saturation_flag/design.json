{
  "top": "campbellite_chn",
  "files": [
    "build/eco/saturation_flag/source/rtl/chn_job_pkg.sv",
    "build/eco/saturation_flag/source/rtl/campbellite_chn.sv",
    "build/eco/saturation_flag/source/rtl/chn_accum.sv",
    "build/eco/saturation_flag/source/rtl/chn_addr_gen.sv",
    "build/eco/saturation_flag/source/rtl/chn_clock_gate.sv",
    "build/eco/saturation_flag/source/rtl/chn_engine.sv",
    "build/eco/saturation_flag/source/rtl/chn_frame_sched.sv",
    "build/eco/saturation_flag/source/rtl/chn_gather.sv",
    "build/eco/saturation_flag/source/rtl/chn_lanes.sv",
    "build/eco/saturation_flag/source/rtl/chn_mul_cs.sv",
    "build/eco/saturation_flag/source/rtl/chn_plan_seq.sv",
    "build/eco/saturation_flag/source/rtl/chn_preadd.sv",
    "build/eco/saturation_flag/source/rtl/chn_prefix_add.sv",
    "build/eco/saturation_flag/source/rtl/chn_reg_port_cfg.sv",
    "build/eco/saturation_flag/source/rtl/chn_reg_port_core.sv",
    "build/eco/saturation_flag/source/rtl/chn_regfile.sv",
    "build/eco/saturation_flag/source/rtl/chn_reset_sync.sv",
    "build/eco/saturation_flag/source/rtl/chn_round_sat.sv",
    "build/eco/saturation_flag/source/rtl/chn_sram_256x32.sv",
    "build/eco/saturation_flag/source/rtl/chn_sram_64x64.sv",
    "build/eco/saturation_flag/source/rtl/chn_stream_in.sv",
    "build/eco/saturation_flag/source/rtl/chn_stream_out.sv",
    "build/eco/saturation_flag/source/rtl/chn_sync.sv",
    "build/eco/saturation_flag/source/rtl/chn_writeback.sv"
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
      "build/eco/saturation_flag/source/tb/campbellite_chn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/saturation_flag/source/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lmix",
      "+test=saturate",
      "+test=impulse",
      "+test=backpressure",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=collisions",
      "+test=stop_start",
      "+test=past_switch",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/saturation_flag/source/model/chn_model.py",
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
