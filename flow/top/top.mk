# l15_top flow targets, included by the top-level Makefile
#
# Each stage is keyed on the content of its inputs: its key file holds their hashes and is rewritten
# only when one of them changes, so a stage runs again only when an input has really changed.

TOP_BUILD     ?= build/l15_top
TOP_THREADS   ?= 4
# The detailed router's stages run at their own pinned count, since its first iteration took 1 h 35 min at 8 threads
# and the whole route of top_route_60 2 h 24 min.
TOP_ROUTE_THREADS ?= 12
# The electrical ECO routes every signal net again, alone on the machine, at 12 threads.
TOP_ECO_ELECTRICAL_THREADS ?= 12
# The top is built on the bank's committed hand-off views, whose Liberty is written one corner a session
# on that corner's extraction; the bank's sign-off holds them equal to the views of its own build. Only
# the final stage waits for the bank's layout.
TOP_BANK_LEF  ?= views/l15_bank/l15_bank.lef
TOP_BANK_LIB  ?= views/l15_bank/l15_bank_SS.lib
TOP_BANK_GDS  ?= build/l15_bank/final.gds
# Detailed-route rounds and antenna repair rounds; with the thread count they are part of the route stage's key.
TOP_DRT_ITERS      ?= 64
TOP_ANTENNA_ROUNDS ?= 3
# The ECO's mode: "vt" repairs setup by Vt changes alone, which keep every wire; "repair" repairs slew, setup and
# hold and routes what changed, at most TOP_ECO_ROUTE_ITERS rounds; any other value copies the routed database.
# "vt" is the default since top_route_5, where the full repair's route left 12,332 markers after its first round
# against the 2,451 it started from.
TOP_ECO            ?= vt
TOP_ECO_ROUTE_ITERS ?= 24
# The electrical ECO (TOP_ECO_ELECTRICAL = 1) follows the Vt ECO; by default the final stage takes the Vt ECO's
# database. The tree stage now makes the synchronizer's clock buffer and the grid stage cuts the via stacks, so the
# ECO is kept outside the default chain; it runs on a database of the flow at commit 533d2a8.
TOP_ECO_ELECTRICAL ?= 0
TOP_FINAL_DB   = $(if $(filter 1,$(TOP_ECO_ELECTRICAL)),$(TOP_BUILD)/eco_electrical.odb,$(TOP_BUILD)/eco.odb)
TOP_ENV        = TOP_RESULTS=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB) \
                 TOP_BANK_GDS=$(TOP_BANK_GDS)
TOP_OPENROAD   = $(TOP_ENV) openroad -no_splash -exit -threads $(TOP_THREADS)
TOP_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/top/config.mk \
                 WORK_HOME=$(TOP_BUILD)/orfs NUM_CORES=$(TOP_THREADS) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_LIB=$(TOP_BANK_LIB)
