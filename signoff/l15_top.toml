# l15_top sign-off configuration
include = ["signoff/l15_top.limits.toml", "signoff/l15_top_bumps.toml"]
design = "designs/l15_top.json"
patience = 4

[vars]
top_build = "build/l15_top"
bank_abstract = "views/l15_bank"
bank_gds = "build/l15_bank/final.gds"
bank_report = "build/signoff/l15_bank/report.json"
handoff = "build/handoff"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l15_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l15_top.sdc"]

# Bank partition, from its own flow; its RTL stays among the top's design files
[[macro]]
name = "l15_bank"
lef = "$bank_abstract/l15_bank.lef"
gds = "$bank_gds"
report = "$bank_report"
lib = { SS = "$bank_abstract/l15_bank_SS.lib", TT = "$bank_abstract/l15_bank_TT.lib", FF = "$bank_abstract/l15_bank_FF.lib" }

# Clock generator, a black box with our own views
[[macro]]
name = "clkgen"
lef = "macros/clkgen/clkgen.lef"
lib = { SS = "macros/clkgen/clkgen_ss.lib", TT = "macros/clkgen/clkgen_tt.lib", FF = "macros/clkgen/clkgen_ff.lib" }
model = ["macros/clkgen/l15_clkgen_pkg.sv", "macros/clkgen/clkgen_model.v"]

# SRAMs inside the banks
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/l15_fault_pkg.sv", "macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# Reserved command bits
[[allow]]
what = "unread_input"
names = ["l2_cmd_data[42]", "l2_cmd_data[43]", "l2_cmd_data[44]", "l2_cmd_data[45]", "l2_cmd_data[46]", "l2_cmd_data[47]",
         "l2_cmd_data[48]", "l2_cmd_data[49]", "l2_cmd_data[50]", "l2_cmd_data[51]", "l2_cmd_data[52]", "l2_cmd_data[53]",
         "l2_cmd_data[54]", "l2_cmd_data[55]", "l2_cmd_data[56]", "l2_cmd_data[57]", "l2_cmd_data[58]", "l2_cmd_data[59]"]
reason = "no command reads bits 59 to 42: the widest argument is the line address in bits 41 to 0 and the opcode is bits 63 to 60 (interface, Commands)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, and scan_out is held at 0 in the RTL"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, taken through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkgen/lock"]
reason = "the generator's lock is asynchronous and enters a two-stage synchronizer"

[[crossing]]
scheme = "static"
from = ["u_clock.settings_q"]
to = ["u_clkgen/cfg"]
reason = "the settings are written on the core clock and held for two reference cycles before the generator leaves reset and captures them"

[[crossing]]
scheme = "reset"
from = ["cg_rst_n"]
reason = "the generator's reset is taken at once and released on ref_clk through the two-stage reset synchronizer before u_clkgen/rst_n, which the generator samples on ref_clk"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
reason = "scan data reaches a bank's chains only in shift mode, where test_clk clocks them; in the functional mode scan_en is 0, so the banks' scan flops never capture it"

# Coverage
[[coverage.exclude]]
module = "l15_fill_buffer"
text = ["default: begin"]
reason = "each entry's state holds one of its six codes after reset, and no transition leads to codes 6 and 7"

# Generator views as committed, against those that make handoff writes again from their script
[[rebuilt]]
committed = "macros/clkgen/clkgen.lef"
built = "$handoff/clkgen.lef"

[[rebuilt]]
committed = "macros/clkgen/clkgen_*.lib"
built = "$handoff/clkgen_*.lib"
