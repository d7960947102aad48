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
period_ns = 7.2727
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

[[goal]]
figure = "bench_max_latency_excess_clocks"
max = 24

[[goal]]
figure = "latency_excess_spread_clocks"
value = "bench_max_latency_excess_clocks - bench_min_latency_excess_clocks"
max = 0

# Outline at the specification's starting utilization of 53%, from the first synthesis at
# TAPS 2 (659,092 um2 of cells and 226,081 um2 of SRAMs, a 4:1 core of about
# 2,585 x 646 um and a 5 to 8 um margin to the die), with 2.4% for the final netlist.
[[goal]]
figure = "die_area_um2"
max = 1.76e6
