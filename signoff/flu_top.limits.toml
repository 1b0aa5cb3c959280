# Doily-FLU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# cell switching core, south edge
[[timing.port]]
name = "hdr*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.578]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# link layer, north edge
[[timing.port]]
name = "rm_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# register access and test, west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one lookup a cycle in each of the four pipes: 4.5 G lookups/s at 1.125 GHz
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline frozen at 16 weight groups: 626.832 x 251.37 um, 2.49:1, channels at most 10 um
[[goal]]
figure = "die_area_um2"
max = 157567
