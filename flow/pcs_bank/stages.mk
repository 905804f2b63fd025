# Bank stages from the clock tree to the GDS, and the bank's own checks

BANK_DIR := $(PNR_DIR)/pcs_bank
BANK_CHECKS := build/checks_bank
BANK_STAGE_INPUTS := flow/pcs_bank/bank.tcl tools/bank_hooks.tcl $(VIEWS_DIR)/pcs_lane_fast.lib
BANK_STAGES := 7_tree 7_cts 8_grt 9_route 10_eco final
KLAYOUT ?= klayout

$(eval $(call layout_stage,pcs_bank,7_tree,tree,$(BANK_DIR)/6_detail_place.def))
$(eval $(call layout_stage,pcs_bank,7_cts,cts,$(BANK_DIR)/7_tree.def))
$(eval $(call layout_stage,pcs_bank,8_grt,global_route,$(BANK_DIR)/7_cts.def))
$(eval $(call layout_stage,pcs_bank,9_route,route,$(BANK_DIR)/8_grt.def))
$(eval $(call layout_stage,pcs_bank,10_eco,eco,$(BANK_DIR)/9_route.def \
    $(PNR_DIR)/pcs_lane/views_port_insertion_fast.txt $(PNR_DIR)/pcs_lane/views_port_insertion_shift_fast.txt))
$(eval $(call layout_stage,pcs_bank,final,finish,$(BANK_DIR)/10_eco.def))

# The later stages also read the bank's procedures, the router options and the fast views
$(foreach stage,$(BANK_STAGES),$(eval $(BANK_DIR)/$(stage).def: $(call sums,$(BANK_STAGE_INPUTS))))

# GDS: the routed bank with the kit's cells and SRAMs and the routed partition
BANK_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
    $(PNR_DIR)/pcs_lane/final.gds

$(BANK_DIR)/final.gds: $(call sums,flow/pcs_bank/gds.py $(BANK_DIR)/final.def $(PNR_DIR)/pcs_lane/final.gds)
	@echo "layout: pcs_bank gds"
	@BANK_DEF=$(BANK_DIR)/final.def BANK_GDS=$@ BANK_GDS_CELLS="$(BANK_GDS_CELLS)" \
	    BANK_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(VIEWS_DIR)/pcs_lane.lef" \
	    $(KLAYOUT) -b -r flow/pcs_bank/gds.py > $(BANK_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(BANK_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(BANK_DIR)/logs/gds.log

pnr-pcs_bank-route: $(BANK_DIR)/final.def
pnr-pcs_bank-gds: $(BANK_DIR)/final.gds
pnr-pcs_bank: $(BANK_DIR)/final.gds

