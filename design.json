{
  "top": "organetto_gsp",
  "files": [
    "rtl/gsp_clock_gate.sv",
    "rtl/gsp_reset_sync.sv",
    "rtl/gsp_lite_clock.sv",
    "rtl/gsp_sram_tag.sv",
    "rtl/gsp_sram_line.sv",
    "rtl/gsp_sram_waiter.sv",
    "rtl/gsp_sram_tile.sv",
    "rtl/gsp_ingress.sv",
    "rtl/gsp_address.sv",
    "rtl/gsp_group_table.sv",
    "rtl/gsp_line_sort.sv",
    "rtl/gsp_issue.sv",
    "rtl/gsp_merge_table.sv",
    "rtl/gsp_l2_read.sv",
    "rtl/gsp_fill.sv",
    "rtl/gsp_fanout.sv",
    "rtl/gsp_convert.sv",
    "rtl/gsp_bank_xbar.sv",
    "rtl/gsp_tile_bank.sv",
    "rtl/gsp_fence.sv",
    "rtl/gsp_passthrough.sv",
    "rtl/gsp_csr.sv",
    "rtl/organetto_gsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "organetto_gsp_tb",
    "files": [
      "tb/gsp_bench_if.sv",
      "tb/gsp_bench_pkg.sv",
      "tb/gsp_l2_model.sv",
      "tb/gsp_lite_driver.sv",
      "tb/gsp_bench.sv",
      "tb/gsp_clock_controller.sv",
      "tb/organetto_gsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=throughput",
      "+test=workload",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=errors",
      "+test=interleave",
      "+test=ids",
      "+test=shader",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gsp_ref.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
