# Yabby-TSM top level: the specification's targets

kind = "block"
kit = "asap7"
cells = 36000            # twice the top level's own estimate of 18,000 cells

[limits]
ir_drop_pct = 2          # top share of the 3% per-rail limit; the tile has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power, as the specification assumes
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x28 = 1.0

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

# Clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

# Clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Sector streams: both neighbours abut
[[timing.port]]
name = ["sa_*", "sb_*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 65]

# Merged-track stream
[[timing.port]]
name = ["mt_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Register ring, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.98
max = 5.02

# Frozen outline: 745.200 x 149.040 um, five tile heights wide, from the
# tile's cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 111065

# Sizing parameter
[[goal]]
figure = "bench_lanes"
min = 6
max = 10

# Throughput of the saturating workload
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 190

[[goal]]
figure = "pair_rate_efficiency"
value = "bench_pairs_per_kcycle * 0.03 / bench_lanes"
min = 0.95
