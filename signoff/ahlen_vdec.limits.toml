kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 27.777
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = "afe_ch*"
modes = ["func"]
input_ns = [0.0, 6.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "lane*_d*"
modes = ["func"]
output_ns = [0.0, 6.0]
both_edges = true
against = "pin"

[[goal]]
figure = "bench_throughput_msps"
min = 216.0

# Die outline at 56% utilization of the frozen design: 12 macros of 416.64 x 336.46 um and
# 1.222 mm2 of cells over a 2,106.56 um wide core, with 370 um of pad ring on each side
[[goal]]
figure = "die_area_um2"
max = 9115000.0
