kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.741
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "apr_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "ext_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 7.0

[[goal]]
figure = "bench_latency_cycles"
max = 900

[[goal]]
figure = "die_area_um2"
max = 318346
