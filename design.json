{
  "top": "fal",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "fal_tb",
    "files": ["tb/fal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=split", "+test=seeds +then=nco_ends", "+test=skew_ends +then=split_skew",
                 "+test=overrun", "+test=backpressure", "+test=ahb", "+test=reset_core",
                 "+test=reset_fabric", "+test=first_cycle", "+test=busy_writes"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fal_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/fal.func.sdc"]},
  "goal": {"figure": "bench_aligned_samples_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
