{
  "top": "maladeta",
  "files": [
    "build/eco2/src/rtl/afe_rx.v",
    "build/eco2/src/rtl/beamformer.v",
    "build/eco2/src/rtl/clock_gate.v",
    "build/eco2/src/rtl/clock_mux.v",
    "build/eco2/src/rtl/clock_reset.v",
    "build/eco2/src/rtl/config_ring.v",
    "build/eco2/src/rtl/delay_line.v",
    "build/eco2/src/rtl/echo_detector.v",
    "build/eco2/src/rtl/gate_tracker.v",
    "build/eco2/src/rtl/history.v",
    "build/eco2/src/rtl/law_table.v",
    "build/eco2/src/rtl/maladeta.v",
    "build/eco2/src/rtl/out_port.v",
    "build/eco2/src/rtl/pad_in.v",
    "build/eco2/src/rtl/pad_out.v",
    "build/eco2/src/rtl/pad_tri.v",
    "build/eco2/src/rtl/reset_sync.v",
    "build/eco2/src/rtl/run_table.v",
    "build/eco2/src/rtl/sequencer.v",
    "build/eco2/src/rtl/sram_256x32.v",
    "build/eco2/src/rtl/sram_512x16.v",
    "build/eco2/src/rtl/sram_512x64.v",
    "build/eco2/src/rtl/sync_2ff.v",
    "build/eco2/src/rtl/tap.v",
    "build/eco2/src/rtl/tvg.v",
    "build/eco2/src/rtl/ufd_core.v"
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
      "build/eco2/src/tb/ufd_model.sv",
      "build/eco2/src/tb/maladeta_tb.sv"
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
      "+test=test_mode",
      "+test=alarm_record",
      "+test=alarm_config",
      "+test=alarm_wait",
      "+test=idcode_v2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tb/ufd_model.sv",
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
