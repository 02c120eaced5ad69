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
