{
  "top": "stap_pair",
  "files": [
    "rtl/stap_pkg.sv",
    "rtl/stap_rst_sync.sv",
    "rtl/stap_clock_gate.sv",
    "rtl/stap_cmul.sv",
    "rtl/stap_squarer.sv",
    "rtl/stap_detector.sv",
    "rtl/stap_dly_ram.sv",
    "rtl/stap_lane_cfg.sv",
    "rtl/stap_lane_weights.sv",
    "rtl/stap_lane.sv",
    "rtl/stap_mask_ram.sv",
    "rtl/stap_mask.sv",
    "rtl/stap_slot.sv",
    "rtl/stap_config.sv",
    "rtl/stap_combiner.sv",
    "rtl/stap_solver.sv",
    "rtl/stap.sv",
    "rtl/stap_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.0606,
      "target_ns": 6.0606
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stap_pair_tb",
    "files": [
      "tb/stap_pair_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=chain",
      "+case=reset",
      "+case=workload",
      "+case=lookahead",
      "+case=staggered_lookahead",
      "+case=disable_element",
      "+case=gating_toggle",
      "+case=fill_and_l_change",
      "+case=preguard_limits",
      "+case=adaptation_readback",
      "+case=chain_corners",
      "+case=reset_midtraffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/stap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "stap"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stap_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
