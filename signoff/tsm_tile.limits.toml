# Match tile: the specification's targets

kind = "block"
kit = "asap7"
cells = 48000            # twice the tile's estimate of 24,000 cells

[limits]
ir_drop_pct = 1          # tile share of the 3% per-rail limit; the top has 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Corners
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

# Clock in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sizing parameter
[[goal]]
figure = "bench_lanes"
min = 6
max = 10

# One pair every ceil(240 / LANES) cycles
[[goal]]
figure = "pair_interval_excess"
value = "bench_pair_interval - 240 / bench_lanes"
max = 0.99

# Frozen outline: 62.100 x 149.040 um, from the tile's cells at 58%
# utilization
[[goal]]
figure = "die_area_um2"
max = 9255.4
