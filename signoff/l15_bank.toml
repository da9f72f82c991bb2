# l15_bank sign-off configuration
include = "signoff/l15_bank.limits.toml"
design = "designs/l15_bank.json"

[vars]
bank_build = "build/l15_bank"
handoff = "build/handoff"

[files]
synth = "$bank_build/synth.v"
odb = "$bank_build/final.odb"
gds = "$bank_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l15_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l15_bank_shift.sdc"]

# Port budgets: a port path gets 40% of the period inside the bank and 60% in the top
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/l15_fault_pkg.sv", "macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# The clock generator is in the top's testbench, where the bank is tested in place
[[macro]]
name = "clkgen"
model = ["macros/clkgen/l15_clkgen_pkg.sv", "macros/clkgen/clkgen_model.v"]

# Fill entries
[[allow]]
what = "constant_output"
names = ["miss_entry[2]"]
reason = "with FILL_ENTRIES at 4 the entry number needs two bits, and the port keeps three for FILL_ENTRIES up to 8"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and the chains stitched after global placement"

# Hand-off views, committed and built again by make handoff
[[rebuilt]]
committed = "views/l15_bank/l15_bank.lef"
built = "$handoff/l15_bank.lef"

[[rebuilt]]
committed = "views/l15_bank/l15_bank_*.lib"
built = "$handoff/l15_bank_*.lib"

[[rebuilt]]
committed = "views/l15_bank/l15_bank_budgets.csv"
built = "$handoff/l15_bank_budgets.csv"
