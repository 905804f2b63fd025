# Chongqing-PCS build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/flow.mk
-include flow/pcs_bank/stages.mk
-include tools/checks.mk
-include tests/checks.mk

all: synth pnr pictures

# Function checks on the sources
bench:
	$(SIGNOFF) run signoff/pcs_bank.toml --only lock,design,bench

# Constraints of each level before routing
early: early-lane early-bank

early-lane: $(PNR_DIR)/pcs_lane/6_detail_place.def
	$(SIGNOFF) run signoff/pcs_lane.toml --early $<

early-bank: $(BANK_NETLIST)
	$(SIGNOFF) run signoff/pcs_bank.toml --early $<

# Floorplan and scan targets of the flow that CI runs
check-floorplan-ci: $(PNR_DIR)/pcs_lane/6_detail_place.def
	$(PYTHON) scripts/check_floorplan.py pcs_lane --def $<

# Continuous integration
ci:
	bash scripts/ci.sh

.PHONY: all bench early early-lane early-bank check-floorplan-ci ci