# Picture of the routed bank
$(PICTURE_DIR)/pcs_bank_routed.png: $(call sums,scripts/picture.tcl $(BANK_DIR)/final.def)
	@mkdir -p $(PICTURE_DIR)
	PICTURE_LEVEL=pcs_bank PICTURE_DEF=$(BANK_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=400 \
	    $(PICTURE_RUN) scripts/picture.tcl

pictures: $(PICTURE_DIR)/pcs_bank_routed.png

# Hold buffers of the routed bank by the path that each repairs
hold-classes: $(BANK_DIR)/final.def scripts/hold_classes.tcl
	@mkdir -p $(BANK_CHECKS)/logs
	@HOLD_OUTPUT=$(abspath $(BANK_CHECKS))/hold_classes.tsv $(LAYOUT_RUN) scripts/hold_classes.tcl \
	    > $(BANK_CHECKS)/logs/hold_classes.log 2>&1 || { tail -n 20 $(BANK_CHECKS)/logs/hold_classes.log; exit 1; }
	@grep "^hold_classes:" $(BANK_CHECKS)/logs/hold_classes.log

# Mean clock arrival at each partition's port registers against the bank's registers
level-skew: $(BANK_FLAT_INPUTS) scripts/level_skew.tcl
	@mkdir -p $(BANK_CHECKS)/logs
	@$(LAYOUT_RUN) scripts/level_skew.tcl > $(BANK_CHECKS)/logs/level_skew.log 2>&1 \
	    || { tail -n 20 $(BANK_CHECKS)/logs/level_skew.log; exit 1; }
	@grep "^level_skew:" $(BANK_CHECKS)/logs/level_skew.log

.PHONY: hold-classes level-skew

# Flat checks through both levels, from each level's final netlist and parasitics. The
# partition's files are read as they stand, and a missing one fails the check.
BANK_FLAT_INPUTS := $(BANK_DIR)/final.def scripts/flat_timing.tcl
FLAT_MODES := func shift

# Clock insertion and skew of every clock at every sink
check-clock-tree: $(BANK_FLAT_INPUTS) scripts/clock_tree.tcl
	@mkdir -p $(BANK_CHECKS)/logs
	@failed=0; for mode in $(FLAT_MODES); do \
	    FLAT_MODE=$$mode FLAT_REPORT_DIR=$(abspath $(BANK_CHECKS)) $(LAYOUT_RUN) scripts/clock_tree.tcl \
	        > $(BANK_CHECKS)/logs/clock_tree_$$mode.log 2>&1 || failed=1; \
	    grep "^clock_tree:" $(BANK_CHECKS)/logs/clock_tree_$$mode.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock_tree: FAIL"; exit 1; fi; echo "clock_tree: PASS"

# Flat setup and hold at both corners in each mode
check-flat-timing: $(BANK_FLAT_INPUTS)
	@mkdir -p $(BANK_CHECKS)/logs
	@failed=0; for mode in $(FLAT_MODES); do \
	    FLAT_MODE=$$mode FLAT_REPORT_DIR=$(abspath $(BANK_CHECKS)) $(LAYOUT_RUN) scripts/flat_timing.tcl \
	        > $(BANK_CHECKS)/logs/flat_timing_$$mode.log 2>&1 || failed=1; \
	    grep "^flat_timing:" $(BANK_CHECKS)/logs/flat_timing_$$mode.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; echo "flat_timing: PASS"

# Utilization of each level by the specification's definition
check-utilization: $(BANK_DIR)/final.def
	@$(PYTHON) scripts/utilization.py

# Each check on a faulty input, which it must fail
check-bank-scripts-test: $(BANK_FLAT_INPUTS) scripts/clock_tree.tcl
	@mkdir -p $(BANK_CHECKS)/bad
	@echo "checks: expecting clock_tree to fail with limits scaled to a thousandth"
	@! FLAT_REPORT_DIR=$(abspath $(BANK_CHECKS))/bad CLOCK_LIMIT_SCALE=0.001 \
	    $(LAYOUT_RUN) scripts/clock_tree.tcl > $(BANK_CHECKS)/bad/clock_tree.log 2>&1
	@grep "^clock_tree: FAIL" $(BANK_CHECKS)/bad/clock_tree.log
	@echo "checks: expecting flat_timing to fail with the placed bank netlist"
	@! FLAT_REPORT_DIR=$(abspath $(BANK_CHECKS))/bad FLAT_BANK_NETLIST=$(abspath $(BANK_DIR))/6_detail_place.v \
	    $(LAYOUT_RUN) scripts/flat_timing.tcl > $(BANK_CHECKS)/bad/flat_timing.log 2>&1
	@grep "^flat_timing: FAIL" $(BANK_CHECKS)/bad/flat_timing.log
	@echo "checks: expecting utilization to fail on the placed bank"
	@! $(PYTHON) scripts/utilization.py --bank-def $(BANK_DIR)/6_detail_place.def > $(BANK_CHECKS)/bad/utilization.log 2>&1
	@grep "^utilization: FAIL" $(BANK_CHECKS)/bad/utilization.log
	@echo "checks: every check failed on its faulty input"

check-bank: check-clock-tree check-flat-timing check-utilization

.PHONY: pnr-pcs_bank-route pnr-pcs_bank-gds check-clock-tree check-flat-timing check-utilization \
    check-bank-scripts-test check-bank
