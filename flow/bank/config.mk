# l15_bank synthesis with ORFS; floorplan onwards runs from our own stages in this folder

export DESIGN_NAME     = l15_bank
export DESIGN_NICKNAME = l15_bank
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard rtl/bank/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE        = constraints/l15_bank_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# SRAMs: the kit's abstracts and typical-only timing
SRAMS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Synthesis at the slow corner
# LVT first gives LVT flops. With the stock adder map and Yosys's own ABC pass, the tag ECC mapped to long
# XOR chains through slow half adders, 275 ps short at placement, so both are off. State machines keep their
# encoding (-nofsm), since the sign-off's comparison with the RTL failed on the recoded ones.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS   = -noabc -nofsm
export SYNTH_HIERARCHICAL    = 0
export SYNTH_MEMORY_MAX_BITS = 8192
export SYNTH_REPEATABLE_BUILD = 1

# Plain flops must map to DFFHQN, which has a scan twin (SDFH), and not to DFFHQx4, which has none.
# The platform assigns this list with '=', so it is an override here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

export NUM_CORES ?= 6
export SKIP_REPORT_METRICS = 1
