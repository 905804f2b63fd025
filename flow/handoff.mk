# Hand-off views of the bank and the partition

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_CORNERS := slow typ fast
HANDOFF_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
HANDOFF_CHECK := $(PYTHON) scripts/handoff_check.py

# The routed files are read as they stand. A prerequisite on them, even an order-only one,
# would let make rerun the layout stages whenever their checksums in build/pnr/sums are newer.
HANDOFF_INPUTS := \
    $(foreach file,final.gds final.def final.odb final.v final.spef final_slow.spef final_fast.spef,$(PNR_DIR)/pcs_bank/$(file)) \
    $(foreach file,final.gds final.def final.v final_slow.spef final_typ.spef final_fast.spef,$(PNR_DIR)/pcs_lane/$(file)) \
    $(VIEWS_DIR)/pcs_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/pcs_lane_$(corner).lib)

# Bank extraction: the nominal file stands for the typical corner
HANDOFF_BANK_SPEF_slow := final_slow.spef
HANDOFF_BANK_SPEF_typ := final.spef
HANDOFF_BANK_SPEF_fast := final_fast.spef

# Write, check, then list the views
handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory check-handoff
	@commit=$$(git rev-parse --short HEAD); cd $(HANDOFF_DIR) && { \
	    echo "# Hand-off views of pcs_bank and pcs_lane, written by make handoff (flow/handoff.mk)"; \
	    echo "# from $(PNR_DIR) and $(VIEWS_DIR) at commit $$commit"; \
	    echo "# file bytes sha256"; \
	    for file in $$(find . -maxdepth 1 -type f ! -name MANIFEST.txt -printf '%f\n' | sort); do \
	        echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1)"; \
	    done; } > MANIFEST.txt
	@echo "handoff: wrote $(HANDOFF_DIR)/MANIFEST.txt with $$(grep -vc '^#' $(HANDOFF_DIR)/MANIFEST.txt) files"

handoff-views:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	    [ -f $$file ] || { echo "handoff: missing $$file (make pnr writes it)"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: copying GDS, netlists, SPEF and the partition's views"
	@for level in pcs_bank pcs_lane; do \
	    cp $(PNR_DIR)/$$level/final.gds $(HANDOFF_DIR)/$$level.gds; \
	    cp $(PNR_DIR)/$$level/final.v $(HANDOFF_DIR)/$$level.v; \
	done
	@$(foreach corner,$(HANDOFF_CORNERS), \
	    cp $(PNR_DIR)/pcs_bank/$(HANDOFF_BANK_SPEF_$(corner)) $(HANDOFF_DIR)/pcs_bank_$(corner).spef; \
	    cp $(PNR_DIR)/pcs_lane/final_$(corner).spef $(HANDOFF_DIR)/pcs_lane_$(corner).spef; \
	    cp $(VIEWS_DIR)/pcs_lane_$(corner).lib $(HANDOFF_DIR)/pcs_lane_$(corner).lib;)
	@cp $(VIEWS_DIR)/pcs_lane.lef $(HANDOFF_DIR)/pcs_lane.lef
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: pcs_bank abstract and timing view at the $$corner corner"; \
	    for mode in shift func; do \
	        HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_STEP=views HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	            $(LAYOUT_RUN) flow/pcs_bank/handoff.tcl > $(HANDOFF_LOGS)/pcs_bank_views_$${corner}_$$mode.log 2>&1 \
	            || { tail -n 30 $(HANDOFF_LOGS)/pcs_bank_views_$${corner}_$$mode.log; exit 1; }; \
	    done; \
	    $(PYTHON) flow/pcs_lane/view_insertion.py --pin scan_clk \
	        --insertion $(HANDOFF_DIR)/work/pcs_bank_shift_$$corner.lib $(HANDOFF_DIR)/pcs_bank_$$corner.lib || exit 1; \
	done
	@echo "handoff: pcs_bank constraints of each mode"
	@HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_STEP=constraints \
	    $(LAYOUT_RUN) flow/pcs_bank/handoff.tcl > $(HANDOFF_LOGS)/pcs_bank_constraints.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOGS)/pcs_bank_constraints.log; exit 1; }
	@echo "handoff: pcs_lane constraints of each mode"
	@HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	    $(LAYOUT_RUN) flow/pcs_lane/handoff.tcl > $(HANDOFF_LOGS)/pcs_lane_constraints.log 2>&1 \
	    || { tail -n 30 $(HANDOFF_LOGS)/pcs_lane_constraints.log; exit 1; }

# Time one view, linked into the bank netlist (partition) or a wrapper (bank), then compare
# its pins with the block's ports: level, corner, view, LEF, netlist, top, block netlist, folder
define handoff_check_lib
	HANDOFF_CORNER=$(2) HANDOFF_LIB=$(3) HANDOFF_LEF=$(4) HANDOFF_NETLIST=$(5) HANDOFF_TOP=$(6) \
	    HANDOFF_REPORT=$(8)/$(1)_$(2) $(LAYOUT_RUN) scripts/handoff_liberty.tcl > $(8)/$(1)_$(2)_timer.log 2>&1; \
	$(HANDOFF_CHECK) lib --lib $(3) --netlist $(7) --module $(1) --timer-log $(8)/$(1)_$(2)_timer.log \
	    > $(8)/$(1)_$(2)_lib.log 2>&1; status=$$?; cat $(8)/$(1)_$(2)_lib.log; (exit $$status)
