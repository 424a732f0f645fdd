kind = "block"
kit = "asap7"
cells = 30000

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

[[timing.port]]
name = "pt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dep_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ingress_points_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mbist_cycles"
max = 49999

[[goal]]
figure = "die_area_um2"
max = 270000
