{
  "top": "hjp_partition",
  "files": [
    "rtl/common/hjp_pkg.sv",
    "rtl/common/hjp_clock_gate.sv",
    "rtl/common/hjp_sram_256x128.sv",
    "rtl/common/hjp_sram_64x256.sv",
    "rtl/partition/hjp_row_reg.sv",
    "rtl/partition/hjp_csa.sv",
    "rtl/partition/hjp_hash_lane.sv",
    "rtl/partition/hjp_probe.sv",
    "rtl/partition/hjp_issue.sv",
    "rtl/partition/hjp_row_pool.sv",
    "rtl/partition/hjp_bank.sv",
    "rtl/partition/hjp_gather.sv",
    "rtl/partition/hjp_append.sv",
    "rtl/partition/hjp_compactor.sv",
    "rtl/partition/hjp_credit.sv",
    "rtl/partition/hjp_load_ctrl.sv",
    "rtl/partition/hjp_march.sv",
    "rtl/partition/hjp_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hjp_partition_tb",
    "files": [
      "macros/hjp_sram_fault_pkg.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeram7_64x256.sv",
      "model/hjp_ref_pkg.sv",
      "tb/common/hjp_tb_pkg.sv",
      "tb/common/hjp_clock_reset.sv",
      "tb/common/hjp_row_sink.sv",
      "tb/common/hjp_row_source.sv",
      "tb/common/hjp_tl_driver.sv",
      "tb/partition/hjp_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=conflict",
      "+test=compact",
      "+test=load",
      "+test=loadpark",
      "+test=config",
      "+test=r1_credits",
      "+test=backpressure",
      "+test=r4_age",
      "+test=reset",
      "+test=bist"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hjp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hjp_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}