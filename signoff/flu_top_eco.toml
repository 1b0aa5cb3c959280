# Release 1.1: the top after the link-drain ECO on the routed top of release
# 1.0.1, with the same locked limits
include = ["signoff/flu_top.limits.toml", "signoff/flu_top.power.toml"]
design = "designs/flu_top_eco.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flu_top_eco/synth/synth.v"
def = "build/flu_top_eco/final/final.def"
gds = "build/flu_top_eco/final/final.gds"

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


# The ECO starts from the routed 1.0.1 top. Ports, pins, outline, the place
# of every cell and partition and the clock tree stay as they were.
[frozen]
start = "build/flu_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the link drain adds 130 flops on the clock tree's leaves, and the logic that it replaces is swept"
except = [
  # new sinks of the top's tree: the drain flops and the hold count
  "u_link_drain.drain*",
  "u_core_access.hold_cycles*",
  # gates of the replaced cones, left without loads and removed
  "_3868_", "_3873_", "_3879_", "_3880_", "_3884_", "_3885_",
  "_3894_", "_3897_", "_3908_", "_3909_", "_3913_", "_3914_",
  "_3915_", "_3919_", "_3920_", "_3921_", "_3922_", "_3923_",
  "_3924_", "_3925_", "_4377_", "_4378_", "_4379_", "_4385_",
  "_4394_", "_4398_", "_4406_", "_4407_", "_4408_", "_4411_",
  "_4412_", "_4413_", "_4414_", "_4415_", "_4417_", "_4418_",
  "_4419_", "_4420_", "_4422_", "_4423_", "_4424_", "_4425_",
  "_4427_", "_4428_", "_4429_", "_4430_", "_4432_", "_4433_",
  "_4434_", "_4436_", "_4437_", "_4438_", "_4440_", "_4441_",
  "_4442_", "_4443_", "_4444_", "_4445_", "_4446_", "_4447_",
  "_4448_", "_4449_", "_4451_", "_4453_", "_4455_", "_4465_",
  "_4466_", "_4467_", "_4469_", "_4470_", "_4471_", "_4472_",
  "_4473_", "_4474_", "_4475_", "_4476_", "_4477_", "_4478_",
  "_4479_", "_4480_", "_4481_", "_4482_", "_4483_", "_4484_",
  "_4485_", "_4486_", "_4487_", "_4488_", "_4489_", "_4491_",
  "_4492_", "_4493_", "_4501_", "_4502_", "_4513_", "_4522_",
  "_4523_", "_4524_", "_4525_", "_4526_", "_4527_", "_4529_",
  "_4530_", "_4531_", "_4532_", "_4533_", "_4534_", "_4535_",
  "_4536_", "_4537_", "_4538_", "_4539_", "_4540_", "_4541_",
  "_4542_", "_4543_", "_4544_", "_4545_", "_4546_", "_4547_",
  "_4548_", "_4549_", "_4550_", "_4551_", "_4552_", "_4553_",
  "_4554_", "_4555_", "_4556_", "_4557_", "_4558_", "_4566_",
  "_4572_", "_4574_", "_4581_", "_4588_", "_4589_", "_4596_",
  "_4603_", "_4604_", "_4610_", "_4611_", "_4618_", "_4619_",
  "_4620_", "_4621_", "_4623_", "_4624_", "_4631_", "_4638_",
  "_4639_", "_4640_", "_4641_", "_4643_", "_4644_", "_4645_",
  "_4646_", "_4647_", "_4649_", "_4650_", "_4651_", "_4652_",
  "_4653_", "_4655_", "_4656_", "_4663_", "_4664_", "_4665_",
  "_4666_", "_4668_", "_4669_", "_4833_", "_4834_", "_4835_",
  "_4836_", "_4837_", "_4838_", "_4839_", "_4841_", "_4842_",
  "_4843_", "_4844_", "_4845_", "_4846_", "_4847_", "_4848_",
  "_4849_", "_4850_", "_4851_", "_4852_", "_4853_", "_4854_",
  "_4855_", "_4856_", "_4857_", "_4858_", "_4859_", "_4860_",
  "_4861_", "_4862_", "_4863_", "_4864_", "_4865_", "_4866_",
  "_4867_", "_4868_", "_4869_", "_4870_", "_4871_", "_4872_",
  "_4873_", "_4874_", "_4875_", "_4876_", "_4950_", "_4951_",
  "_4952_", "_4953_", "_4954_", "_4955_", "_4956_", "_5010_",
  "_5011_", "_5014_", "_5062_", "_5063_", "_5064_", "_5065_",
  "_5076_", "_5086_", "fanout4626", "fanout4627", "hold9568", "hold9569",
  "hold9781", "hold9782", "hold9783", "hold9784", "hold9785", "rebuffer2816",
  "rebuffer2887", "rebuffer2888", "rebuffer2889", "rebuffer2890", "rebuffer2891", "rebuffer2892",
  "rebuffer2897", "rebuffer2898", "rebuffer2901", "rebuffer2902",
]

# Figures of the ECO, bounded from the size of the change. Against the
# 1.0.1 synthesis, the new one has 598 more cells, and the cones of its 719
# changed registers and partition pins take 908 new cells and 908 new nets
# once the 266 values that the layout already has are reused. The added
# cells are bounded at half as much again for buffering and hold repair, no
# frozen cell may move, and the rerouted nets are bounded at twice the new
# nets and the about 800 existing nets whose pins change.
[[goal]]
figure = "cells_added"
max = 1362

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3400

# A LINK_DRAIN write reaches every header taken 2 or more cycles after its
# response, and none taken before it.
[[goal]]
figure = "bench_drain_latency_cycles"
min = 2
max = 2
