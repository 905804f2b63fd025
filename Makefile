# Chongqing-PCS build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/flow.mk
-include flow/pcs_bank/stages.mk
-include tools/checks.mk
-include tests/checks.mk
-include tests/records.mk
include flow/handoff.mk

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

# Receive latency split at the elastic buffer
check-latency:
	bash tests/latency/run.sh

# Every level from a clean checkout to GDS, then sign-off and the project's own checks
signoff: pnr pictures
	$(SIGNOFF) run signoff/pcs_lane.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/pcs_bank.toml $(SIGNOFF_FLAGS)
	$(MAKE) check-reset-x check-reset-x-bad check-latency
	$(MAKE) check-scan-flush check-scan-flush-bad SCAN_LANE_NETLIST=$(PNR_DIR)/pcs_lane/final.v \
	    SCAN_BANK_NETLIST=$(PNR_DIR)/pcs_bank/final.v
	$(MAKE) check-reset-x-netlist RESET_X_LANE_NETLIST=$(PNR_DIR)/pcs_lane/final.v RESET_X_BANK_NETLIST=$(PNR_DIR)/pcs_bank/final.v
	$(MAKE) check-bank check-bank-scripts-test check-floorplan check-floorplan-test

.PHONY: check-latency signoff
