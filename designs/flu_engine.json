{
  "top": "flu_engine",
  "files": ["rtl/flu_pkg.sv", "rtl/common/*.sv", "rtl/engine/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "flu_tb",
    "files": ["rtl/flu_pkg.sv", "rtl/common/*.sv", "rtl/pipe/*.sv", "rtl/engine/*.sv", "rtl/top/*.sv", "macros/fakeregfile_128x64.v", "tb/flu_fault_pkg.sv", "tb/flu_ref_pkg.sv", "tb/flu_tb.sv"],
    "inc": [],
    "data": ["tests/cases/lookup_vectors.hex"],
    "seconds": 40,
    "instance": "dut.u_engine",
    "plusargs": ["+test=workload", "+test=lookup", "+test=pointer", "+test=messages", "+test=keepalive", "+test=tables", "+test=mbist", "+test=mbist_fault", "+test=reset_core", "+test=reset_axi", "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7", "+test=one_bank"]
  },
  "spec": "doc/plan.rst",
  "model": "model/flu_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flu_engine/config.mk", "sdc": ["constraints/flu_engine.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
