# l15_bank flow targets, included by the top-level Makefile
#
# Each stage is keyed on the content of its inputs. A stage's key file holds the hashes of its inputs and is
# rewritten only when one of them changes, so a stage runs again only when an input has really changed.

BANK_BUILD    ?= build/l15_bank
# The signed-off bank (bank_route_8) was built at two threads, and the router's and the repair's results
# depend on the count, so a build from an empty folder at this count gives that bank again.
BANK_THREADS  ?= 2
BANK_OPENROAD  = BANK_BUILD=$(BANK_BUILD) openroad -no_splash -exit -threads $(BANK_THREADS)
BANK_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/bank/config.mk \
                 WORK_HOME=$(BANK_BUILD)/orfs NUM_CORES=$(BANK_THREADS)
BANK_RTL      ?= $(sort $(wildcard rtl/bank/*.v)) $(sort $(wildcard rtl/common/*.v))
BANK_KEYS      = $(BANK_BUILD)/keys
BANK_STAGE     = flow/bank/settings.tcl flow/bank/libs.tcl
BANK_SDC       = constraints/l15_bank_func.sdc flow/bank/flow_constraints.tcl

BANK_INPUTS_synth        = $(BANK_RTL) flow/bank/config.mk constraints/l15_bank_func.sdc
BANK_INPUTS_floorplan    = $(BANK_BUILD)/synth.v flow/bank/floorplan.tcl constraints/l15_bank_func.sdc $(BANK_STAGE)
BANK_INPUTS_pdn          = $(BANK_BUILD)/floorplan.odb flow/bank/pdn.tcl $(BANK_STAGE)
BANK_INPUTS_global_place = $(BANK_BUILD)/pdn.odb flow/bank/global_place.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_place        = $(BANK_BUILD)/global_place.odb flow/bank/place.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_cts          = $(BANK_BUILD)/place.odb flow/bank/cts.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_route        = $(BANK_BUILD)/cts.odb flow/bank/route.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_eco          = $(BANK_BUILD)/route.odb $(BANK_BUILD)/route.spef flow/bank/eco.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_final        = $(BANK_BUILD)/eco.odb flow/bank/final.tcl $(BANK_SDC) $(BANK_STAGE)
BANK_INPUTS_abstract     = $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef flow/bank/abstract.tcl constraints/l15_bank_func.sdc $(BANK_STAGE)

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-eco bank-final bank-gds bank-ci bank-abstract \
        bank-check bank-image bank-layout-image bank-abstract-placed FORCE

bank-synth: $(BANK_BUILD)/synth.v
bank-floorplan: $(BANK_BUILD)/pdn.odb
bank-place: $(BANK_BUILD)/place.odb
bank-cts: $(BANK_BUILD)/cts.odb
bank-route: $(BANK_BUILD)/route.odb
bank-eco: $(BANK_BUILD)/eco.odb
bank-final: $(BANK_BUILD)/final.odb
bank-gds: $(BANK_BUILD)/final.odb $(BANK_BUILD)/abstract/l15_bank_FF.lib

$(BANK_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(BANK_INPUTS_$*); $(if $(BANK_SETTINGS_$*),echo '$(BANK_SETTINGS_$*)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each key is made after the stage before it, and changes only with that stage's content.
$(BANK_KEYS)/floorplan.key: $(BANK_BUILD)/synth.v
$(BANK_KEYS)/pdn.key: $(BANK_BUILD)/floorplan.odb
$(BANK_KEYS)/global_place.key: $(BANK_BUILD)/pdn.odb
$(BANK_KEYS)/place.key: $(BANK_BUILD)/global_place.odb
$(BANK_KEYS)/cts.key: $(BANK_BUILD)/place.odb
$(BANK_KEYS)/route.key: $(BANK_BUILD)/cts.odb
$(BANK_KEYS)/eco.key: $(BANK_BUILD)/route.odb
$(BANK_KEYS)/final.key: $(BANK_BUILD)/eco.odb
$(BANK_KEYS)/abstract.key: $(BANK_BUILD)/final.odb

# Synthesis
$(BANK_BUILD)/synth.v: $(BANK_KEYS)/synth.key
	$(BANK_ORFS) VERILOG_FILES="$(BANK_RTL)" clean_synth
	$(BANK_ORFS) VERILOG_FILES="$(BANK_RTL)" synth
	cp $(BANK_BUILD)/orfs/results/asap7/l15_bank/base/1_2_yosys.v $@
	cp $(BANK_BUILD)/orfs/reports/asap7/l15_bank/base/synth_stat.txt $(BANK_BUILD)/synth_stat.txt

# Floorplan, power grid and placement
$(BANK_BUILD)/floorplan.odb: $(BANK_KEYS)/floorplan.key
	$(BANK_OPENROAD) flow/bank/floorplan.tcl > $(BANK_BUILD)/floorplan.log 2>&1 || { tail -30 $(BANK_BUILD)/floorplan.log; exit 1; }

$(BANK_BUILD)/pdn.odb: $(BANK_KEYS)/pdn.key
	$(BANK_OPENROAD) flow/bank/pdn.tcl > $(BANK_BUILD)/pdn.log 2>&1 || { tail -30 $(BANK_BUILD)/pdn.log; exit 1; }

$(BANK_BUILD)/global_place.odb: $(BANK_KEYS)/global_place.key
	$(BANK_OPENROAD) flow/bank/global_place.tcl > $(BANK_BUILD)/global_place.log 2>&1 || { tail -30 $(BANK_BUILD)/global_place.log; exit 1; }

$(BANK_BUILD)/place.odb: $(BANK_KEYS)/place.key
	$(BANK_OPENROAD) flow/bank/place.tcl > $(BANK_BUILD)/place.log 2>&1 || { tail -30 $(BANK_BUILD)/place.log; exit 1; }

# Clock tree, routing, ECO and the final layout
$(BANK_BUILD)/cts.odb: $(BANK_KEYS)/cts.key
	$(BANK_OPENROAD) flow/bank/cts.tcl > $(BANK_BUILD)/cts.log 2>&1 || { tail -30 $(BANK_BUILD)/cts.log; exit 1; }

# route.spef, extracted after the database is written, comes with it.
$(BANK_BUILD)/route.odb: $(BANK_KEYS)/route.key
	$(BANK_OPENROAD) flow/bank/route.tcl > $(BANK_BUILD)/route.log 2>&1 || { tail -30 $(BANK_BUILD)/route.log; exit 1; }

$(BANK_BUILD)/route.spef: $(BANK_BUILD)/route.odb

# One round by default, whose database is the stage's result. With BANK_ECO_ROUNDS=2 a second round repairs the
# first one's database on its extracted parasitics, and the clock-leaf work runs in the first unless BANK_ECO_LEAVES=0.
BANK_ECO_ROUNDS ?= 1
BANK_ECO_LEAVES ?= 1
BANK_SETTINGS_eco = eco_rounds=$(BANK_ECO_ROUNDS) eco_leaves=$(BANK_ECO_LEAVES)
$(BANK_BUILD)/eco.odb: $(BANK_KEYS)/eco.key
	BANK_ECO_ROUND=1 BANK_ECO_LEAVES=$(BANK_ECO_LEAVES) $(BANK_OPENROAD) flow/bank/eco.tcl > $(BANK_BUILD)/eco_1.log 2>&1 || { tail -30 $(BANK_BUILD)/eco_1.log; exit 1; }
	if [ $(BANK_ECO_ROUNDS) -gt 1 ]; then \
	  BANK_ECO_ROUND=2 BANK_ECO_LEAVES=$(BANK_ECO_LEAVES) $(BANK_OPENROAD) flow/bank/eco.tcl > $(BANK_BUILD)/eco.log 2>&1 || { tail -30 $(BANK_BUILD)/eco.log; exit 1; }; \
	else cp $(BANK_BUILD)/eco_1.odb $@; fi

# final.v, final.spef, final.def and final.gds come with the database.
$(BANK_BUILD)/final.odb: $(BANK_KEYS)/final.key
	$(BANK_OPENROAD) flow/bank/final.tcl > $(BANK_BUILD)/final.log 2>&1 || { tail -30 $(BANK_BUILD)/final.log; exit 1; }

$(BANK_BUILD)/final.spef $(BANK_BUILD)/final.v $(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb

# CI: the flow through global placement, then constraints, macros and supplies in both modes
bank-ci: $(BANK_BUILD)/global_place.odb
	BANK_MODE=func $(BANK_OPENROAD) flow/bank/ci_checks.tcl > $(BANK_BUILD)/ci_func.log 2>&1 || { tail -30 $(BANK_BUILD)/ci_func.log; exit 1; }
	BANK_MODE=shift $(BANK_OPENROAD) flow/bank/ci_checks.tcl > $(BANK_BUILD)/ci_shift.log 2>&1 || { tail -30 $(BANK_BUILD)/ci_shift.log; exit 1; }

# Floorplan and scan targets on the placed bank
bank-check: $(BANK_BUILD)/place.odb
	$(BANK_OPENROAD) scripts/check_bank_floorplan.tcl > $(BANK_BUILD)/check.log 2>&1 || { tail -30 $(BANK_BUILD)/check.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(BANK_BUILD)/check.log

# Abstract for the top from the routed bank: LEF once, then Liberty one corner a session, from the SDC without a
# driving cell and with the bank's extracted parasitics
bank-abstract: $(BANK_BUILD)/abstract/l15_bank_FF.lib

$(BANK_BUILD)/abstract/l15_bank_FF.lib: $(BANK_KEYS)/abstract.key
	BANK_VIEW=lef $(BANK_OPENROAD) flow/bank/abstract.tcl > $(BANK_BUILD)/abstract_lef.log 2>&1 || { tail -30 $(BANK_BUILD)/abstract_lef.log; exit 1; }
	for corner in SS TT FF; do \
	  BANK_VIEW=lib BANK_CORNER=$$corner BANK_ABSTRACT=1 $(BANK_OPENROAD) flow/bank/abstract.tcl \
	    > $(BANK_BUILD)/abstract_$$corner.log 2>&1 || { tail -30 $(BANK_BUILD)/abstract_$$corner.log; exit 1; }; \
	done

# Abstract from the placed bank with ideal clocks, for CI, which builds the bank only through placement
bank-abstract-placed: $(BANK_BUILD)/place.odb
	BANK_ABSTRACT_SOURCE=place BANK_VIEW=lef $(BANK_OPENROAD) flow/bank/abstract.tcl > $(BANK_BUILD)/abstract_placed_lef.log 2>&1 || { tail -30 $(BANK_BUILD)/abstract_placed_lef.log; exit 1; }
	for corner in SS TT FF; do \
	  BANK_ABSTRACT_SOURCE=place BANK_VIEW=lib BANK_CORNER=$$corner BANK_ABSTRACT=1 $(BANK_OPENROAD) flow/bank/abstract.tcl \
	    > $(BANK_BUILD)/abstract_placed_$$corner.log 2>&1 || { tail -30 $(BANK_BUILD)/abstract_placed_$$corner.log; exit 1; }; \
	done

# Picture of the placed bank
bank-image: $(BANK_BUILD)/place.odb
	$(BANK_OPENROAD) flow/bank/image.tcl > $(BANK_BUILD)/image.log 2>&1 || { tail -30 $(BANK_BUILD)/image.log; exit 1; }
	klayout -zz -r flow/bank/image.py -rd boxes=$(BANK_BUILD)/place_boxes.txt -rd png=$(BANK_BUILD)/place.png

# Picture of the final layout
bank-layout-image: $(BANK_BUILD)/final.odb
	klayout -zz -r scripts/layout_image.py -rd gds=$(BANK_BUILD)/final.gds -rd png=$(BANK_BUILD)/final.png
