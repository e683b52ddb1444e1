{
  "top": "mac_chip",
  "files": [
    "build/rev2/src/rtl/clock_gate.sv",
    "build/rev2/src/rtl/clock_mux.sv",
    "build/rev2/src/rtl/sync_2ff.sv",
    "build/rev2/src/rtl/reset_sync.sv",
    "build/rev2/src/rtl/hold_delay.sv",
    "build/rev2/src/rtl/sram_2p_256x32.sv",
    "build/rev2/src/rtl/sram_1p_256x32.sv",
    "build/rev2/src/rtl/sram_1p_64x64.sv",
    "build/rev2/src/rtl/lane_grant.sv",
    "build/rev2/src/rtl/lane_inflight.sv",
    "build/rev2/src/rtl/sched_lane.sv",
    "build/rev2/src/rtl/reset_ctrl.sv",
    "build/rev2/src/rtl/rx_if.sv",
    "build/rev2/src/rtl/report_rx.sv",
    "build/rev2/src/rtl/packer_fit.sv",
    "build/rev2/src/rtl/packer_span.sv",
    "build/rev2/src/rtl/frame_packer.sv",
    "build/rev2/src/rtl/tile_conv.sv",
    "build/rev2/src/rtl/lane_merge.sv",
    "build/rev2/src/rtl/poll_ctrl.sv",
    "build/rev2/src/rtl/desc_fmt.sv",
    "build/rev2/src/rtl/tx_if.sv",
    "build/rev2/src/rtl/ring_if.sv",
    "build/rev2/src/rtl/cfg_register.sv",
    "build/rev2/src/rtl/cfg_counter.sv",
    "build/rev2/src/rtl/cfg_regs.sv",
    "build/rev2/src/rtl/mac_chip.sv"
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
      "build/rev2/src/tb/mac_chip_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +cases=build/rev2/src/tests/cases",
      "+test=basic +cases=build/rev2/src/tests/cases",
      "+test=report_race +cases=build/rev2/src/tests/cases",
      "+test=history +cases=build/rev2/src/tests/cases",
      "+test=caps +cases=build/rev2/src/tests/cases",
      "+test=polling +cases=build/rev2/src/tests/cases",
      "+test=strobes +cases=build/rev2/src/tests/cases",
      "+test=reset_core +cases=build/rev2/src/tests/cases",
      "+test=reset_rx +cases=build/rev2/src/tests/cases",
      "+test=reset_pad +cases=build/rev2/src/tests/cases",
      "+test=ring +cases=build/rev2/src/tests/cases",
      "+test=random +seed=1 +cases=build/rev2/src/tests/cases"
    ],
    "data": [
      "build/rev2/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev2/src/model/mac_model.py",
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
