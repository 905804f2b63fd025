# Line slip ECO on release 1.0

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

# The partition's ECO starts from the released, routed and repaired database. Its patch
# comes from three netlists: the released database's, release 1.0's synthesis and the
# synthesis of the patched RTL. The patched modules are named by their instances.
ECO_LANE_DIR := $(ECO_DIR)/pnr/pcs_lane
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_LANE_SCOPES := u_lane_rx.u_align u_lane_rx.u_slot_map $(foreach slot,0 1 2 3,u_lane_rx.g_slot[$(slot)].u_sync)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_PATCH_DIR)/patch.tcl: $(call sums,scripts/eco_patch.py $(PNR_DIR)/pcs_lane/final.v $(LANE_NETLIST) \
    $(ECO_LANE_NETLIST) $(PNR_DIR)/pcs_lane/reports/scan_chains.rpt)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --top pcs_lane --start $(PNR_DIR)/pcs_lane/final.v --old $(LANE_NETLIST) \
	    --new $(ECO_LANE_NETLIST) --liberty $(ECO_LIBERTY) $(foreach scope,$(ECO_LANE_SCOPES),--scope $(scope)) \
	    --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 --scan-twin sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	    --scan-report $(PNR_DIR)/pcs_lane/reports/scan_chains.rpt --new-scan-report $(@D)/scan_chains.rpt \
	    --tcl $@ --summary $(@D)/summary.json > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; rm -f $@; exit 1; }
	@cat $(@D)/patch.log

