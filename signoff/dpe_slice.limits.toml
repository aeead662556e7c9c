kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_128x64 = 3.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# GOALS
[[goal]]
figure = "bench_hit_accepts_per_1000_cycles"
min = 1000

# OUTLINE
# 1.5:1 at 54% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 23910
