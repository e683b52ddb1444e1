{
  "top": "mac_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/hold_delay.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/lane_grant.sv",
    "rtl/lane_inflight.sv",
    "rtl/sched_lane.sv",
    "rtl/reset_ctrl.sv",
    "rtl/rx_if.sv",
    "rtl/report_rx.sv",
    "rtl/packer_fit.sv",
    "rtl/packer_span.sv",
    "rtl/frame_packer.sv",
    "rtl/tile_conv.sv",
    "rtl/lane_merge.sv",
    "rtl/poll_ctrl.sv",
    "rtl/desc_fmt.sv",
    "rtl/tx_if.sv",
    "rtl/ring_if.sv",
    "rtl/cfg_register.sv",
    "rtl/cfg_counter.sv",
    "rtl/cfg_regs.sv",
    "rtl/mac_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "rx_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "ring_clk",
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
    "top": "mac_chip_tb",
    "files": [
      "tb/mac_chip_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=report_race",
      "+test=history",
      "+test=caps",
      "+test=polling",
      "+test=strobes",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_pad",
      "+test=ring",
      "+test=random +seed=1"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mac_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sched_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mac_chip/config.mk",
    "sdc": [
      "constraints/mac_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_first_grant_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
