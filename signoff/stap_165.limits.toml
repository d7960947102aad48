kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.0606
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "epoch_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[goal]]
figure = "bench_clocks_per_output"
max = 6.0

# K stays at 16 clocks, as in release 1.x, at every TAPS value, since the correlators time-stamp on it
[[goal]]
figure = "bench_max_latency_excess_clocks"
max = 16

[[goal]]
figure = "bench_min_latency_excess_clocks"
min = 16

[[goal]]
figure = "latency_excess_spread_clocks"
value = "bench_max_latency_excess_clocks - bench_min_latency_excess_clocks"
max = 0

# The 165 MHz grade keeps release 1.0's outline, 2596.32 x 665.28 um, so that a chip built on
# the 1.x abstract takes it unchanged.
[[goal]]
figure = "die_area_um2"
max = 1.7273e6

# Release 1.2's energy per sample on the workload (36.8 mW at 137.5 MHz, 44.2 mW scaled to
# 165 MHz) with 10% for the faster grade's drive and repair.
[[goal]]
figure = "power_mw"
max = 48.5
