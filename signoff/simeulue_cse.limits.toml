# Simeulue-CSE limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis with every macro active
[power]
macro_mw.fakeram7_2048x39 = 2.0
macro_mw.fakeram_256x128 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# West edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.45]

# East edge
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

# North edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]

# Throughput and latency from the testbench
[[goal]]
figure = "bench_accesses_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# Outline fixed at RTL freeze: 53% starting utilisation, twice as high as wide
[[goal]]
figure = "die_width_um"
min = 257.30
max = 257.32

[[goal]]
figure = "die_height_um"
min = 514.61
max = 514.63

[[goal]]
figure = "die_area_um2"
max = 132420
