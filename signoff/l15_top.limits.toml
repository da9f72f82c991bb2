# Kuchipudi-L15 top level: limits from the requirements
kind = "block"
kit = "asap7"
cells = 36000                     # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 1.5                 # of the 2% per rail, the partitions keep 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: texture-unit invalidates, other texture-unit channels, L2 link
[[timing.port]]
name = ["tu*_inv_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tu*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw = { clkgen = 2.1 }       # 3 mA at the typical 0.7 V

# Throughput and latency, from the top-level testbench
[[goal]]
figure = "bench_words_per_cycle"
min = 7.8

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 10

[[goal]]
figure = "bench_max_droop_stall_cycles"
max = 3

# Outline fixed at RTL freeze: eight banks in two rows, 12 um channels, strips sized from their
# wire counts, 2.2:1
[[goal]]
figure = "die_area_um2"
max = 285000
