{
  "top": "tsu",
  "files": [
    "build/eco/order/src/rtl/tsu.sv",
    "build/eco/order/src/rtl/tsu_bitonic4.sv",
    "build/eco/order/src/rtl/tsu_bus_stage.sv",
    "build/eco/order/src/rtl/tsu_cfg_sync.sv",
    "build/eco/order/src/rtl/tsu_clock_gate.sv",
    "build/eco/order/src/rtl/tsu_dealer.sv",
    "build/eco/order/src/rtl/tsu_flag_stage.sv",
    "build/eco/order/src/rtl/tsu_lane.sv",
    "build/eco/order/src/rtl/tsu_lane_compare.sv",
    "build/eco/order/src/rtl/tsu_lane_ingest.sv",
    "build/eco/order/src/rtl/tsu_lane_merge.sv",
    "build/eco/order/src/rtl/tsu_lane_nodebuf.sv",
    "build/eco/order/src/rtl/tsu_lane_result.sv",
    "build/eco/order/src/rtl/tsu_lane_walk.sv",
    "build/eco/order/src/rtl/tsu_node_arb.sv",
    "build/eco/order/src/rtl/tsu_node_ret.sv",
    "build/eco/order/src/rtl/tsu_query_in.sv",
    "build/eco/order/src/rtl/tsu_regs.sv",
    "build/eco/order/src/rtl/tsu_reset_sync.sv",
    "build/eco/order/src/rtl/tsu_result_merge.sv",
    "build/eco/order/src/rtl/tsu_spine.sv",
    "build/eco/order/src/rtl/tsu_sram_256x64.sv",
    "build/eco/order/src/rtl/tsu_sram_64x256.sv",
    "build/eco/order/src/rtl/tsu_sync2.sv"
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
      "build/eco/order/src/tb/tsu_tb_pkg.sv",
      "build/eco/order/src/tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone_lane,order_stall,order_grant,order_far,order_edge",
      "+test=deal",
      "+test=result_rate",
      "+test=short",
      "+test=errors",
      "+test=core_reset",
      "+test=drain",
      "+test=pulse",
      "+test=reg_reset",
      "+test=random +seed=1 +rounds=3",
      "+test=crosscheck,coincide +coincide=1"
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
