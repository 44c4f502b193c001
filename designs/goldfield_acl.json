{
  "top": "goldfield_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_ahb_regs.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_executor.sv",
    "rtl/acl_port_in.sv",
    "rtl/acl_port_out.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_slice_attr_bank.sv",
    "rtl/acl_slice_compress.sv",
    "rtl/acl_slice_engine.sv",
    "rtl/acl_slice_lowest.sv",
    "rtl/acl_slice_match.sv",
    "rtl/acl_slice_rule.sv",
    "rtl/acl_slice_rule_node.sv",
    "rtl/acl_slice_rule_tree.sv",
    "rtl/acl_slice_valid_bits.sv",
    "rtl/acl_spine.sv",
    "rtl/acl_sram.sv",
    "rtl/acl_station.sv",
    "rtl/acl_sync.sv",
    "rtl/goldfield_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "goldfield_acl_tb",
    "files": [
      "model/acl_model_pkg.sv",
      "tb/goldfield_acl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lookup",
      "+test=epoch",
      "+test=rewrite",
      "+test=refuse",
      "+test=bubble",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=handshake",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "acl_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
