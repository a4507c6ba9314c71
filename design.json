{
  "top": "lugworm_dec",
  "files": [
    "rtl/lugworm_dec.v",
    "rtl/occ.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_or.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/mod_capture.v",
    "rtl/corr_tree.v",
    "rtl/coef_bcast.v",
    "rtl/cic_dec4.v",
    "rtl/hb1_dec2.v",
    "rtl/hb2_dec2.v",
    "rtl/out_pack.v",
    "rtl/dly_line.v",
    "rtl/sram_2p_256x32.v",
    "rtl/use_count.v",
    "rtl/correlator.v",
    "rtl/estimator.v",
    "rtl/sram_1p_64x64.v",
    "rtl/cfg_sync.v",
    "rtl/stat_sync.v",
    "rtl/async_fifo.v",
    "rtl/axis_out.v",
    "rtl/ahb_regs.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_mod",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_mod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugworm_dec_tb",
    "files": [
      "tb/lugworm_dec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calibration",
      "+test=reset_mod",
      "+test=reset_h",
      "+test=backpressure",
      "+test=ahb +scan_clock",
      "+test=settings",
      "+test=frame",
      "+test=capture",
      "+test=drops_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lugworm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Theory-Driven Fixed-Point Arithmetic Design and Verification"
    ]
  }
}