endef

# Run a command that must end with the given status
define handoff_expect
	status=0; $(2) || status=$$?; \
	if [ $$status -ne $(1) ]; then echo "handoff: the check ended with status $$status, not $(1)"; exit 1; fi
endef

# Every check runs, and the target fails if any failed
check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; \
	for level in pcs_bank pcs_lane; do \
	    $(HANDOFF_CHECK) lef --lef $(HANDOFF_DIR)/$$level.lef --def $(PNR_DIR)/$$level/final.def || failed=1; \
	done; \
	$(HANDOFF_CHECK) wrapper --netlist $(HANDOFF_DIR)/pcs_bank.v --module pcs_bank \
	    --out $(HANDOFF_CHECKS)/pcs_bank_wrapper.v || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_check_lib,pcs_bank,$${corner},$(HANDOFF_DIR)/pcs_bank_$$corner.lib,$(HANDOFF_DIR)/pcs_bank.lef,$(HANDOFF_CHECKS)/pcs_bank_wrapper.v,pcs_bank_wrapper,$(HANDOFF_DIR)/pcs_bank.v,$(HANDOFF_CHECKS)) \
	        || failed=1; \
	    $(call handoff_check_lib,pcs_lane,$${corner},$(HANDOFF_DIR)/pcs_lane_$$corner.lib,$(HANDOFF_DIR)/pcs_lane.lef,$(HANDOFF_DIR)/pcs_bank.v,pcs_bank,$(HANDOFF_DIR)/pcs_lane.v,$(HANDOFF_CHECKS)) \
	        || failed=1; \
	done; \
	$(KLAYOUT_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_DIR)/pcs_bank.gds --top pcs_bank \
	    --top-layer TopMetal2 --layer-map $(HANDOFF_LAYER_MAP) || failed=1; \
	$(KLAYOUT_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_DIR)/pcs_lane.gds --top pcs_lane \
	    --top-layer TopMetal1 --layer-map $(HANDOFF_LAYER_MAP) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "handoff: FAIL, see the lines above"; exit 1; fi; \
	echo "handoff: PASS, every check of both levels"

# Each check on its bad input, where it must fail with the faults listed beside the input.
# A fault ends a check with status 1, a missing file or an unparsed line with status 2.
check-handoff-bad:
	@mkdir -p $(HANDOFF_CHECKS)/bad
	@echo "handoff: expecting the LEF check to fail on $(HANDOFF_BAD)/pcs_lane.lef"
	@$(call handoff_expect,1,$(HANDOFF_CHECK) lef --lef $(HANDOFF_BAD)/pcs_lane.lef --def $(HANDOFF_BAD)/pcs_lane.def \
	    > $(HANDOFF_CHECKS)/bad/lef.log 2>&1); cat $(HANDOFF_CHECKS)/bad/lef.log
	@echo "handoff: expecting the Liberty check to fail on $(HANDOFF_BAD)/pcs_lane_slow.lib"
	@$(call handoff_expect,1,{ $(call handoff_check_lib,pcs_lane,slow,$(HANDOFF_BAD)/pcs_lane_slow.lib,$(VIEWS_DIR)/pcs_lane.lef,$(PNR_DIR)/pcs_bank/final.v,pcs_bank,$(PNR_DIR)/pcs_lane/final.v,$(HANDOFF_CHECKS)/bad); })
	@echo "handoff: expecting the GDS check to fail on $(HANDOFF_BAD)/pcs_bank.gds.txt"
	@$(call handoff_expect,1,$(KLAYOUT_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_BAD)/pcs_bank.gds.txt \
	    --top pcs_bank --top-layer TopMetal2 --layer-map $(HANDOFF_LAYER_MAP) > $(HANDOFF_CHECKS)/bad/gds.log 2>&1); \
	    cat $(HANDOFF_CHECKS)/bad/gds.log
	@echo "handoff: expecting an unparsed line and a missing file to stop the checks"
	@$(call handoff_expect,2,$(HANDOFF_CHECK) lib --lib $(HANDOFF_BAD)/unparsed.lib --netlist $(PNR_DIR)/pcs_lane/final.v \
	    --module pcs_lane --timer-log $(HANDOFF_CHECKS)/bad/pcs_lane_slow_timer.log > $(HANDOFF_CHECKS)/bad/unparsed.log 2>&1); \
	    cat $(HANDOFF_CHECKS)/bad/unparsed.log
	@$(call handoff_expect,2,$(KLAYOUT_PYTHON) scripts/handoff_check.py gds --gds $(HANDOFF_BAD)/absent.gds --top pcs_bank \
	    --top-layer TopMetal2 --layer-map $(HANDOFF_LAYER_MAP) > $(HANDOFF_CHECKS)/bad/missing.log 2>&1); \
	    cat $(HANDOFF_CHECKS)/bad/missing.log
	@while IFS='|' read -r log line; do \
	    grep -qF -- "$$line" $(HANDOFF_CHECKS)/bad/$$log || { echo "handoff: $$log lacks: $$line"; exit 1; }; \
	done < $(HANDOFF_BAD)/expected.txt
	@echo "handoff: every check failed on its bad input as expected"

.PHONY: handoff handoff-views check-handoff check-handoff-bad
