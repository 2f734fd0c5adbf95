{
  "top": "tsu",
  "files": [
    "rtl/tsu.sv",
    "rtl/tsu_bitonic4.sv",
    "rtl/tsu_bus_stage.sv",
    "rtl/tsu_cfg_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_dealer.sv",
    "rtl/tsu_flag_stage.sv",
    "rtl/tsu_lane.sv",
    "rtl/tsu_lane_compare.sv",
    "rtl/tsu_lane_ingest.sv",
    "rtl/tsu_lane_merge.sv",
    "rtl/tsu_lane_nodebuf.sv",
    "rtl/tsu_lane_result.sv",
    "rtl/tsu_lane_walk.sv",
    "rtl/tsu_node_arb.sv",
    "rtl/tsu_node_ret.sv",
    "rtl/tsu_query_in.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_result_merge.sv",
    "rtl/tsu_spine.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_sram_64x256.sv",
    "rtl/tsu_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone_lane",
      "+test=deal",
      "+test=result_rate",
      "+test=short",
      "+test=errors",
      "+test=core_reset",
      "+test=drain",
      "+test=pulse",
      "+test=reg_reset",
      "+test=random +seed=1 +rounds=3",
      "+test=crosscheck"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "tsu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}