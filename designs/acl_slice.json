{
  "top": "acl_slice",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_slice_attr_bank.sv",
    "rtl/acl_slice_compress.sv",
    "rtl/acl_slice_engine.sv",
    "rtl/acl_slice_lowest.sv",
    "rtl/acl_slice_match.sv",
    "rtl/acl_slice_rule.sv",
    "rtl/acl_slice_rule_node.sv",
    "rtl/acl_slice_rule_tree.sv",
    "rtl/acl_slice_valid_bits.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "acl_slice_tb",
    "files": [
      "model/acl_model_pkg.sv",
      "tb/acl_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sweep +tables=1 +seed=1",
      "+test=sweep +tables=2 +seed=2",
      "+test=sweep +tables=4 +seed=13",
      "+test=refuse +seed=3",
      "+test=bubble +seed=4",
      "+test=reset +seed=5",
      "+test=epoch +seed=6",
      "+test=workload +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acl_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}