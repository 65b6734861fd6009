{
  "top": "llc_tag",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_count.sv",
    "rtl/sram_pred.sv",
    "rtl/req_ingress.sv",
    "rtl/req_queue.sv",
    "rtl/fill_ingress.sv",
    "rtl/victim_select.sv",
    "rtl/hit_predictor.sv",
    "rtl/tag_bank.sv",
    "rtl/resp_egress.sv",
    "rtl/cmd_egress.sv",
    "rtl/reg_port.sv",
    "rtl/reg_block.sv",
    "rtl/llc_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tb",
    "files": [
      "tb/llc_ref_model.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sameset",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=predictor",
      "+test=victim",
      "+test=registers",
      "+test=pending"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/llc_ref_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/llc_tag.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle_interleaved",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Effective Last-Level Cache Replacement and Bypass Policy Using Hit Count (Journal of Knowledge Information Technology and Systems, 2020), sections 3.1 to 3.4"
    ]
  }
}
