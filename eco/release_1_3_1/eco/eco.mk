# Metal-only fix of release 1.3: slot map cleared on disparity errors after a slip

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RELEASED := $(wildcard rtl/*.sv tb/*.sv model/*.sv)

# Copy the released sources and apply the patches
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_RELEASED)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied.txt

.PHONY: eco-source

# The partition's own stage scripts run on the fix's databases from a tree whose build
# folder is the fix's, so that they stay exactly as released
ECO_LANE_DIR := $(ECO_DIR)/pnr/pcs_lane
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_FILES := $(wildcard flow/*.tcl flow/pcs_lane/*.tcl)

$(ECO_TREE)/ready.txt: $(ECO_TREE_FILES)
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/flow/pcs_lane $(ECO_TREE)/build/pnr $(ECO_LANE_DIR) $(ECO_DIR)/views
	@for file in $(ECO_TREE_FILES); do ln -s $(abspath $$file) $(ECO_TREE)/$$file; done
	@ln -s $(abspath constraints) $(ECO_TREE)/constraints
	@ln -s $(abspath $(ECO_LANE_DIR)) $(ECO_TREE)/build/pnr/pcs_lane
	@ln -s $(abspath $(ECO_DIR)/views) $(ECO_TREE)/build/views
	@echo $(ECO_TREE_FILES) > $@

# One stage of the fix: database, script, earlier database
define eco_lane_stage
$(ECO_LANE_DIR)/$(1).def: $(ECO_TREE)/ready.txt $(call sums,flow/pcs_lane/$(2).tcl flow/pcs_lane/settings.tcl \
    flow/pcs_lane/lane.tcl $(FLOW_SCRIPTS) $(pcs_lane_SDC) $(3))
	@mkdir -p $(ECO_LANE_DIR)/logs
	@echo "eco: pcs_lane $(2)"
	@start=$$$$(date +%s); \
	PNR_NETLIST=$(abspath $(ECO_LANE_NETLIST)) PNR_SDC=$(abspath $(pcs_lane_SDC)) \
	    $(LAYOUT_RUN) $(ECO_TREE)/flow/pcs_lane/$(2).tcl > $(ECO_LANE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO_LANE_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	echo "eco: pcs_lane $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Take the released database as the start
$(ECO_LANE_DIR)/0_release.odb: $(PNR_DIR)/pcs_lane/final.def
	@mkdir -p $(@D)
	cp $(PNR_DIR)/pcs_lane/final.odb $@

# Wire the spares and route the touched nets, then finish with the release's own script,
# which reads the stage before it as 9_eco
$(eval $(call eco_lane_stage,metal_eco,metal_eco,$(ECO_LANE_DIR)/0_release.odb))

$(ECO_LANE_DIR)/9_eco.odb: $(ECO_LANE_DIR)/metal_eco.def
	cp $(ECO_LANE_DIR)/metal_eco.odb $@

$(eval $(call eco_lane_stage,final,finish,$(ECO_LANE_DIR)/9_eco.odb))

$(ECO_LANE_DIR)/final.gds: $(call sums,flow/pcs_lane/gds.py $(ECO_LANE_DIR)/final.def)
	@echo "eco: pcs_lane gds"
	@LANE_DEF=$(ECO_LANE_DIR)/final.def LANE_GDS=$@ LANE_LEFS="$(LANE_LEFS)" \
	    LANE_GDS_CELLS="$(LANE_GDS_CELLS)" LANE_GDS_MAP=$(LANE_PLATFORM)/sg13g2.map \
	    $(KLAYOUT) -b -r flow/pcs_lane/gds.py > $(ECO_LANE_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LANE_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LANE_DIR)/logs/gds.log

eco-pnr-lane: $(ECO_LANE_DIR)/final.gds

.PHONY: eco-pnr-lane

# Partition views of the fix, one session for each corner and mode, as for the release
ECO_VIEWS_DIR := $(ECO_DIR)/views

$(ECO_VIEWS_DIR)/pcs_lane_%.lib: $(ECO_TREE)/ready.txt $(call sums,flow/pcs_lane/views.tcl flow/pcs_lane/view_insertion.py \
    flow/pcs_lane/view_balance.py flow/pcs_lane/settings.tcl $(FLOW_SCRIPTS) $(pcs_lane_SDC) $(ECO_LANE_DIR)/final.def)
	@mkdir -p $(ECO_LANE_DIR)/logs $(@D)
	@echo "eco: pcs_lane views at the $* corner"
	@for mode in layout shift func; do \
	    VIEW_CORNER=$* VIEW_MODE=$$mode PNR_SDC=$(abspath $(pcs_lane_SDC)) \
	        $(LAYOUT_RUN) $(ECO_TREE)/flow/pcs_lane/views.tcl > $(ECO_LANE_DIR)/logs/views_$*_$$mode.log 2>&1 \
	        || { tail -n 40 $(ECO_LANE_DIR)/logs/views_$*_$$mode.log; rm -f $@; exit 1; }; \
	done
	@$(PYTHON) flow/pcs_lane/view_insertion.py --pin scan_clk --insertion $(ECO_LANE_DIR)/views_shift_$*.lib $@ \
	    || { rm -f $@; exit 1; }
	@$(PYTHON) flow/pcs_lane/view_balance.py --insertion $(ECO_LANE_DIR)/views_port_insertion_$*.txt \
	    $(ECO_VIEWS_DIR)/pcs_lane_tree_$*.lib || { rm -f $@; exit 1; }

$(ECO_VIEWS_DIR)/pcs_lane.lef: $(ECO_VIEWS_DIR)/pcs_lane_slow.lib
	@test -f $@

eco-views-lane: $(ECO_VIEWS_DIR)/pcs_lane.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/pcs_lane_$(corner).lib)

# The partition's abstract must keep release 1.1's outline and pins, on which the bank was built
eco-check-lef: $(ECO_VIEWS_DIR)/pcs_lane.lef
	@$(PYTHON) scripts/lef_pins.py $(ECO_VIEWS_DIR)/pcs_lane.lef --compare $(LEF_TABLE) \
		&& echo "eco-check-lef: PASS" || { echo "eco-check-lef: FAIL"; exit 1; }

# The bank keeps release 1.3's database. The fix saves it as its own, with a first line
# that names it, so that the frozen check compares two files. Its GDS takes the fixed
# partition.
ECO_BANK_DIR := $(ECO_DIR)/pnr/pcs_bank

$(ECO_BANK_DIR)/final.def: $(call sums,$(BANK_DIR)/final.def)
	@mkdir -p $(@D)
	@{ echo "# pcs_bank of release 1.3.1: release 1.3's database, unchanged"; cat $(BANK_DIR)/final.def; } > $@
	@echo "eco: pcs_bank keeps release 1.3's database, saved as $@"

$(ECO_BANK_DIR)/final.gds: $(call sums,flow/pcs_bank/gds.py $(BANK_DIR)/final.def $(ECO_LANE_DIR)/final.gds) \
    $(ECO_VIEWS_DIR)/pcs_lane.lef
	@mkdir -p $(ECO_BANK_DIR)/logs
	@echo "eco: pcs_bank gds with the fixed partition"
	@BANK_DEF=$(BANK_DIR)/final.def BANK_GDS=$@ \
	    BANK_GDS_CELLS="$(filter-out $(PNR_DIR)/pcs_lane/final.gds,$(BANK_GDS_CELLS)) $(ECO_LANE_DIR)/final.gds" \
	    BANK_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(ECO_VIEWS_DIR)/pcs_lane.lef" \
	    $(KLAYOUT) -b -r flow/pcs_bank/gds.py > $(ECO_BANK_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_BANK_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_BANK_DIR)/logs/gds.log

eco-pnr: eco-synth eco-pnr-lane eco-views-lane $(ECO_BANK_DIR)/final.def $(ECO_BANK_DIR)/final.gds

.PHONY: eco-views-lane eco-check-lef eco-pnr

# The project's own checks on the fix's netlists: spares with the taken list, reset in four
# states on the patched RTL and the netlists, scan flush through every chain, flat clock
# trees, timing and level skew through both levels, utilization, floorplan, the partition's
# LEF and the routing changes. Each writes under build/eco.
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks BANK_CHECKS=$(ECO_DIR)/checks_bank \
    'reset_x_rtl=$(call design_files,eco/pcs_bank.json)' \
    RESET_X_LANE_NETLIST=$(ECO_LANE_DIR)/final.v RESET_X_BANK_NETLIST=$(BANK_DIR)/final.v \
    SCAN_LANE_NETLIST=$(ECO_LANE_DIR)/final.v SCAN_BANK_NETLIST=$(BANK_DIR)/final.v \
    SCAN_LANE_REPORT=$(PNR_DIR)/pcs_lane/reports/scan_chains.rpt SCAN_BANK_REPORT=$(BANK_DIR)/reports/scan_chains.rpt
ECO_FLAT_ENV := FLAT_LANE_NETLIST=$(abspath $(ECO_LANE_DIR)/final.v) FLAT_SIGNOFF_DIR=$(abspath $(ECO_DIR)/signoff_levels)
ECO_SIGNOFF_CHECKS := eco-check-spares eco-check-reset-x eco-check-scan-flush eco-check-flat eco-check-utilization \
    eco-check-floorplan eco-check-lef eco-check-routes

# The fix names the spares that it took; the bank's spares stay as released
eco-check-spares: $(ECO_LANE_DIR)/final.def
	@failed=""; \
	$(PYTHON) scripts/check_spares.py pcs_lane --plan $(PNR_DIR)/pcs_lane/spares.txt --def $(ECO_LANE_DIR)/final.def \
	    --netlist $(ECO_LANE_DIR)/final.v --taken $(ECO_LANE_DIR)/spares_taken.txt || failed="$$failed pcs_lane"; \
	$(PYTHON) scripts/check_spares.py pcs_bank --plan $(BANK_DIR)/spares.txt --def $(BANK_DIR)/final.def \
	    --netlist $(BANK_DIR)/final.v || failed="$$failed pcs_bank"; \
	if [ -n "$$failed" ]; then echo "eco-check-spares: FAIL on$$failed"; exit 1; fi; \
	echo "eco-check-spares: PASS on pcs_lane and pcs_bank"

eco-check-reset-x:
	@$(MAKE) --no-print-directory check-reset-x check-reset-x-netlist $(ECO_CHECK_VARS)

eco-check-scan-flush:
	@$(MAKE) --no-print-directory check-scan-flush $(ECO_CHECK_VARS)

# Flat checks read the parasitics of the fix's sign-off runs where they are newer than the
# netlists, through folders named after the levels
eco-check-flat:
	@mkdir -p $(ECO_DIR)/signoff_levels
	@ln -sfn $(abspath build/signoff/pcs_lane_eco) $(ECO_DIR)/signoff_levels/pcs_lane
	@ln -sfn $(abspath build/signoff/pcs_bank_eco) $(ECO_DIR)/signoff_levels/pcs_bank
	@$(ECO_FLAT_ENV) $(MAKE) --no-print-directory check-clock-tree check-flat-timing level-skew $(ECO_CHECK_VARS)

eco-check-utilization: $(ECO_LANE_DIR)/final.def
	@$(PYTHON) scripts/utilization.py --lane-def $(ECO_LANE_DIR)/final.def

eco-check-floorplan: $(ECO_LANE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py pcs_lane --def $(ECO_LANE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py pcs_bank

# Nets that the fix rerouted, and wires of other nets that the router moved
eco-check-routes: $(ECO_LANE_DIR)/final.def
	@$(PYTHON) scripts/route_changes.py $(PNR_DIR)/pcs_lane/final.def $(ECO_LANE_DIR)/final.def \
	    --touched $(ECO_LANE_DIR)/reports/metal_eco_touched_nets.rpt --report $(ECO_LANE_DIR)/reports/route_changes.tsv

.PHONY: $(ECO_SIGNOFF_CHECKS)

# Hand-off views of the fix. The release's hand-off steps run unchanged from a tree in
# which the bank is release 1.3's database with the fix's GDS, and the partition and its
# views are the fix's. Paths are absolute, because the router runs inside the tree.
ECO_HANDOFF_TREE := $(abspath $(ECO_DIR)/handoff_tree)
ECO_HANDOFF_DIR := $(abspath $(ECO_DIR)/handoff)
ECO_HANDOFF_FLOW := $(wildcard flow/*.tcl flow/pcs_bank/*.tcl flow/pcs_lane/*.tcl)

eco-handoff-tree: $(ECO_BANK_DIR)/final.gds eco-views-lane
	@rm -rf $(ECO_HANDOFF_TREE)
	@mkdir -p $(ECO_HANDOFF_TREE)/flow/pcs_bank $(ECO_HANDOFF_TREE)/flow/pcs_lane $(ECO_HANDOFF_TREE)/build/pnr/pcs_bank
	@for file in $(ECO_HANDOFF_FLOW); do ln -s $(abspath $$file) $(ECO_HANDOFF_TREE)/$$file; done
	@for folder in constraints scripts tools; do ln -s $(abspath $$folder) $(ECO_HANDOFF_TREE)/$$folder; done
	@for file in $(BANK_DIR)/final*; do ln -s $(abspath $$file) $(ECO_HANDOFF_TREE)/build/pnr/pcs_bank/; done
	@ln -sfn $(abspath $(ECO_BANK_DIR)/final.gds) $(ECO_HANDOFF_TREE)/build/pnr/pcs_bank/final.gds
	@ln -s $(abspath $(ECO_LANE_DIR)) $(ECO_HANDOFF_TREE)/build/pnr/pcs_lane
	@ln -s $(abspath $(ECO_VIEWS_DIR)) $(ECO_HANDOFF_TREE)/build/views

eco-handoff: eco-handoff-tree eco-check-lef
	@$(MAKE) --no-print-directory handoff ECO_HANDOFF_INNER=1 PNR_DIR=$(ECO_HANDOFF_TREE)/build/pnr \
	    VIEWS_DIR=$(ECO_HANDOFF_TREE)/build/views HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    LAYOUT_RUN="env -C $(ECO_HANDOFF_TREE) $(LAYOUT_RUN)"

# make handoff writes the fix's views too
ifndef ECO_HANDOFF_INNER
handoff: eco-handoff
endif

.PHONY: eco-handoff-tree eco-handoff

# Picture of the fixed partition with the taken spares and the fix's nets highlighted, which
# needs the viewer's GUI mode
ECO_PICTURE := doc/images/pcs_lane_metal_eco.png
ECO_PICTURE_ZOOM := doc/images/pcs_lane_metal_eco_zoom.png
ECO_PICTURE_AREA := 220 230 480 480

eco-picture: $(ECO_LANE_DIR)/final.def
	@PICTURE_LEVEL=pcs_lane PICTURE_DEF=$(ECO_LANE_DIR)/final.def PICTURE_PNG=$(ECO_PICTURE) PICTURE_WIDTH=500 \
	    PICTURE_INSTS="$$(tr '\n' ' ' < $(ECO_LANE_DIR)/spares_taken.txt)" \
	    PICTURE_NETS="$$(grep -v '^spare_' $(ECO_LANE_DIR)/reports/metal_eco_touched_nets.rpt | sed -e 's/[][\\]/?/g' | tr '\n' ' ')" \
	    $(PICTURE_GUI_RUN) scripts/picture.tcl > $(ECO_LANE_DIR)/logs/picture.log 2>&1; \
	status=$$?; grep "^picture:" $(ECO_LANE_DIR)/logs/picture.log; \
	if [ $$status -ne 0 ] || ! grep -q "^picture: wrote" $(ECO_LANE_DIR)/logs/picture.log; then echo "eco-picture: FAIL"; exit 1; fi
	@PICTURE_LEVEL=pcs_lane PICTURE_DEF=$(ECO_LANE_DIR)/final.def PICTURE_PNG=$(ECO_PICTURE_ZOOM) PICTURE_WIDTH=500 \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_INSTS="$$(tr '\n' ' ' < $(ECO_LANE_DIR)/spares_taken.txt)" \
	    PICTURE_NETS="$$(grep -v '^spare_' $(ECO_LANE_DIR)/reports/metal_eco_touched_nets.rpt | sed -e 's/[][\\]/?/g' | tr '\n' ' ')" \
	    $(PICTURE_GUI_RUN) scripts/picture.tcl > $(ECO_LANE_DIR)/logs/picture_zoom.log 2>&1; \
	status=$$?; grep "^picture:" $(ECO_LANE_DIR)/logs/picture_zoom.log; \
	if [ $$status -ne 0 ] || ! grep -q "^picture: wrote" $(ECO_LANE_DIR)/logs/picture_zoom.log; then echo "eco-picture: FAIL"; exit 1; fi

.PHONY: eco-picture
