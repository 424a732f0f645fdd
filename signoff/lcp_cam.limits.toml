kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.2

[[goal]]
figure = "bench_burst_points_per_kcycle"
min = 800

[[goal]]
figure = "die_area_um2"
max = 27800
