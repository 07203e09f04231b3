{
  "top": "dhz",
  "files": [
    "build/eco/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axil_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dhz_tb",
    "files": [
      "build/eco/src/tb/dhz_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=receiver +then=bypass +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco/src/tests/cases",
      "+test=backpressure +seed=2 +cases=build/eco/src/tests/cases",
      "+test=stalls +cases=build/eco/src/tests/cases",
      "+test=resets +then=reset_timing +cases=build/eco/src/tests/cases",
      "+test=settings +then=bank_reload +cases=build/eco/src/tests/cases",
      "+test=widths +cases=build/eco/src/tests/cases",
      "+test=short_frames +then=coef_depth +cases=build/eco/src/tests/cases",
      "+test=aborted +then=low_floor +cases=build/eco/src/tests/cases",
      "+test=collisions +then=extremes,reset_commands +cases=build/eco/src/tests/cases",
      "+test=large +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/dhz_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dhz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