TOP_RTL       ?= $(filter-out rtl/top/clkgen.v,$(sort $(wildcard rtl/top/*.v))) $(sort $(wildcard rtl/common/*.v))
TOP_MACROS     = $(TOP_BANK_LEF) $(TOP_BANK_LIB) macros/clkgen/clkgen.lef macros/clkgen/clkgen_ss.lib
TOP_KEYS       = $(TOP_BUILD)/keys
TOP_VIEWS      = $(TOP_MACROS) $(subst _SS.lib,_FF.lib,$(TOP_BANK_LIB)) macros/clkgen/clkgen_ff.lib

TOP_INPUTS_synth     = $(TOP_RTL) flow/top/config.mk constraints/l15_top.sdc $(TOP_MACROS)
TOP_INPUTS_floorplan = $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/views.tcl constraints/l15_top.sdc $(TOP_MACROS)
TOP_INPUTS_pdn       = $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl flow/top/eco_grid.tcl flow/top/views.tcl
TOP_INPUTS_global_place = $(TOP_BUILD)/pdn.odb flow/top/global_place.tcl flow/top/regions.tcl flow/top/views.tcl flow/top/clock_estimate.tcl constraints/l15_top.sdc
TOP_INPUTS_place     = $(TOP_BUILD)/global_place.odb flow/top/place.tcl flow/top/legalize.tcl flow/top/views.tcl flow/top/clock_estimate.tcl flow/top/congestion.tcl constraints/l15_top.sdc
TOP_INPUTS_cts       = $(TOP_BUILD)/place.odb flow/top/cts.tcl flow/top/legalize.tcl flow/top/corners.tcl constraints/l15_top.sdc $(TOP_VIEWS)
TOP_INPUTS_global_route = $(TOP_BUILD)/cts.odb flow/top/global_route.tcl flow/top/route_balance.tcl flow/top/buffer_chains.tcl flow/top/hold_pad.tcl flow/top/legalize.tcl flow/top/bank_routing_view.tcl flow/top/congestion.tcl flow/top/corners.tcl constraints/l15_top.sdc $(TOP_VIEWS)
TOP_INPUTS_route     = $(TOP_BUILD)/global_route.odb flow/top/route.tcl flow/top/corners.tcl constraints/l15_top.sdc $(TOP_VIEWS)
TOP_SETTINGS_route   = threads=$(TOP_ROUTE_THREADS) drt_iters=$(TOP_DRT_ITERS) antenna_rounds=$(TOP_ANTENNA_ROUNDS)
TOP_INPUTS_extract   = $(TOP_BUILD)/route.odb flow/top/extract.tcl flow/top/corners.tcl $(TOP_VIEWS)
TOP_SETTINGS_extract = threads=$(TOP_THREADS)
TOP_INPUTS_eco       = $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/top/eco.tcl flow/top/eco_apply.tcl flow/top/eco_route.tcl flow/top/corners.tcl constraints/l15_top.sdc $(TOP_VIEWS)
TOP_SETTINGS_eco     = threads=$(TOP_ROUTE_THREADS) eco=$(TOP_ECO) eco_route_iters=$(TOP_ECO_ROUTE_ITERS)
TOP_INPUTS_eco_electrical   = $(TOP_BUILD)/eco.odb $(TOP_BUILD)/route.spef flow/top/eco_electrical.tcl flow/top/eco_grid.tcl flow/top/eco_route.tcl flow/top/corners.tcl constraints/l15_top.sdc $(TOP_VIEWS)
TOP_SETTINGS_eco_electrical = threads=$(TOP_ECO_ELECTRICAL_THREADS) eco_route_iters=$(TOP_ECO_ROUTE_ITERS)
TOP_INPUTS_final     = $(TOP_FINAL_DB) flow/top/final.tcl flow/top/corners.tcl $(TOP_VIEWS) $(TOP_BANK_GDS)

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-extract top-eco top-eco-electrical top-final top-gds top-check top-image top-congestion-image top-layout-image top-bumps top-bumps-check TOP_FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-extract: $(TOP_BUILD)/route.spef
top-eco: $(TOP_BUILD)/eco.odb
top-eco-electrical: $(TOP_BUILD)/eco_electrical.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.odb

$(TOP_KEYS)/%.key: TOP_FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_INPUTS_$*); $(if $(TOP_SETTINGS_$*),echo '$(TOP_SETTINGS_$*)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each key is made after the stage before it, and changes only with that stage's content.
$(TOP_KEYS)/floorplan.key: $(TOP_BUILD)/synth.v
$(TOP_KEYS)/pdn.key: $(TOP_BUILD)/floorplan.odb
$(TOP_KEYS)/global_place.key: $(TOP_BUILD)/pdn.odb
$(TOP_KEYS)/place.key: $(TOP_BUILD)/global_place.odb
$(TOP_KEYS)/cts.key: $(TOP_BUILD)/place.odb
$(TOP_KEYS)/global_route.key: $(TOP_BUILD)/cts.odb
$(TOP_KEYS)/route.key: $(TOP_BUILD)/global_route.odb
$(TOP_KEYS)/extract.key: $(TOP_BUILD)/route.odb
$(TOP_KEYS)/eco.key: $(TOP_BUILD)/route.spef
$(TOP_KEYS)/eco_electrical.key: $(TOP_BUILD)/eco.odb
$(TOP_KEYS)/final.key: $(TOP_FINAL_DB)

# Synthesis
$(TOP_BUILD)/synth.v: $(TOP_KEYS)/synth.key
	$(TOP_ORFS) VERILOG_FILES="$(TOP_RTL)" clean_synth
	$(TOP_ORFS) VERILOG_FILES="$(TOP_RTL)" synth
	cp $(TOP_BUILD)/orfs/results/asap7/l15_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/l15_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# Floorplan, power grid and placement
$(TOP_BUILD)/floorplan.odb: $(TOP_KEYS)/floorplan.key
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }

$(TOP_BUILD)/pdn.odb: $(TOP_KEYS)/pdn.key
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || { tail -30 $(TOP_BUILD)/pdn.log; exit 1; }

$(TOP_BUILD)/global_place.odb: $(TOP_KEYS)/global_place.key
	$(TOP_OPENROAD) flow/top/global_place.tcl > $(TOP_BUILD)/global_place.log 2>&1 || { tail -30 $(TOP_BUILD)/global_place.log; exit 1; }

$(TOP_BUILD)/place.odb: $(TOP_KEYS)/place.key
	$(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }

# Clock tree, routing and the final database
$(TOP_BUILD)/cts.odb: $(TOP_KEYS)/cts.key
	$(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }

$(TOP_BUILD)/global_route.odb: $(TOP_KEYS)/global_route.key
	$(TOP_OPENROAD) flow/top/global_route.tcl > $(TOP_BUILD)/global_route.log 2>&1 || { tail -30 $(TOP_BUILD)/global_route.log; exit 1; }

$(TOP_BUILD)/route.odb: $(TOP_KEYS)/route.key
	TOP_THREADS=$(TOP_ROUTE_THREADS) TOP_DRT_ITERS=$(TOP_DRT_ITERS) TOP_ANTENNA_ROUNDS=$(TOP_ANTENNA_ROUNDS) $(TOP_ENV) openroad -no_splash -exit -threads $(TOP_ROUTE_THREADS) flow/top/route.tcl > $(TOP_BUILD)/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route.log; exit 1; }

# Extraction of the routed database, for the ECO's repair
$(TOP_BUILD)/route.spef: $(TOP_KEYS)/extract.key
	$(TOP_OPENROAD) flow/top/extract.tcl > $(TOP_BUILD)/extract.log 2>&1 || { tail -30 $(TOP_BUILD)/extract.log; exit 1; }

$(TOP_BUILD)/eco.odb: $(TOP_KEYS)/eco.key
	TOP_THREADS=$(TOP_ROUTE_THREADS) TOP_ECO=$(TOP_ECO) TOP_ECO_ROUTE_ITERS=$(TOP_ECO_ROUTE_ITERS) $(TOP_ENV) openroad -no_splash -exit -threads $(TOP_ROUTE_THREADS) flow/top/eco.tcl > $(TOP_BUILD)/eco.log 2>&1 || { tail -30 $(TOP_BUILD)/eco.log; exit 1; }

# Electrical ECO on the Vt ECO's database: the synchronizer's clock buffer, slew, and what setup and hold are left
$(TOP_BUILD)/eco_electrical.odb: $(TOP_KEYS)/eco_electrical.key
	TOP_THREADS=$(TOP_ECO_ELECTRICAL_THREADS) TOP_ECO_ROUTE_ITERS=$(TOP_ECO_ROUTE_ITERS) $(TOP_ENV) openroad -no_splash -exit -threads $(TOP_ECO_ELECTRICAL_THREADS) flow/top/eco_electrical.tcl > $(TOP_BUILD)/eco_electrical.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_electrical.log; exit 1; }

# final.v, final.spef, final.def and final.gds come with the database.
$(TOP_BUILD)/final.odb: $(TOP_KEYS)/final.key
	TOP_FINAL_DB=$(TOP_FINAL_DB) $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { tail -30 $(TOP_BUILD)/final.log; exit 1; }

$(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb

# Floorplan targets on the placed top
top-check: $(TOP_BUILD)/place.odb
	TOP_ODB=$(TOP_BUILD)/place.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_BUILD)/check.log 2>&1 || { grep -E '^(PASS|FAIL)' $(TOP_BUILD)/check.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(TOP_BUILD)/check.log

# Picture of the placed top
top-image: $(TOP_BUILD)/place.odb
	$(TOP_OPENROAD) flow/top/image.tcl > $(TOP_BUILD)/image.log 2>&1 || { tail -30 $(TOP_BUILD)/image.log; exit 1; }
	klayout -zz -r flow/top/image.py -rd boxes=$(TOP_BUILD)/place_boxes.txt -rd png=$(TOP_BUILD)/place.png

# Bumps as IR-drop sources for the sign-off configuration, from the grid
top-bumps: $(TOP_BUILD)/pdn.odb
	$(TOP_OPENROAD) flow/top/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 || { tail -30 $(TOP_BUILD)/bumps.log; exit 1; }

# The committed bumps must match the grid that was built, or the IR-drop sources miss its straps.
TOP_BUMPS_COMMITTED ?= signoff/l15_top_bumps.toml
top-bumps-check: $(TOP_BUILD)/pdn.odb
	TOP_BUMPS=$(TOP_BUILD)/bumps.toml $(TOP_OPENROAD) flow/top/bumps.tcl > $(TOP_BUILD)/bumps_check.log 2>&1 || { tail -30 $(TOP_BUILD)/bumps_check.log; exit 1; }
	@if diff -q $(TOP_BUILD)/bumps.toml $(TOP_BUMPS_COMMITTED) > /dev/null; then \
	  echo "PASS bumps: $(TOP_BUMPS_COMMITTED) matches the grid in $(TOP_BUILD)/pdn.odb"; \
	else \
	  echo "FAIL bumps: $(TOP_BUMPS_COMMITTED) differs from the grid in $(TOP_BUILD)/pdn.odb (make top-bumps)"; \
	  diff $(TOP_BUILD)/bumps.toml $(TOP_BUMPS_COMMITTED) | head -5; exit 1; \
	fi

# Pictures: the global route's congestion map and the final layout
top-congestion-image: $(TOP_BUILD)/global_route.odb
	klayout -zz -r scripts/congestion_image.py -rd csv=$(TOP_BUILD)/global_route_congestion.csv -rd png=$(TOP_BUILD)/global_route_congestion.png

top-layout-image: $(TOP_BUILD)/final.odb
	klayout -zz -r scripts/layout_image.py -rd gds=$(TOP_BUILD)/final.gds -rd png=$(TOP_BUILD)/final.png
