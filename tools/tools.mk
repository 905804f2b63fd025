# Synthesis and equivalence commands

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach sram,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Read the file lists of both levels
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
BANK_FILES = $(call design_files,design.json)
LANE_FILES = $(call design_files,designs/pcs_lane.json)

SYNTH_DIR := build/synth
LANE_NETLIST := $(SYNTH_DIR)/pcs_lane/pcs_lane.v
BANK_NETLIST := $(SYNTH_DIR)/pcs_bank/pcs_bank.v

.PHONY: synth synth-lane synth-bank cell-counts acc-width-counts equiv-lane

synth: synth-lane synth-bank
synth-lane: $(LANE_NETLIST)
synth-bank: $(BANK_NETLIST)

# Synthesize the partition alone. Its outline is held at the die-area goal, so it is built at
# the highest effort: on release 1.5's RTL the routed partition then had 1.2% less cell area
# than at the default effort (371,038 against 375,677 um2), for under a minute more.
LANE_SYNTH_EFFORT ?= max

$(LANE_NETLIST): tools/synth.tcl constraints/pcs_lane.sdc designs/pcs_lane.json $(LANE_FILES)
	@mkdir -p $(@D)
	SYNTH_EFFORT=$(LANE_SYNTH_EFFORT) $(GATESYN) tools/synth.tcl pcs_lane $(@D) constraints/pcs_lane.sdc $(LANE_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Synthesize the bank with the hardened partition as a black box
$(BANK_NETLIST): tools/synth.tcl constraints/pcs_bank.sdc design.json $(BANK_FILES)
	@mkdir -p $(@D)
	SYNTH_BLACKBOXES=pcs_lane $(GATESYN) tools/synth.tcl pcs_bank $(@D) constraints/pcs_bank.sdc $(BANK_FILES) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# Count cells of both levels
cell-counts: $(LANE_NETLIST) $(BANK_NETLIST)
	$(PYTHON) scripts/count_cells.py --lane $(LANE_NETLIST) --bank $(BANK_NETLIST)

# Count cells at each accepted accumulator width
ACC_WIDTHS ?= 3 4 5 6
acc-width-counts: $(LANE_NETLIST)
	@for width in $(ACC_WIDTHS); do \
		out=$(SYNTH_DIR)/acc_width/$$width; mkdir -p $$out; \
		echo "synthesizing pcs_bank at ACC_WIDTH=$$width"; \
		SYNTH_BLACKBOXES=pcs_lane SYNTH_PARAMETERS=ACC_WIDTH=$$width \
			$(GATESYN) tools/synth.tcl pcs_bank $$out constraints/pcs_bank.sdc $(BANK_FILES) > $$out/synth.log 2>&1 \
			|| { tail -30 $$out/synth.log; exit 1; }; \
	done
	$(PYTHON) scripts/count_cells.py --lane $(LANE_NETLIST) \
		$(foreach width,$(ACC_WIDTHS),--bank $(SYNTH_DIR)/acc_width/$(width)/pcs_bank.v --label ACC_WIDTH=$(width))

# Prove a netlist equal to a reference written from RTL: level, netlist, reference files, job
# template, folder, black boxes. The hints are the level's synthesis stages. The checker refuses inputs in its working folder and paths
# through links, so it runs in the real folder with its inputs one level below.
EQUIV_REGISTERS ?= free
EQUIV_WALL_S ?= 3600
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))

