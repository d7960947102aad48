{
  "top": "stap",
  "files": [
    "build/eco/src/rtl/stap_pkg.sv",
    "build/eco/src/rtl/stap_rst_sync.sv",
    "build/eco/src/rtl/stap_clock_gate.sv",
    "build/eco/src/rtl/stap_cmul.sv",
    "build/eco/src/rtl/stap_squarer.sv",
    "build/eco/src/rtl/stap_detector.sv",
    "build/eco/src/rtl/stap_floor_release.sv",
    "build/eco/src/rtl/stap_dly_ram.sv",
    "build/eco/src/rtl/stap_lane_cfg.sv",
    "build/eco/src/rtl/stap_lane_weights.sv",
    "build/eco/src/rtl/stap_lane.sv",
    "build/eco/src/rtl/stap_mask_ram.sv",
    "build/eco/src/rtl/stap_mask.sv",
    "build/eco/src/rtl/stap_slot.sv",
    "build/eco/src/rtl/stap_config.sv",
    "build/eco/src/rtl/stap_combiner.sv",
    "build/eco/src/rtl/stap_solver.sv",
    "build/eco/src/rtl/stap.sv"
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
    "top": "stap_tb",
    "files": [
      "build/eco/src/tb/stap_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/eco/src/tests/cases",
      "+case=adaptation_readback +cases=build/eco/src/tests/cases",
      "+case=fill_and_l_change +cases=build/eco/src/tests/cases",
      "+case=directed +cases=build/eco/src/tests/cases",
      "+case=lookahead +cases=build/eco/src/tests/cases",
      "+case=enables +cases=build/eco/src/tests/cases",
      "+case=guards +cases=build/eco/src/tests/cases",
      "+case=resets +cases=build/eco/src/tests/cases",
      "+case=floor_release +cases=build/eco/src/tests/cases",
      "+case=floor_release_noise +cases=build/eco/src/tests/cases",
      "+case=floor_release_runs +cases=build/eco/src/tests/cases",
      "+case=floor_release_events +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/stap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stap_func.sdc"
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
