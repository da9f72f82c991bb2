# Own checks beyond the signoff command, on the final databases of both levels

BANK_BUILD    ?= build/l15_bank
TOP_BUILD     ?= build/l15_top
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA      = sta -no_splash -exit -threads $(CHECK_THREADS)

# Inputs
# Both flows extract one SPEF for every corner, since the kit has one set of rules. A SPEF name may hold
# % for the corner. The scan bench reads the bank's final netlist once it exists, and the placed one until
# then, and shifts the bank's four chains alone and then all 40 chains of the top.
CHECK_BANK_ODB     ?= $(BANK_BUILD)/final.odb
CHECK_TOP_ODB      ?= $(TOP_BUILD)/final.odb
CHECK_BANK_NETLIST ?= $(BANK_BUILD)/final.v
CHECK_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
CHECK_BANK_SPEF    ?= $(BANK_BUILD)/final.spef
CHECK_TOP_SPEF     ?= $(TOP_BUILD)/final.spef
CHECK_SCAN_NETLIST ?= $(if $(wildcard $(BANK_BUILD)/final.v),$(BANK_BUILD)/final.v,$(BANK_BUILD)/place.v)
CHECK_SCAN_LEVELS  ?= bank top

CHECK_SCAN_bank   = $(CHECK_SCAN_NETLIST)
CHECK_SCAN_top    = $(CHECK_TOP_NETLIST) $(CHECK_SCAN_NETLIST)
CHECK_FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
                    $(foreach corner,SS FF,$(subst %,$(corner),$(CHECK_TOP_SPEF) $(CHECK_BANK_SPEF)))
CHECK_FLAT        = CHECK_BUILD=$(CHECK_BUILD) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_BANK_NETLIST=$(CHECK_BANK_NETLIST)

# One tool session: its log under CHECK_BUILD and its PASS and FAIL lines on the terminal. A session
# that exits non-zero or prints none of them fails the target, after the target's other sessions.
check_session = $(2) > $(CHECK_BUILD)/$(1).log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL) ' $(CHECK_BUILD)/$(1).log || { tail -20 $(CHECK_BUILD)/$(1).log; failed=1; };
check_start = @mkdir -p $(CHECK_BUILD); failed=0;

.PHONY: check-scan-shift check-utilization check-slvt check-keepout check-ir check-clock check-flat-timing

check-scan-shift: $(foreach level,$(CHECK_SCAN_LEVELS),$(CHECK_SCAN_$(level)))
	$(check_start) $(foreach level,$(CHECK_SCAN_LEVELS),$(call check_session,scan_$(level),python3 scripts/check_scan_shift.py \
	  --level $(level) $(addprefix --netlist ,$(CHECK_SCAN_$(level))) --build $(CHECK_BUILD)/scan --threads $(CHECK_THREADS))) \
	  exit $$failed

check-utilization: $(CHECK_BANK_ODB) $(CHECK_TOP_ODB)
	$(check_start) $(call check_session,utilization,CHECK_BANK_ODB=$(CHECK_BANK_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/check_utilization.tcl) exit $$failed

check-slvt: $(CHECK_BANK_ODB) $(CHECK_TOP_ODB)
	$(check_start) $(call check_session,slvt,CHECK_BANK_ODB=$(CHECK_BANK_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl) exit $$failed

check-keepout: $(CHECK_TOP_ODB)
	$(check_start) $(call check_session,keepout,CHECK_TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_keepout.tcl) exit $$failed

check-ir: $(CHECK_TOP_ODB) signoff/l15_top_bumps.toml signoff/l15_top.limits.toml
	$(check_start) $(call check_session,ir,CHECK_BUILD=$(CHECK_BUILD) CHECK_TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) scripts/check_ir_generator.tcl) exit $$failed

# Flat sessions, one corner each: insertion and skew at SS and FF, and setup and hold at SS and FF in
# both modes
check-clock: $(CHECK_FLAT_INPUTS)
	$(check_start) $(foreach corner,SS FF,$(call check_session,clock_$(corner),$(CHECK_FLAT) CHECK_CORNER=$(corner) \
	  CHECK_TOP_SPEF=$(subst %,$(corner),$(CHECK_TOP_SPEF)) CHECK_BANK_SPEF=$(subst %,$(corner),$(CHECK_BANK_SPEF)) \
	  $(CHECK_STA) scripts/check_clock.tcl)) exit $$failed

check-flat-timing: $(CHECK_FLAT_INPUTS)
	$(check_start) $(foreach mode,func shift,$(foreach corner,SS FF,$(call check_session,flat_$(mode)_$(corner),$(CHECK_FLAT) \
	  SIGNOFF_MODE=$(mode) CHECK_CORNER=$(corner) CHECK_TOP_SPEF=$(subst %,$(corner),$(CHECK_TOP_SPEF)) \
	  CHECK_BANK_SPEF=$(subst %,$(corner),$(CHECK_BANK_SPEF)) $(CHECK_STA) scripts/check_flat_timing.tcl))) exit $$failed

# Generator pins, resets, link_clk and port slacks for the integration notes, one corner a session. The
# layout is read as it is and never rebuilt from here, so the database is no prerequisite.
CHECK_REPORT_CORNERS ?= SS TT FF
CHECK_BANK_LIB       ?= views/l15_bank/l15_bank_%.lib
CHECK_IR_LOG         ?= $(CHECK_BUILD)/ir.log
CHECK_KEEPOUT_LOG    ?= $(CHECK_BUILD)/keepout.log

.PHONY: clock-interface-report

clock-interface-report:
	$(check_start) $(foreach corner,$(CHECK_REPORT_CORNERS),$(call check_session,clock_interface_$(corner),CHECK_CORNER=$(corner) \
	  CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_TOP_SPEF=$(subst %,$(corner),$(CHECK_TOP_SPEF)) \
	  CHECK_BANK_LIB=$(subst %,$(corner),$(CHECK_BANK_LIB)) CHECK_IR_LOG=$(CHECK_IR_LOG) CHECK_KEEPOUT_LOG=$(CHECK_KEEPOUT_LOG) \
	  $(CHECK_OPENROAD) scripts/clock_interface_report.tcl)) \
	  grep -h '^ITEM ' $(foreach corner,$(CHECK_REPORT_CORNERS),$(CHECK_BUILD)/clock_interface_$(corner).log); exit $$failed
