{
  "top": "magway_ilc",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ilink_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "magway_tb",
    "files": [
      "tb/magway_tb.sv"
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
      "+test=test_access +stagger_delays",
      "+test=mbist +sram_fault=u_core.u_ff[1].u_sram:40:stuck0,u_core.u_err[2].u_sram:17:coupling:300:100",
      "+test=drop_scan",
      "+test=coef_switch",
      "+test=link_errors",
      "+test=saturation",
      "+test=resets",
      "+test=halt_restart",
      "+test=commit_pending",
      "+test=short_scans",
      "+test=sequencer"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/magway_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles_at_six_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
