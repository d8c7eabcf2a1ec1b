{
  "top": "maladeta",
  "files": [
    "rtl/afe_rx.v",
    "rtl/beamformer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/config_ring.v",
    "rtl/delay_line.v",
    "rtl/echo_detector.v",
    "rtl/gate_tracker.v",
    "rtl/history.v",
    "rtl/law_table.v",
    "rtl/maladeta.v",
    "rtl/out_port.v",
    "rtl/pad_in.v",
    "rtl/pad_out.v",
    "rtl/pad_tri.v",
    "rtl/reset_sync.v",
    "rtl/run_table.v",
    "rtl/sequencer.v",
    "rtl/sram_256x32.v",
    "rtl/sram_512x16.v",
    "rtl/sram_512x64.v",
    "rtl/sync_2ff.v",
    "rtl/tap.v",
    "rtl/tvg.v",
    "rtl/ufd_core.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "afe0_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    },
    {
      "port": "afe1_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maladeta_tb",
    "files": [
      "tb/ufd_model.sv",
      "tb/maladeta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dec4",
      "+test=resets",
      "+test=idcode",
      "+test=afe",
      "+test=tables",
      "+test=entries",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ufd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_ascan_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
