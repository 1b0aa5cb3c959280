# Doily-FLU reachability engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

# outline frozen at 16 weight groups: 87.048 x 214.11 um, 52% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 18638
