{
  "top": "hll_partition",
  "files": [
    "rtl/hll_bank_arbiter.v",
    "rtl/hll_bank_pipeline.v",
    "rtl/hll_clock_gate.v",
    "rtl/hll_csd_multiplier.v",
    "rtl/hll_epoch_tracker.v",
    "rtl/hll_full_adder.v",
    "rtl/hll_half_adder.v",
    "rtl/hll_merge_reader.v",
    "rtl/hll_mixer.v",
    "rtl/hll_partition.v",
    "rtl/hll_rank_encoder.v",
    "rtl/hll_sketch_clear.v",
    "rtl/hll_sketch_memory.v",
    "rtl/hll_update_encoder.v",
    "rtl/hll_update_fifo.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/hll_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/hll_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "ingest_keys_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
