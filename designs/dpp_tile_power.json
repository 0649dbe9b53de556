{
  "top": "dpp_tile",
  "files": [
    "build/eco/low_power/src/rtl/dpp_pkg.sv",
    "build/eco/low_power/src/rtl/dpp_clock_gate.sv",
    "build/eco/low_power/src/rtl/dpp_baseline.sv",
    "build/eco/low_power/src/rtl/dpp_tail.sv",
    "build/eco/low_power/src/rtl/dpp_wiener.sv",
    "build/eco/low_power/src/rtl/dpp_peak.sv",
    "build/eco/low_power/src/rtl/dpp_bins.sv",
    "build/eco/low_power/src/rtl/dpp_lane.sv",
    "build/eco/low_power/src/rtl/dpp_tile.sv"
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
      "tb/dpp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=arith",
      "+test=pole",
      "+test=strobe",
      "+test=converge",
      "+test=sharing",
      "+test=feedthrough",
      "+test=booth_a",
      "+test=booth_b",
      "+test=booth_c",
      "+test=booth_d",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpp_model.py",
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
