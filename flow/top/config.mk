# l15_top synthesis with ORFS; the banks and the clock generator are macros, and floorplan onwards
# runs from our own stages in this folder

export DESIGN_NAME     = l15_top
export DESIGN_NICKNAME = l15_top
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(filter-out rtl/top/clkgen.v,$(sort $(wildcard rtl/top/*.v))) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE        = constraints/l15_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Macros: the bank's abstract and the generator's views, slow corner
export ADDITIONAL_LEFS = $(TOP_BANK_LEF) macros/clkgen/clkgen.lef
export ADDITIONAL_LIBS = $(TOP_BANK_LIB) macros/clkgen/clkgen_ss.lib

# Synthesis at the slow corner
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT
# Without an adder map the counters and compares map to plain gates. With it, the L2 command's match
# into the miss buffers' counts went through three half adders and missed by 68 ps at placement.
export ADDER_MAP_FILE =
# State machines keep their encoding, so that the netlist compares register by register with the RTL.
export SYNTH_ARGS = -nofsm
export SYNTH_HIERARCHICAL     = 0
export SYNTH_REPEATABLE_BUILD = 1

# Plain flops must map to DFFHQN, which has a scan twin (SDFH), and not to DFFHQx4, which has none.
# The platform assigns this list with '=', so it is an override here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export SKIP_REPORT_METRICS = 1
