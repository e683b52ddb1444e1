{
  "top": "sched_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/lane_grant.sv",
    "rtl/lane_inflight.sv",
    "rtl/sched_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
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
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/hold_delay.sv",
      "rtl/sram_1p_64x64.sv",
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
      "rtl/mac_chip.sv",
      "tb/mac_chip_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
  "spec": "doc/specification.rst",
  "model": "model/mac_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sched_lane/config.mk",
    "sdc": [
      "constraints/sched_lane.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
