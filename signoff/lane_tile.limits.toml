# Lane tile: the specification's limits for the hardened partition.
# Port budgets belong to the partition's own configuration.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 28,000 cells of one tile
cells = 56000

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# the tile's share of the 2% static drop; the top holds 1.3%
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

# outline at RTL freeze: 58% starting utilization of the frozen netlist after
# scan swap, with its margin ring (6,805 um2 at freeze)
[[goal]]
figure = "die_area_um2"
max = 6950.0
