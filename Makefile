# Kuchipudi-L15

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

-include flow/bank/bank.mk
-include flow/top/top.mk
-include model/murphi/murphi.mk
-include scripts/checks.mk

.PHONY: help ci xcheck

ci:
	scripts/ci.sh

xcheck:
	tests/xcheck/run.sh

help:
	@echo "make ci       checks of every landing (README, Tests)"
	@echo "make model    Murphi protocol models (outside CI)"
	@echo "make bank-place, make top-place   a level through placement"
