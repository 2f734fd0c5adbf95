{
  "top": "tsu_lane",
  "files": [
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_lane.sv",
    "rtl/tsu_lane_compare.sv",
    "rtl/tsu_lane_ingest.sv",
    "rtl/tsu_lane_merge.sv",
    "rtl/tsu_lane_nodebuf.sv",
    "rtl/tsu_lane_result.sv",
    "rtl/tsu_lane_walk.sv",
    "rtl/tsu_sram_256x64.sv",
    "rtl/tsu_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsu_tb",
    "files": [
      "rtl/tsu.sv",
      "rtl/tsu_bitonic4.sv",
      "rtl/tsu_bus_stage.sv",
      "rtl/tsu_cfg_sync.sv",
      "rtl/tsu_dealer.sv",
      "rtl/tsu_flag_stage.sv",
      "rtl/tsu_node_arb.sv",
      "rtl/tsu_node_ret.sv",
      "rtl/tsu_query_in.sv",
      "rtl/tsu_regs.sv",
      "rtl/tsu_reset_sync.sv",
      "rtl/tsu_result_merge.sv",
      "rtl/tsu_spine.sv",
      "rtl/tsu_sync2.sv",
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
      "+test=result_rate",
      "+test=short",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=crosscheck",
      "+test=crosscheck +verilator+rand+reset+2 +verilator+seed+4"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsu_lane.func.sdc"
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