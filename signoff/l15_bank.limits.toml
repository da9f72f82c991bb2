# Kuchipudi-L15 bank partition: limits from the requirements
kind = "block"
kit = "asap7"
cells = 48000                     # twice the partition's own estimate of 24,000

[limits]
ir_drop_pct = 0.5                 # the partition's share of the 2% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw = { fakeram_256x128 = 1.5, fakeram7_64x256 = 1.0, fakeregfile_64x64 = 1.0 }

# Outline at 52% utilization, fixed at RTL freeze: 11,529 um2 of cells and SRAMs as routed
# give a 22,170 um2 core, and the die adds the pin margin
[[goal]]
figure = "die_area_um2"
min = 21700
max = 22700
