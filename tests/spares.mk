# Spare cell checks

PYTHON ?= python3
PNR_DIR ?= build/pnr
SPARES_BAD := tests/cases/check_spares_bad

.PHONY: check-spares check-spares-bad

# Check both routed levels against their plans, the second even where the first fails. A
# metal-only fix names the spares it took in SPARES_TAKEN_LANE or SPARES_TAKEN_BANK.
check-spares:
	@failed=""; \
	for level in pcs_lane pcs_bank; do \
	    taken=""; \
	    if [ $$level = pcs_lane ] && [ -n "$(SPARES_TAKEN_LANE)" ]; then taken="--taken $(SPARES_TAKEN_LANE)"; fi; \
	    if [ $$level = pcs_bank ] && [ -n "$(SPARES_TAKEN_BANK)" ]; then taken="--taken $(SPARES_TAKEN_BANK)"; fi; \
	    $(PYTHON) scripts/check_spares.py $$level --plan $(PNR_DIR)/$$level/spares.txt \
	        --def $(PNR_DIR)/$$level/final.def --netlist $(PNR_DIR)/$$level/final.v $$taken || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares: FAIL on$$failed"; exit 1; fi; \
	echo "check-spares: PASS on pcs_lane and pcs_bank"

# Run the check on the bad case, which must fail with every fault listed beside it
check-spares-bad:
	@mkdir -p $(PNR_DIR)
	@echo "check_spares: expecting faults on $(SPARES_BAD)"
	@$(PYTHON) scripts/check_spares.py pcs_lane --settings $(SPARES_BAD)/settings.tcl --plan $(SPARES_BAD)/spares.txt \
	    --def $(SPARES_BAD)/pcs_lane.def --netlist $(SPARES_BAD)/pcs_lane.v --taken $(SPARES_BAD)/taken.txt \
	    > $(PNR_DIR)/check_spares_bad.log; \
	status=$$?; cat $(PNR_DIR)/check_spares_bad.log; \
	if [ $$status -ne 1 ]; then echo "check-spares-bad: FAIL, the bad case gave status $$status, not 1"; exit 1; fi; \
	while read -r line; do \
	    grep -qF -- "FAIL $$line" $(PNR_DIR)/check_spares_bad.log \
	        || { echo "check-spares-bad: FAIL, missing fault: $$line"; exit 1; }; \
	done < $(SPARES_BAD)/expected.txt; \
	echo "check-spares-bad: PASS, the bad case failed with all $$(grep -c . $(SPARES_BAD)/expected.txt) expected faults"