# The partition's own stage scripts run on the ECO's databases from a tree whose build
# folder is the ECO's, so that they stay exactly as released
ECO_TREE := $(ECO_DIR)/tree
ECO_TREE_FILES := $(wildcard flow/*.tcl flow/pcs_lane/*.tcl)

$(ECO_TREE)/ready.txt: $(ECO_TREE_FILES)
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/flow/pcs_lane $(ECO_TREE)/build/pnr $(ECO_LANE_DIR) $(ECO_DIR)/views
	@for file in $(ECO_TREE_FILES); do ln -s $(abspath $$file) $(ECO_TREE)/$$file; done
	@ln -s $(abspath constraints) $(ECO_TREE)/constraints
	@ln -s $(abspath $(ECO_LANE_DIR)) $(ECO_TREE)/build/pnr/pcs_lane
	@ln -s $(abspath $(ECO_DIR)/views) $(ECO_TREE)/build/views
	@echo $(ECO_TREE_FILES) > $@

# One stage of the ECO: database, script, earlier database, more inputs
define eco_lane_stage
$(ECO_LANE_DIR)/$(1).def: $(ECO_TREE)/ready.txt $(call sums,flow/pcs_lane/$(2).tcl flow/pcs_lane/settings.tcl \
    flow/pcs_lane/lane.tcl $(FLOW_SCRIPTS) $(pcs_lane_SDC) $(3) $(4))
	@mkdir -p $(ECO_LANE_DIR)/logs
	@echo "eco: pcs_lane $(2)"
	@start=$$$$(date +%s); \
	PNR_NETLIST=$(abspath $(ECO_LANE_NETLIST)) PNR_SDC=$(abspath $(pcs_lane_SDC)) ECO_PATCH=$(abspath $(ECO_PATCH_DIR)/patch.tcl) \
	    $(LAYOUT_RUN) $(ECO_TREE)/flow/pcs_lane/$(2).tcl > $(ECO_LANE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO_LANE_DIR)/logs/$(1).log; rm -f $$@; exit 1; }; \
	echo "eco: pcs_lane $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Take the released database as the start
$(ECO_LANE_DIR)/0_release.odb: $(call sums,$(PNR_DIR)/pcs_lane/final.odb)
	@mkdir -p $(@D)
	cp $(PNR_DIR)/pcs_lane/final.odb $@

$(eval $(call eco_lane_stage,8_route,eco_patch,$(ECO_LANE_DIR)/0_release.odb,$(ECO_PATCH_DIR)/patch.tcl))
$(eval $(call eco_lane_stage,9_eco,eco,$(ECO_LANE_DIR)/8_route.def))
$(eval $(call eco_lane_stage,final,finish,$(ECO_LANE_DIR)/9_eco.def))

$(ECO_LANE_DIR)/final.gds: $(call sums,flow/pcs_lane/gds.py $(ECO_LANE_DIR)/final.def)
	@echo "eco: pcs_lane gds"
	@LANE_DEF=$(ECO_LANE_DIR)/final.def LANE_GDS=$@ LANE_LEFS="$(LANE_LEFS)" \
	    LANE_GDS_CELLS="$(LANE_GDS_CELLS)" LANE_GDS_MAP=$(LANE_PLATFORM)/sg13g2.map \
	    $(KLAYOUT) -b -r flow/pcs_lane/gds.py > $(ECO_LANE_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_LANE_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LANE_DIR)/logs/gds.log

eco-pnr-lane: $(ECO_LANE_DIR)/final.gds

.PHONY: eco-pnr-lane

# Partition views of the ECO, one session for each corner and mode, as for the release
ECO_VIEWS_DIR := $(ECO_DIR)/views

$(ECO_VIEWS_DIR)/pcs_lane_%.lib: $(ECO_TREE)/ready.txt $(call sums,flow/pcs_lane/views.tcl flow/pcs_lane/view_insertion.py \
    flow/pcs_lane/settings.tcl $(FLOW_SCRIPTS) $(pcs_lane_SDC) $(ECO_LANE_DIR)/final.def)
	@mkdir -p $(ECO_LANE_DIR)/logs $(@D)
	@echo "eco: pcs_lane views at the $* corner"
	@for mode in layout shift func; do \
	    VIEW_CORNER=$* VIEW_MODE=$$mode PNR_SDC=$(abspath $(pcs_lane_SDC)) \
	        $(LAYOUT_RUN) $(ECO_TREE)/flow/pcs_lane/views.tcl > $(ECO_LANE_DIR)/logs/views_$*_$$mode.log 2>&1 \
	        || { tail -n 40 $(ECO_LANE_DIR)/logs/views_$*_$$mode.log; rm -f $@; exit 1; }; \
	done
	@$(PYTHON) flow/pcs_lane/view_insertion.py --pin scan_clk --insertion $(ECO_LANE_DIR)/views_shift_$*.lib $@ \
	    || { rm -f $@; exit 1; }

$(ECO_VIEWS_DIR)/pcs_lane.lef: $(ECO_VIEWS_DIR)/pcs_lane_slow.lib
	@test -f $@

# The partition's abstract must equal the release's, so the bank's floorplan and routing stand
eco-check-lef: $(ECO_VIEWS_DIR)/pcs_lane.lef $(VIEWS_DIR)/pcs_lane.lef
	@if cmp -s $(ECO_VIEWS_DIR)/pcs_lane.lef $(VIEWS_DIR)/pcs_lane.lef; then \
	    echo "eco-check-lef: PASS, the ECO's partition LEF equals release 1.0's"; \
	else \
	    diff $(VIEWS_DIR)/pcs_lane.lef $(ECO_VIEWS_DIR)/pcs_lane.lef | head -20; \
	    echo "eco-check-lef: FAIL, the ECO's partition LEF differs from release 1.0's"; exit 1; \
	fi

eco-views-lane: $(ECO_VIEWS_DIR)/pcs_lane.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/pcs_lane_$(corner).lib)

# The bank keeps release 1.0's database. The ECO saves it as its own, with a first line
# that names it, so that the frozen check compares two files. Its GDS takes the ECO's
# partition.
ECO_BANK_DIR := $(ECO_DIR)/pnr/pcs_bank

$(ECO_BANK_DIR)/final.def: $(call sums,$(BANK_DIR)/final.def)
	@mkdir -p $(@D)
	@{ echo "# pcs_bank of the line slip ECO: release 1.0's database, unchanged"; cat $(BANK_DIR)/final.def; } > $@
	@echo "eco: pcs_bank keeps release 1.0's database, saved as $@"

$(ECO_BANK_DIR)/final.gds: $(call sums,flow/pcs_bank/gds.py $(BANK_DIR)/final.def $(ECO_LANE_DIR)/final.gds) \
    $(ECO_VIEWS_DIR)/pcs_lane.lef
	@mkdir -p $(ECO_BANK_DIR)/logs
	@echo "eco: pcs_bank gds with the ECO's partition"
	@BANK_DEF=$(BANK_DIR)/final.def BANK_GDS=$@ \
	    BANK_GDS_CELLS="$(filter-out $(PNR_DIR)/pcs_lane/final.gds,$(BANK_GDS_CELLS)) $(ECO_LANE_DIR)/final.gds" \
	    BANK_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	    $(ECO_VIEWS_DIR)/pcs_lane.lef" \
	    $(KLAYOUT) -b -r flow/pcs_bank/gds.py > $(ECO_BANK_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_BANK_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO_BANK_DIR)/logs/gds.log

eco-pnr: eco-pnr-lane eco-views-lane $(ECO_BANK_DIR)/final.def $(ECO_BANK_DIR)/final.gds

.PHONY: eco-check-lef eco-views-lane eco-pnr

# Hand-off views of the ECO. The release's hand-off steps run unchanged from a tree in
# which the bank is release 1.0's database with the ECO's GDS, and the partition and its
# views are the ECO's. Paths are absolute, because the router runs inside the tree.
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

# make handoff writes the ECO's views too
ifndef ECO_HANDOFF_INNER
handoff: eco-handoff
endif

.PHONY: eco-handoff-tree eco-handoff

# The project's own checks on the ECO's netlists: reset in four states on the patched RTL
# and on the netlists, scan flush through every chain, flat clock trees and timing through
# both levels, utilization, floorplan and the partition's LEF. Each writes under build/eco.
ECO_CHECK_VARS := CHECKS_DIR=$(ECO_DIR)/checks BANK_CHECKS=$(ECO_DIR)/checks_bank \
    'reset_x_rtl=$(call design_files,eco/pcs_bank.json)' \
    RESET_X_LANE_NETLIST=$(ECO_LANE_DIR)/final.v RESET_X_BANK_NETLIST=$(BANK_DIR)/final.v \
    SCAN_LANE_NETLIST=$(ECO_LANE_DIR)/final.v SCAN_BANK_NETLIST=$(BANK_DIR)/final.v \
    SCAN_LANE_REPORT=$(ECO_PATCH_DIR)/scan_chains.rpt SCAN_BANK_REPORT=$(BANK_DIR)/reports/scan_chains.rpt
ECO_FLAT_ENV := FLAT_LANE_NETLIST=$(abspath $(ECO_LANE_DIR)/final.v) FLAT_SIGNOFF_DIR=$(abspath $(ECO_DIR)/signoff_levels)
ECO_SIGNOFF_CHECKS := eco-check-reset-x eco-check-scan-flush eco-check-flat eco-check-utilization \
    eco-check-floorplan eco-check-lef

eco-check-reset-x:
	@$(MAKE) --no-print-directory check-reset-x check-reset-x-netlist $(ECO_CHECK_VARS)

eco-check-scan-flush:
	@$(MAKE) --no-print-directory check-scan-flush $(ECO_CHECK_VARS)

# Flat checks read the sign-off runs' parasitics of the ECO's configurations where they
# are newer than the netlists, through folders named after the levels
eco-check-flat:
	@mkdir -p $(ECO_DIR)/signoff_levels
	@ln -sfn $(abspath build/signoff/pcs_lane_eco) $(ECO_DIR)/signoff_levels/pcs_lane
	@ln -sfn $(abspath build/signoff/pcs_bank_eco) $(ECO_DIR)/signoff_levels/pcs_bank
	@$(ECO_FLAT_ENV) $(MAKE) --no-print-directory check-clock-tree check-flat-timing $(ECO_CHECK_VARS)

eco-check-utilization: $(ECO_LANE_DIR)/final.def
	@$(PYTHON) scripts/utilization.py --lane-def $(ECO_LANE_DIR)/final.def

eco-check-floorplan: $(ECO_LANE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py pcs_lane --def $(ECO_LANE_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py pcs_bank

.PHONY: $(ECO_SIGNOFF_CHECKS)

# Picture of the ECO's partition with the patch's nets highlighted, which needs the
# viewer's GUI mode
ECO_PICTURE := doc/images/pcs_lane_eco.png

eco-picture: $(ECO_LANE_DIR)/final.def
	@PICTURE_LEVEL=pcs_lane PICTURE_DEF=$(ECO_LANE_DIR)/final.def PICTURE_PNG=$(ECO_PICTURE) PICTURE_WIDTH=500 \
	    PICTURE_NETS="eco_net_* eco_clknet_*" $(patsubst -exit,-gui -exit,$(PICTURE_RUN)) scripts/picture.tcl \
	    > $(ECO_LANE_DIR)/logs/picture.log 2>&1; \
	status=$$?; grep "^picture:" $(ECO_LANE_DIR)/logs/picture.log; \
	if [ $$status -ne 0 ] || ! grep -q "^picture: wrote" $(ECO_LANE_DIR)/logs/picture.log; then echo "eco-picture: FAIL"; exit 1; fi

.PHONY: eco-picture
