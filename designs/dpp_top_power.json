{
  "top": "dpp_top",
  "files": [
    "build/eco/low_power/src/rtl/dpp_pkg.sv",
    "build/eco/low_power/src/rtl/dpp_axi_slave.sv",
    "build/eco/low_power/src/rtl/dpp_baseline.sv",
    "build/eco/low_power/src/rtl/dpp_bins.sv",
    "build/eco/low_power/src/rtl/dpp_clock_gate.sv",
    "build/eco/low_power/src/rtl/dpp_clock_reset.sv",
    "build/eco/low_power/src/rtl/dpp_config_byte.sv",
    "build/eco/low_power/src/rtl/dpp_lane.sv",
    "build/eco/low_power/src/rtl/dpp_learned_writer.sv",
    "build/eco/low_power/src/rtl/dpp_line_buffer.sv",
    "build/eco/low_power/src/rtl/dpp_line_collector.sv",
    "build/eco/low_power/src/rtl/dpp_peak.sv",
    "build/eco/low_power/src/rtl/dpp_readout.sv",
    "build/eco/low_power/src/rtl/dpp_regs.sv",
    "build/eco/low_power/src/rtl/dpp_sram_256x32.sv",
    "build/eco/low_power/src/rtl/dpp_sram_256x64.sv",
    "build/eco/low_power/src/rtl/dpp_sync.sv",
    "build/eco/low_power/src/rtl/dpp_tail.sv",
    "build/eco/low_power/src/rtl/dpp_tile.sv",
    "build/eco/low_power/src/rtl/dpp_top.sv",
    "build/eco/low_power/src/rtl/dpp_trim_loader.sv",
    "build/eco/low_power/src/rtl/dpp_wiener.sv"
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
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dpp_top_tb",
    "files": [
      "tb/dpp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=drops",
      "+test=align",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=sram_reset",
      "+test=sharing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "dpp_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/dpp_top_flow.sdc"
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
