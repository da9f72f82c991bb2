# Kuchipudi-L15

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

-include flow/bank/bank.mk
-include flow/top/top.mk
-include model/murphi/murphi.mk
-include scripts/checks.mk
-include flow/handoff.mk

.PHONY: help ci xcheck signoff

ci:
	scripts/ci.sh

xcheck:
	tests/xcheck/run.sh

# Both levels to GDS, the hand-off views, the sign-off of each, then our own checks. Every step runs,
# and the target fails if any of them failed. The views come before the sign-off, whose rebuilt items
# compare them with the committed ones, and the bank's run before the top's, whose levels check reads it.
# SIGNOFF_ARGS goes to both runs, for example --record to write their figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff:
	@failed=0; \
	$(MAKE) bank-gds bank-abstract || failed=1; \
	$(MAKE) top-gds || failed=1; \
	$(MAKE) top-bumps-check || failed=1; \
	$(MAKE) handoff || failed=1; \
	signoff run signoff/l15_bank.toml -j 8 $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/l15_top.toml -j 8 $(SIGNOFF_ARGS) || failed=1; \
	for check in scan-shift utilization slvt keepout ir clock flat-timing; do \
	  $(MAKE) check-$$check || failed=1; \
	done; \
	exit $$failed

help:
	@echo "make ci       checks of every landing (README, Tests)"
	@echo "make model    Murphi protocol models (outside CI)"
	@echo "make signoff  both levels to GDS, their sign-off and our own checks (hours)"
	@echo "make bank-place, make top-place   a level through placement"
	@echo "make handoff  the hand-off views from both levels' final databases, in build/handoff"
	@echo "make clock-interface-report   the generator pins, resets and link_clk of a final top, for the integration notes"
