{
  "top": "flow_cache",
  "files": [
    "rtl/fc_pkg.sv",
    "rtl/flow_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/reference.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_desc_per_cycle_new2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
