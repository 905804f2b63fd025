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
-include tests/spares.mk
include flow/handoff.mk
-include tools/power.mk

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

# Every level from a clean checkout to GDS, then sign-off and the project's own checks.
# Every step runs, and the target fails at the end if any failed.
SIGNOFF_NETLISTS := SCAN_LANE_NETLIST=$(PNR_DIR)/pcs_lane/final.v SCAN_BANK_NETLIST=$(PNR_DIR)/pcs_bank/final.v \
    RESET_X_LANE_NETLIST=$(PNR_DIR)/pcs_lane/final.v RESET_X_BANK_NETLIST=$(PNR_DIR)/pcs_bank/final.v
SIGNOFF_CHECKS := check-reset-x check-reset-x-bad check-latency check-scan-flush check-scan-flush-bad \
    check-reset-x-netlist check-bank check-bank-scripts-test check-floorplan check-floorplan-test \
    check-gate-assertions check-gate-assertions-bad check-gate-proofs check-gate-proofs-bad check-counter-skip \
    check-counter-skip-bad equiv-lane-gates equiv-lane-release-1-2 check-lane-lef check-lane-lef-bad check-bank-pins check-bank-pins-bad \
    check-spares check-spares-bad check-autoneg-early check-autoneg-early-bad

signoff: pnr pictures
	@failed=""; \
	for level in pcs_lane pcs_bank; do \
	    $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(SIGNOFF_NETLISTS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check ran, none failed"

.PHONY: check-latency signoff
