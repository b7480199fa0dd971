{
  "top": "hopt_chip",
  "files": [
    "build/eco1/src/rtl/hopt_reset_sync.v",
    "build/eco1/src/rtl/hopt_sync.v",
    "build/eco1/src/rtl/hopt_clock_gate.v",
    "build/eco1/src/rtl/hopt_sram_256x32.v",
    "build/eco1/src/rtl/hopt_sram_512x32.v",
    "build/eco1/src/rtl/hopt_sram_2p_256x32.v",
    "build/eco1/src/rtl/hopt_clock_monitor.v",
    "build/eco1/src/rtl/hopt_reset_ctrl.v",
    "build/eco1/src/rtl/hopt_rx_fifo.v",
    "build/eco1/src/rtl/hopt_frame.v",
    "build/eco1/src/rtl/hopt_slot_map.v",
    "build/eco1/src/rtl/hopt_ptr_interp.v",
    "build/eco1/src/rtl/hopt_ctx_rmw.v",
    "build/eco1/src/rtl/hopt_path_ctx.v",
    "build/eco1/src/rtl/hopt_tx_fifo.v",
    "build/eco1/src/rtl/hopt_poh.v",
    "build/eco1/src/rtl/hopt_trace.v",
    "build/eco1/src/rtl/hopt_delay_track.v",
    "build/eco1/src/rtl/hopt_counters.v",
    "build/eco1/src/rtl/hopt_spi.v",
    "build/eco1/src/rtl/hopt_regs.v",
    "build/eco1/src/rtl/hopt_mbist.v",
    "build/eco1/src/rtl/hopt_core.v",
    "build/eco1/src/rtl/hopt_chip.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "rx_clk", "period_ns": 12.86, "target_ns": 12.86},
    {"port": "tx_clk", "period_ns": 12.86, "target_ns": 12.86}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hopt_chip_tb",
    "files": ["build/eco1/src/model/hopt_model.sv", "build/eco1/src/tb/hopt_chip_tb.sv"],
    "inc": ["build/eco1/src/tb"],
    "seconds": 33,
    "plusargs": [
      "+test=workload",
      "+test=rate +rx_ns=8.695 +tx_ns=8.695",
      "+test=clocks",
      "+test=resets",
      "+test=bist",
      "+test=pointer",
      "+test=poh",
      "+test=c2_label"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/hopt_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hopt_chip_func.sdc"]},
  "goal": {"figure": "bench_peak_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
