{
  "top": "dpp_tile",
  "files": [
    "build/eco/baseline_rounding/src/rtl/dpp_pkg.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_clock_gate.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_baseline.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_tail.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_wiener.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_peak.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_bins.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_lane.sv",
    "build/eco/baseline_rounding/src/rtl/dpp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpp_tile_tb",
    "files": [
      "build/eco/baseline_rounding/src/tb/dpp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/baseline_rounding/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=arith +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=pole +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=strobe +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=converge +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=sharing +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=feedthrough +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=booth_a +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=booth_b +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=booth_c +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=booth_d +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=saturation +cases=build/eco/baseline_rounding/src/tests/cases",
      "+test=rounding +cases=build/eco/baseline_rounding/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/baseline_rounding/src/model/dpp_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/dpp_tile_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
