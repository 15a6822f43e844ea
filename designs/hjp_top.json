{
  "top": "hjp_top",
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
    "rtl/partition/hjp_partition.sv",
    "rtl/common/hjp_sync.sv",
    "rtl/common/hjp_reset_sync.sv",
    "rtl/top/hjp_station.sv",
    "rtl/top/hjp_skid_buffer.sv",
    "rtl/top/hjp_load_dist.sv",
    "rtl/top/hjp_reset_ctrl.sv",
    "rtl/top/hjp_regfile.sv",
    "rtl/top/hjp_apb_bridge.sv",
    "rtl/top/hjp_bist_ctrl.sv",
    "rtl/top/hjp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hjp_top_tb",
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
      "tb/top/hjp_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_map",
      "+test=registers",
      "+test=tableload",
      "+test=r1",
      "+test=rout_link",
      "+test=reset_core_apb",
      "+test=reset_apb",
      "+test=reset_traffic",
      "+test=reset_min"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hjp_ref_pkg.sv",
  "macros": [
    "hjp_partition",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hjp_top/top.mk",
    "sdc": [
      "constraints/hjp_top.sdc"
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