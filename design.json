{
  "top": "hopt_chip",
  "files": [
    "rtl/hopt_reset_sync.v",
    "rtl/hopt_sync.v",
    "rtl/hopt_clock_gate.v",
    "rtl/hopt_sram_256x32.v",
    "rtl/hopt_sram_512x32.v",
    "rtl/hopt_sram_2p_256x32.v",
    "rtl/hopt_clock_monitor.v",
    "rtl/hopt_reset_ctrl.v",
    "rtl/hopt_rx_fifo.v",
    "rtl/hopt_frame.v",
    "rtl/hopt_slot_map.v",
    "rtl/hopt_ptr_interp.v",
    "rtl/hopt_ctx_rmw.v",
    "rtl/hopt_path_ctx.v",
    "rtl/hopt_tx_fifo.v",
    "rtl/hopt_poh.v",
    "rtl/hopt_trace.v",
    "rtl/hopt_delay_track.v",
    "rtl/hopt_counters.v",
    "rtl/hopt_spi.v",
    "rtl/hopt_regs.v",
    "rtl/hopt_mbist.v",
    "rtl/hopt_core.v",
    "rtl/hopt_chip.v"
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
    "files": ["model/hopt_model.sv", "tb/hopt_chip_tb.sv"],
    "inc": ["tb"],
    "seconds": 33,
    "plusargs": [
      "+test=workload",
      "+test=rate +rx_ns=8.695 +tx_ns=8.695",
      "+test=clocks",
      "+test=resets",
      "+test=bist",
      "+test=pointer",
      "+test=poh",
      "+test=c2_label",
      "+test=queues +rx_ns=8.695 +tx_ns=8.695",
      "+test=queues +justify=0",
      "+test=mf_boundary",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hopt_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hopt_chip_func.sdc"]},
  "goal": {"figure": "bench_peak_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
