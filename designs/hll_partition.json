{
  "top": "hll_partition",
  "files": [],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/hll_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/partition.mk", "sdc": ["constraints/hll_partition/func.sdc"]},
  "goal": {"figure": "ingest_keys_per_lane_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
