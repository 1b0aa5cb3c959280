include = ["signoff/flu_top.limits.toml", "signoff/flu_top.power.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flu_top/synth/synth.v"
def = "build/flu_top/final/final.def"
gds = "build/flu_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Ports that the locked limits time in one set of modes only. In shift the
# functional ports keep their functional budgets, and in the functional
# modes the idle scan ports are timed as plain pins.
[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "res*"
modes = ["shift"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "rm_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[mode]]
name = "func"
sdc = ["constraints/flu_top.sdc"]
vars = { FLU_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/flu_top.sdc"]
vars = { FLU_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/flu_top.sdc"]
vars = { FLU_MODE = "shift" }

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte offset within a 32-bit register: every register access is a whole word, and the strobes select the bytes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the functional comparison holds shift, the AXI clock mux and the macro bypass in their functional state"

[[crossing]]
scheme = "synchroniser"
from = ["link_status"]
reason = "asynchronous status of the link layer, one two-flop synchronizer a link"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func", "mbist"]
reason = "AXI reset, asserted asynchronously and released through its synchronizer on aclk"

# hardened partitions; their views come from each partition's own routed
# database, one corner a session
[[macro]]
name = "flu_pipe"
lef = "build/flu_pipe/abstract/flu_pipe.lef"
gds = "build/flu_pipe/final/final.gds"
lib = { SS = "build/flu_pipe/abstract/flu_pipe_SS.lib", TT = "build/flu_pipe/abstract/flu_pipe_TT.lib", FF = "build/flu_pipe/abstract/flu_pipe_FF.lib" }

[[macro]]
name = "flu_engine"
lef = "build/flu_engine/abstract/flu_engine.lef"
gds = "build/flu_engine/final/final.gds"
lib = { SS = "build/flu_engine/abstract/flu_engine_SS.lib", TT = "build/flu_engine/abstract/flu_engine_TT.lib", FF = "build/flu_engine/abstract/flu_engine_FF.lib" }

# AXI4-Lite channels with address and data in either order, held
# responses, and the order of a table access against a read
[[extra_bench]]
top = "flu_axi_tb"
files = ["tb/flu_fault_pkg.sv", "tb/flu_axi_tb.sv"]
plusargs = ["+test=channels", "+test=channels +seed=2"]

# MBIST runs cut by a core reset in the drain, the March and the
# initialization, a core reset with the controller idle after a run, and an
# AXI reset in the March
[[extra_bench]]
top = "flu_mbist_reset_tb"
files = ["tb/flu_fault_pkg.sv", "tb/flu_ref_pkg.sv", "tb/flu_mbist_reset_tb.sv"]
plusargs = ["+test=core", "+test=axi"]

# A LINK_DRAIN write reaches every header taken 2 or more cycles after its
# response, and none taken before it.
[[goal]]
figure = "bench_drain_latency_cycles"
min = 2
max = 2

# Release 1.2: the clock gates bring the workload's power from 290.1 mW at
# release 1.1 to 275 mW or less, with the same workload and macro powers.
# Release 1.3's own target of 254.7 mW is judged by make tree-targets.
[[goal]]
figure = "power_mw"
max = 275
