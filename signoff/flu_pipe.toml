include = "signoff/flu_pipe.limits.toml"
design = "designs/flu_pipe.json"

[files]
synth = "build/flu_pipe/synth/synth.v"
def = "build/flu_pipe/final/final.def"
gds = "build/flu_pipe/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Partition budgets, derived from the top's timing in the partition's SDC:
# the top keeps 480 ps of each core cycle for its own register and wire.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports in shift: the tester's 890 ps and up to 600 um of top wire
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.02, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

[[mode]]
name = "func"
sdc = ["constraints/flu_pipe.sdc"]
vars = { FLU_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/flu_pipe.sdc"]
vars = { FLU_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/flu_pipe.sdc"]
vars = { FLU_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the functional comparison holds shift and the macro bypass off"

# the partition's own table bus and MBIST idle rules, which the top never exercises
[[extra_bench]]
top = "flu_pipe_tb"
files = ["tb/flu_fault_pkg.sv", "tb/flu_pipe_tb.sv"]
plusargs = ["+test=table_bus", "+test=bist_idle"]

# the broadcast write queue filled to its last array entries, in the
# initialization and under full header load, and every row looked up
[[extra_bench]]
top = "flu_pipe_queue_tb"
files = ["tb/flu_fault_pkg.sv", "tb/flu_ref_pkg.sv", "tb/flu_pipe_queue_tb.sv"]
plusargs = ["+test=queue"]

# every lookup on one reach bank, with back-to-back software reads of that
# bank and rows of it queued now and then: at most two forced slots in 32
# cycles, and every row written by its 32nd cycle of waiting
[[extra_bench]]
top = "flu_pipe_starve_tb"
files = ["tb/flu_fault_pkg.sv", "tb/flu_pipe_starve_tb.sv"]
plusargs = ["+test=starve", "+test=starve +seed=2"]
