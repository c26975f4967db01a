{
  "top": "dre_chip",
  "files": [
    "rtl/dre_sync.v",
    "rtl/dre_clock_gate.v",
    "rtl/dre_clock_mux.v",
    "rtl/dre_sram_256x32.v",
    "rtl/dre_sram_256x48.v",
    "rtl/dre_clocks.v",
    "rtl/dre_afe_port.v",
    "rtl/dre_cic.v",
    "rtl/dre_mac_lane.v",
    "rtl/dre_fir.v",
    "rtl/dre_lms.v",
    "rtl/dre_lookahead.v",
    "rtl/dre_crossfade.v",
    "rtl/dre_tdm.v",
    "rtl/dre_spi.v",
    "rtl/dre_regs.v",
    "rtl/dre_bist.v",
    "rtl/dre_core.v",
    "rtl/dre_afe.v",
    "rtl/dre_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.398,
      "target_ns": 7.398
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dre_chip_tb",
    "files": [
      "tb/dre_tb_pkg.sv",
      "tb/dre_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=coef_burst",
      "+test=bist",
      "+test=clip_tones",
      "+test=crossfade_12k",
      "+test=burst_l39",
      "+test=quiet_lms",
      "+test=step_neg",
      "+test=lms_20k",
      "+test=settings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dre_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "dre_afe"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}