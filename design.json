{
  "top": "flu_top",
  "files": ["rtl/flu_pkg.sv", "rtl/common/*.sv", "rtl/pipe/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "aclk", "period_ns": 1.7778, "target_ns": 1.7778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "flu_tb",
    "files": ["tb/flu_fault_pkg.sv", "tb/flu_ref_pkg.sv", "tb/flu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lookup_vectors.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lookup +drain=basic", "+test=pointer", "+test=messages", "+test=keepalive", "+test=tables", "+test=mbist +drain=mbist", "+test=mbist_fault", "+test=reset_core +drain=reset_core", "+test=reset_axi +drain=reset_axi", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7", "+test=one_bank +drain=latency"]
  },
  "spec": "doc/plan.rst",
  "model": "model/flu_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "flu_pipe", "flu_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/flu_top/config.mk", "sdc": ["constraints/flu_top.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
