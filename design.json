{
  "top": "ppe",
  "files": [
    "rtl/ppe_sync.sv",
    "rtl/ppe_clkgate.sv",
    "rtl/ppe_test_mux.sv",
    "rtl/ppe_rst.sv",
    "rtl/ppe_sram512.sv",
    "rtl/ppe_sram256.sv",
    "rtl/ppe_axi.sv",
    "rtl/ppe_host.sv",
    "rtl/ppe_sched.sv",
    "rtl/ppe_din.sv",
    "rtl/ppe_map.sv",
    "rtl/ppe_su.sv",
    "rtl/ppe_search.sv",
    "rtl/ppe_pfe.sv",
    "rtl/ppe_hwy.sv",
    "rtl/ppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "axi_clk",
      "period_ns": 18.518,
      "target_ns": 18.518
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "model/ppe_model_pkg.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=din_overrun",
      "+test=highway",
      "+test=lines",
      "+test=core_reset",
      "+test=host_reset",
      "+test=host_grant",
      "+test=busy_writes",
      "+test=config_errors",
      "+test=full_scale",
      "+test=end_marker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppe_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
