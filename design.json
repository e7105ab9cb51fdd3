{
  "top": "brx_chip",
  "files": [
    "rtl/brx_sin_table.sv",
    "rtl/brx_clk_gate.sv",
    "rtl/brx_clk_mux.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_rst_sync.sv",
    "rtl/brx_sram_2p_512x32.sv",
    "rtl/brx_sram_2p_256x32.sv",
    "rtl/brx_sram_2p_256x16.sv",
    "rtl/brx_sram_1p_64x64.sv",
    "rtl/brx_sram_1p_2048x64.sv",
    "rtl/brx_clk_rst.sv",
    "rtl/smp_rx.sv",
    "rtl/dly_line.sv",
    "rtl/uw_det.sv",
    "rtl/uw_est.sv",
    "rtl/sym_store.sv",
    "rtl/sched.sv",
    "rtl/nco_rot.sv",
    "rtl/farrow.sv",
    "rtl/eq_lms.sv",
    "rtl/loops.sv",
    "rtl/demap.sv",
    "rtl/sb_tx.sv",
    "rtl/spi_regs.sv",
    "rtl/brx_core.sv",
    "rtl/brx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb.sv"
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
      "+test=mixed",
      "+test=all32 +case=all32,seed_kill",
      "+test=three_fast +case=three_fast,one_group,octave_edge,group_375k +latency",
      "+test=pair_loss +case=pair_loss_deep",
      "+test=overflow +seed=3 +case=store_full,overflow,queue_full",
      "+test=slip +case=slip,uw_in_data_a,uw_in_data_b,timing_late",
      "+test=queue_wait +case=queue_wait,handover_short,edf +latency",
      "+test=back_to_back +smp_ppm=200",
      "+test=resets +seed=7 +backlog=handover",
      "+test=uw_soft",
      "+test=spi +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brx_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}