{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_sram_1p512x32.sv",
    "rtl/rxfe_sram_2p256x32.sv",
    "rtl/rxfe_sram_1p256x32.sv",
    "rtl/rxfe_cmd.sv",
    "rtl/rxfe_mbist.sv",
    "rtl/rxfe_delay.sv",
    "rtl/rxfe_preamble.sv",
    "rtl/rxfe_iq_filter.sv",
    "rtl/rxfe_derotator.sv",
    "rtl/rxfe_twiddle.sv",
    "rtl/rxfe_fft.sv",
    "rtl/rxfe_equalizer.sv",
    "rtl/rxfe_reorder.sv",
    "rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=irr",
      "+test=multipath",
      "+test=ht",
      "+test=stalls",
      "+test=backtoback",
      "+test=marker_burst",
      "+test=commands",
      "+test=reset +seed=3",
      "+test=restart",
      "+test=bist",
      "+test=report_polling"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model/receiver.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxfe.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