define equiv_run
	rm -rf $(5) && mkdir -p $(5)/in
	$(GATESYN) ref --top $(1) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--lib $(lib)) \
		$(foreach box,$(6),--blackbox $(box)) --remove-port scan_out --findings $(5)/in/ref.findings \
		-o $(5)/in/ref.v $(3) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_ports.py $(2) $(5)/in/netlist.v $(1) scan_out
	cp -r $(SYNTH_DIR)/$(1)/stages $(5)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@REGISTERS@|$(EQUIV_REGISTERS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
		$(4) > $(5)/job.yaml
	cd "$$(realpath $(5))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; tail -3 eqcheck.out; \
		if [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status)"; exit 1; fi; \
		echo "$@: PASS"
endef

# Prove a partition netlist equal to the RTL
EQUIV_LANE_NETLIST ?= $(LANE_NETLIST)
EQUIV_LANE_DIR ?= $(SYNTH_DIR)/pcs_lane/equiv

equiv-lane: $(EQUIV_LANE_NETLIST)
	$(call equiv_run,pcs_lane,$(EQUIV_LANE_NETLIST),$(LANE_FILES),tools/eqcheck/pcs_lane.yaml,$(EQUIV_LANE_DIR),)

# Changes since release 1.3 (the slot map of release 1.3.1 and the fixes of releases 1.4 and
# 1.5), which hold no clock gate. Both older references below take them, so that they differ
# from the RTL only in what each proof is about.
EQUIV_RELEASE_1_3_COMMIT ?= ca0b664
EQUIV_RECEIVE_PATCH := $(SYNTH_DIR)/receive_since_1_3.patch

$(EQUIV_RECEIVE_PATCH): $(LANE_FILES)
	@mkdir -p $(@D)
	git diff $(EQUIV_RELEASE_1_3_COMMIT) -- rtl/ > $@
	@grep -c "^diff" $@

# Prove that the partition's clock gates change no register: release 1.2's netlist against
# release 1.1's RTL, taken from its commit, which has the stop gate and no other, from a reset
EQUIV_BASE_COMMIT ?= 3e193b6
EQUIV_BASE_DIR := $(SYNTH_DIR)/release_1_1

# The lane registers' status word crosses from the lane clock, so the reference takes their
# wiring into release 1.1's partition by hand: the patch's context there holds the test
# enable, which release 1.1 lacks.
EQUIV_BASE_PATCH := $(SYNTH_DIR)/receive_since_1_3_base.patch

$(EQUIV_BASE_PATCH): $(LANE_FILES)
	@mkdir -p $(@D)
	git diff $(EQUIV_RELEASE_1_3_COMMIT) -- rtl/ ':!rtl/pcs_lane.sv' ':!rtl/pcs_lane_csr.sv' > $@
	@grep -c "^diff" $@

# The lane registers' read data gate holds a register that release 1.1 clears to zero, which
# is equal only in the states that the reset leads to. The checker finds no such relation, so
# the reference takes release 1.2's lane registers, with the gates' test enable held low as
# the job holds scan_en, and the property check proves that gate. Release 1.1's reader loads
# its stamp between the output registers and frame_byte, so the patch's hunk there applies
# only without its leading context lines, and the recipe checks that it landed.
$(EQUIV_BASE_DIR)/rtl.txt: rtl/pcs_lane_csr.sv $(EQUIV_BASE_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(EQUIV_BASE_COMMIT) rtl designs/pcs_lane.json | tar -x -C $(@D)
	patch -s -F3 -d $(@D) -p1 < $(EQUIV_BASE_PATCH)
	grep -q "frame_byte <= frame_entry && sfd_seen && !frame_close && !entry_cut;" $(@D)/rtl/pcs_rx_read.sv
	sed -i '/pcs_lane_csr u_csr (/,/);/ s/^    \.rst_n(core_rst_n),$$/&\n    .lane_clk(lane_clk),\n    .lane_rst_n(pointer_rst_n),/' \
		$(@D)/rtl/pcs_lane.sv
	grep -q "lane_rst_n(pointer_rst_n)" $(@D)/rtl/pcs_lane.sv
	sed -i -e 's/^  logic \[3:0\]   an_complete;$$/&\n  logic [3:0]   an_negotiating;/' \
		-e '/pcs_lane_rx u_lane_rx (/,/);/ s/^    \.port_speed(port_speed),$$/&\n    .port_negotiating(an_negotiating),/' \
		-e '/pcs_an u_an (/,/);/ s/^      \.complete(an_complete\[p\]),$$/&\n      .negotiating(an_negotiating[p]),/' \
		$(@D)/rtl/pcs_lane.sv
	test $$(grep -c "an_negotiating" $(@D)/rtl/pcs_lane.sv) -eq 3
	sed -e '/^  input  logic        scan_en,$$/d' -e 's/\.test_enable(scan_en)/.test_mode(1'"'"'b0)/' \
		rtl/pcs_lane_csr.sv > $(@D)/rtl/pcs_lane_csr.sv
	! grep -n "scan_en\|test_enable" $(@D)/rtl/pcs_lane_csr.sv
	cd $(@D) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pcs_lane.json"))["files"]))' > rtl.txt

equiv-lane-gates: $(LANE_NETLIST) $(EQUIV_BASE_DIR)/rtl.txt
	$(call equiv_run,pcs_lane,$(LANE_NETLIST),$(addprefix $(EQUIV_BASE_DIR)/,$(shell cat $(EQUIV_BASE_DIR)/rtl.txt)),tools/eqcheck/pcs_lane_gates.yaml,$(SYNTH_DIR)/pcs_lane/equiv_gates,)

# Prove that the transmit stamps, written without their hold multiplexer in release 1.2.1,
# change nothing: the partition's netlist against release 1.2's RTL, taken from its commit,
# from a reset. With test_mode free the checker finds no relation for the 128 stamp
# registers, which both sides gate (exit 2, no trace), so the job also holds test_mode at 0
# and compares the functional clocks only.
EQUIV_RELEASE_1_2_COMMIT ?= c02d4b5
EQUIV_RELEASE_1_2_DIR := $(SYNTH_DIR)/release_1_2

$(EQUIV_RELEASE_1_2_DIR)/rtl.txt: $(EQUIV_RECEIVE_PATCH)
	rm -rf $(@D) && mkdir -p $(@D)
	git archive $(EQUIV_RELEASE_1_2_COMMIT) rtl designs/pcs_lane.json | tar -x -C $(@D)
	patch -s -d $(@D) -p1 < $(EQUIV_RECEIVE_PATCH)
	cd $(@D) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pcs_lane.json"))["files"]))' > rtl.txt

equiv-lane-release-1-2: $(LANE_NETLIST) $(EQUIV_RELEASE_1_2_DIR)/rtl.txt
	$(call equiv_run,pcs_lane,$(LANE_NETLIST),$(addprefix $(EQUIV_RELEASE_1_2_DIR)/,$(shell cat $(EQUIV_RELEASE_1_2_DIR)/rtl.txt)),tools/eqcheck/pcs_lane_release_1_2.yaml,$(SYNTH_DIR)/pcs_lane/equiv_release_1_2,)

.PHONY: equiv-lane-gates equiv-lane-release-1-2
