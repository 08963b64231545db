{
  "top": "ane_top",
  "files": [
    "rtl/ane_clock_gate.sv",
    "rtl/ane_sync.sv",
    "rtl/ane_reset_sync.sv",
    "rtl/ane_sram_256x64.sv",
    "rtl/ane_sram_1024x32.sv",
    "rtl/ane_sincos.sv",
    "rtl/ane_apb.sv",
    "rtl/ane_regs.sv",
    "rtl/ane_poly.sv",
    "rtl/ane_enc_check.sv",
    "rtl/ane_enc_buffer.sv",
    "rtl/ane_enc_code.sv",
    "rtl/ane_enc.sv",
    "rtl/ane_path.sv",
    "rtl/ane_comb.sv",
    "rtl/ane_sched.sv",
    "rtl/ane_track.sv",
    "rtl/ane_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ane_tb",
    "files": [
      "model/ane_model.sv",
      "tb/ane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=resets",
      "+test=handshake",
      "+test=drift",
      "+test=epoch",
      "+test=plan",
      "+test=stats",
      "+test=overrun",
      "+test=window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ane_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
