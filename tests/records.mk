# Run records generated from a build

RESET_BUILD ?= build
RESET_WORK := build/checks_bank/reset_distribution
RESET_RECORD := runs/reset_distribution.rst
RESET_PICTURE := doc/images/pcs_lane_resets.png
RESET_BAD_CASE := tests/cases/reset_distribution_bad

# Highlighted nets exist only in the viewer's GUI mode
RESET_PICTURE_RUN ?= $(patsubst -exit,-gui -exit,$(PICTURE_RUN))

.PHONY: reset-record check-reset-record-bad

# Reset trees, their recovery and removal, and their wiring, from the build's routed levels
reset-record:
	@mkdir -p $(RESET_WORK)
	@echo "reset_distribution: build $(RESET_BUILD), log in $(RESET_WORK)/generator.log"
	@start=$$(date +%s); \
	RESET_BUILD=$(abspath $(RESET_BUILD)) RESET_WORK_DIR=$(abspath $(RESET_WORK)) \
	    $(LAYOUT_RUN) scripts/reset_distribution.tcl > $(RESET_WORK)/generator.log 2>&1; \
	status=$$?; grep "^reset_distribution:" $(RESET_WORK)/generator.log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(RESET_WORK)/generator.log; echo "reset-record: FAIL"; exit 1; fi; \
	$(PYTHON) scripts/reset_record.py $(RESET_WORK) --output $(RESET_RECORD) --picture ../$(RESET_PICTURE) \
	    --picture-nets $(RESET_WORK)/picture_nets.txt --run-time "$$(( $$(date +%s) - start )) s" || exit 1
	@PICTURE_LEVEL=pcs_lane PICTURE_DEF=$(RESET_BUILD)/pnr/pcs_lane/final.def PICTURE_PNG=$(RESET_PICTURE) \
	    PICTURE_WIDTH=500 PICTURE_NETS="$$(cat $(RESET_WORK)/picture_nets.txt)" \
	    $(RESET_PICTURE_RUN) scripts/picture.tcl > $(RESET_WORK)/picture.log 2>&1; \
	status=$$?; grep "^picture:" $(RESET_WORK)/picture.log; \
	if [ $$status -ne 0 ] || ! grep -q "^picture: wrote" $(RESET_WORK)/picture.log; then echo "reset-record: FAIL picture"; exit 1; fi
	@echo "reset-record: wrote $(RESET_RECORD) and $(RESET_PICTURE)"

# The partition netlist with its alignment synchronizer renamed away, which the generator must refuse
check-reset-record-bad:
	@mkdir -p $(RESET_WORK)/bad
	@test -f $(RESET_BUILD)/pnr/pcs_lane/final.v || { echo "check-reset-record-bad: FAIL, no $(RESET_BUILD)/pnr/pcs_lane/final.v"; exit 1; }
	@sed -f $(RESET_BAD_CASE)/rename_sync.sed $(RESET_BUILD)/pnr/pcs_lane/final.v > $(RESET_WORK)/bad/pcs_lane.v
	@# Keep the netlist's date, so that the same parasitics are chosen as for the build's own netlist
	@touch -r $(RESET_BUILD)/pnr/pcs_lane/final.v $(RESET_WORK)/bad/pcs_lane.v
	@echo "reset_distribution: expecting a failure on $(RESET_WORK)/bad/pcs_lane.v"
	@RESET_BUILD=$(abspath $(RESET_BUILD)) RESET_WORK_DIR=$(abspath $(RESET_WORK))/bad \
	    RESET_LANE_NETLIST=$(abspath $(RESET_WORK))/bad/pcs_lane.v \
	    $(LAYOUT_RUN) scripts/reset_distribution.tcl > $(RESET_WORK)/bad/generator.log 2>&1; \
	status=$$?; grep "^reset_distribution:" $(RESET_WORK)/bad/generator.log; \
	if [ $$status -eq 0 ]; then echo "check-reset-record-bad: FAIL, the generator passed"; exit 1; fi; \
	while read -r line; do \
	    grep -qxF -- "$$line" $(RESET_WORK)/bad/generator.log \
	        || { echo "check-reset-record-bad: FAIL, no line: $$line"; exit 1; }; \
	done < $(RESET_BAD_CASE)/expected.txt; \
	echo "check-reset-record-bad: PASS, the missing synchronizer was caught"
