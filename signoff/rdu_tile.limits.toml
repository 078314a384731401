kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000

# the tile's share of the 3% static drop; the top has 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at RTL freeze: near square at 52% utilization, 89.2 x 89.6 um
[[goal]]
figure = "die_area_um2"
max = 8000
