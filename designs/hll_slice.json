{
  "top": "hll_slice",
  "files": [],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/hll_model.py",
  "macros": ["fakeregfile_128x64", "hll_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/slice.mk", "sdc": ["constraints/hll_slice/func.sdc"]},
  "goal": {"figure": "ingest_keys_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
