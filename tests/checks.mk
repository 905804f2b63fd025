# Reset and scan checks of the project

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECKS_DIR := build/checks

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(CHECK_KIT)/sg13g2_sram/verilog/$(model).v)
CELL_MODELS := $(CHECKS_DIR)/cells/sg13g2_cells.v

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad check-scan-flush check-scan-flush-lane \
	check-scan-flush-bank check-scan-flush-bad

# Write cell models from the Liberty functions
$(CELL_MODELS): scripts/liberty_models.py $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $(CHECK_LIBERTY) -o $@

# Reset simulation in four states
RESET_X_DIR := $(CHECKS_DIR)/reset_x
RESET_X_SEED ?= 1
RESET_X_LANE_NETLIST ?= build/synth/pcs_lane/pcs_lane.v
RESET_X_BANK_NETLIST ?= build/synth/pcs_bank/pcs_bank.v
RESET_X_BENCH := model/pcs_model_pkg.sv tests/reset_x/reset_x_tb.sv
RESET_X_FAULT := tests/cases/reset_x_bad/pcs_reset_sync.sv
reset_x_rtl = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Run one case: file list, name, expected outcome (pass or fail), plusargs. The
# simulator's command, four_state_sim, stands in tools/checks.mk.
define reset_x_case
	@echo "reset_x: $(2) with seed $(RESET_X_SEED), log in $(RESET_X_DIR)/$(2).log"
	@start=$$(date +%s); \
	$(call four_state_sim,$(RESET_X_DIR)/$(1).f,reset_x_tb,$(RESET_X_SEED),$(4),$(RESET_X_DIR)/$(2).log); \
	status=$$?; \
	grep "^reset_x:" $(RESET_X_DIR)/$(2).log; \
	errors=$$(grep -cE "^(ERROR|FATAL)|error:" $(RESET_X_DIR)/$(2).log); \
	if [ $$errors -gt 0 ]; then \
		echo "reset_x: $$errors error lines in the log, the first three:"; \
		grep -m 3 -A 1 -E "^(ERROR|FATAL)|error:" $(RESET_X_DIR)/$(2).log; \
	fi; \
	echo "reset_x: $(2) ran in $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] && grep -q "^reset_x: PASS" $(RESET_X_DIR)/$(2).log; then outcome=pass; else outcome=fail; fi; \
	if [ "$(3)" = pass ]; then \
		if [ $$outcome = pass ]; then echo "check-reset-x: $(2): PASS"; else echo "check-reset-x: $(2): FAIL"; exit 1; fi; \
	else \
		if [ $$outcome = fail ] && grep -q "^reset_x: FAIL" $(RESET_X_DIR)/$(2).log; then \
			echo "check-reset-x: $(2): PASS, the deliberate fault was caught"; \
		else \
			echo "check-reset-x: $(2): FAIL, the deliberate fault went unseen"; exit 1; \
		fi; \
	fi
endef

# Each level runs twice: receive words held at zero, then looped back from transmit
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(reset_x_rtl) tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) \
		$(RESET_X_BENCH) > $(RESET_X_DIR)/rtl.f
	$(call reset_x_case,rtl,rtl,pass,)
	$(call reset_x_case,rtl,rtl_loopback,pass,+loopback)

check-reset-x-bad:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(subst rtl/pcs_reset_sync.sv,$(RESET_X_FAULT),$(reset_x_rtl)) \
		tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) $(RESET_X_BENCH) > $(RESET_X_DIR)/bad.f
	@grep -qx "$(RESET_X_FAULT)" $(RESET_X_DIR)/bad.f || { echo "check-reset-x: bad: FAIL, no file to replace"; exit 1; }
	$(call reset_x_case,bad,bad,fail,)

# The bank netlist holds the partition as a black box, so the partition netlist goes under it
check-reset-x-netlist: $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@for netlist in $(RESET_X_LANE_NETLIST) $(RESET_X_BANK_NETLIST); do \
		test -f $$netlist || { echo "check-reset-x: netlist: FAIL, no $$netlist"; exit 1; }; \
	done
	@printf '%s\n' +define+FUNCTIONAL $(CELL_MODELS) $(CHECK_SRAM_MODELS) $(RESET_X_LANE_NETLIST) \
		$(RESET_X_BANK_NETLIST) $(RESET_X_BENCH) > $(RESET_X_DIR)/netlist.f
	@echo "reset_x: netlists $(RESET_X_LANE_NETLIST) and $(RESET_X_BANK_NETLIST)"
	$(call reset_x_case,netlist,netlist,pass,)
	$(call reset_x_case,netlist,netlist_loopback,pass,+loopback)

# Scan flush through every chain
SCAN_FLUSH_DIR := $(CHECKS_DIR)/scan_flush
SCAN_FLUSH_SEED ?= 1
SCAN_LANE_NETLIST ?= build/pnr/pcs_lane/5_stitch.v
SCAN_BANK_NETLIST ?= build/pnr/pcs_bank/5_stitch.v
SCAN_LANE_REPORT ?= build/pnr/pcs_lane/reports/scan_chains.rpt
SCAN_BANK_REPORT ?= build/pnr/pcs_bank/reports/scan_chains.rpt
SCAN_FLUSH_VERILATOR := verilator --binary --timing -j $(CHECK_THREADS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT +define+FUNCTIONAL --top-module scan_flush_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Build the flush testbench of one case: name, netlists, extra options. The list of
# inputs is rewritten only when it changes, so that another netlist rebuilds the testbench.
define scan_flush_build
$(SCAN_FLUSH_DIR)/$(1)/inputs.txt: checks-force
	@mkdir -p $$(@D)
	@echo "$(2) $(3)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(SCAN_FLUSH_DIR)/$(1)/obj/scan_flush: $(CELL_MODELS) $(2) tests/scan_flush/scan_flush_tb.sv $(SCAN_FLUSH_DIR)/$(1)/inputs.txt
	@mkdir -p $(SCAN_FLUSH_DIR)/$(1)
	@echo "scan_flush: $(1): building the testbench"
	@start=$$$$(date +%s); \
	$(SCAN_FLUSH_VERILATOR) $(3) -Mdir $(SCAN_FLUSH_DIR)/$(1)/obj -o scan_flush $(CELL_MODELS) $(CHECK_SRAM_MODELS) \
		$(2) tests/scan_flush/scan_flush_tb.sv > $(SCAN_FLUSH_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(SCAN_FLUSH_DIR)/$(1)/build.log; echo "scan_flush: $(1): FAIL, the build stopped"; exit 1; }; \
	echo "scan_flush: $(1): built in $$$$(( $$$$(date +%s) - start )) s"
endef

# Trace the chains and flush them: name, top, netlists, tracer options
define scan_flush_run
	@echo "scan_flush: $(1): tracing the chains of $(2) in $(3)"
	@$(PYTHON) tests/scan_flush/scan_chains.py $(3) --top $(2) $(4) -o $(SCAN_FLUSH_DIR)/$(1)/chains.txt \
		> $(SCAN_FLUSH_DIR)/$(1)/trace.log 2>&1; \
	echo $$? > $(SCAN_FLUSH_DIR)/$(1)/trace.status; cat $(SCAN_FLUSH_DIR)/$(1)/trace.log
	@start=$$(date +%s); \
	$(SCAN_FLUSH_DIR)/$(1)/obj/scan_flush +verilator+rand+reset+2 +verilator+seed+$(SCAN_FLUSH_SEED) \
		+chains=$(SCAN_FLUSH_DIR)/$(1)/chains.txt > $(SCAN_FLUSH_DIR)/$(1)/flush.log 2>&1; \
	status=$$?; \
	grep "^scan_flush:" $(SCAN_FLUSH_DIR)/$(1)/flush.log | grep -v "cycles shifted"; \
	echo "scan_flush: $(1): flushed in $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 0 ] && [ "$$(cat $(SCAN_FLUSH_DIR)/$(1)/trace.status)" = 0 ] \
		&& grep -q "^scan_flush: PASS" $(SCAN_FLUSH_DIR)/$(1)/flush.log; then \
		echo "check-scan-flush: $(1): PASS"; \
	else \
		echo "check-scan-flush: $(1): FAIL"; exit 1; \
	fi
endef

SCAN_LANE_FILES := $(SCAN_LANE_NETLIST)
SCAN_BANK_FILES := $(SCAN_LANE_NETLIST) $(SCAN_BANK_NETLIST)
SCAN_BAD_NETLIST := $(SCAN_FLUSH_DIR)/bad/pcs_lane_cut.v

$(eval $(call scan_flush_build,lane,$(SCAN_LANE_FILES),))
$(eval $(call scan_flush_build,bank,$(SCAN_BANK_FILES),+define+SCAN_FLUSH_BANK))
$(eval $(call scan_flush_build,bad,$(SCAN_BAD_NETLIST),))

check-scan-flush: check-scan-flush-lane check-scan-flush-bank
	@echo "check-scan-flush: PASS"

check-scan-flush-lane: $(SCAN_FLUSH_DIR)/lane/obj/scan_flush
	$(call scan_flush_run,lane,pcs_lane,$(SCAN_LANE_FILES),$(if $(wildcard $(SCAN_LANE_REPORT)),--report $(SCAN_LANE_REPORT)))

check-scan-flush-bank: $(SCAN_FLUSH_DIR)/bank/obj/scan_flush
	$(call scan_flush_run,bank,pcs_bank,$(SCAN_BANK_FILES),$(if $(wildcard $(SCAN_BANK_REPORT)),--report \
		$(SCAN_BANK_REPORT)) $(if $(wildcard $(SCAN_LANE_REPORT)),--partition-report $(SCAN_LANE_REPORT)))

# Cut one stitch of the partition's chain 1; the check must fail there and pass the other chains
$(SCAN_BAD_NETLIST): tests/cases/scan_flush_bad/cut_stitch.py tests/scan_flush/scan_chains.py $(SCAN_LANE_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_flush_bad/cut_stitch.py $(SCAN_LANE_NETLIST) --top pcs_lane --chain 1 -o $@

check-scan-flush-bad: $(SCAN_FLUSH_DIR)/bad/obj/scan_flush
	@echo "scan_flush: expecting chain 1 of the cut netlist to fail"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-bad-run > $(SCAN_FLUSH_DIR)/bad/check.log 2>&1; \
	status=$$?; cat $(SCAN_FLUSH_DIR)/bad/check.log; \
	if [ $$status -eq 0 ]; then echo "check-scan-flush-bad: FAIL, the cut netlist passed"; exit 1; fi; \
	while read -r pattern; do \
		grep -qE -- "$$pattern" $(SCAN_FLUSH_DIR)/bad/check.log \
			|| { echo "check-scan-flush-bad: FAIL, no line matches: $$pattern"; exit 1; }; \
	done < tests/cases/scan_flush_bad/expected.txt; \
	echo "check-scan-flush-bad: PASS, the cut chain was caught"

scan-flush-bad-run:
	$(call scan_flush_run,bad,pcs_lane,$(SCAN_BAD_NETLIST),$(if $(wildcard $(SCAN_LANE_REPORT)),--report $(SCAN_LANE_REPORT)))

.PHONY: scan-flush-bad-run checks-force

checks-force:

# Stop and restart record from the bank's sign-off logs
STOP_RESTART_SIGNOFF ?= build/signoff/pcs_bank
STOP_RESTART_BAD := tests/cases/stop_restart_record_bad

.PHONY: stop-restart-record check-stop-restart-record-bad

stop-restart-record:
	$(PYTHON) scripts/stop_restart_record.py --signoff $(STOP_RESTART_SIGNOFF) --design design.json --out runs/stop_restart.rst

# The bad logs hold 19 events in one run, an unknown kind in the other and no gate-level logs
check-stop-restart-record-bad:
	@mkdir -p $(CHECKS_DIR)/stop_restart
	@$(PYTHON) scripts/stop_restart_record.py --signoff $(STOP_RESTART_BAD) --design design.json \
		--out $(CHECKS_DIR)/stop_restart/bad.rst > $(CHECKS_DIR)/stop_restart/bad.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/stop_restart/bad.log; \
	if [ $$status -eq 0 ]; then echo "check-stop-restart-record-bad: FAIL, the bad logs were recorded"; exit 1; fi; \
	while read -r pattern; do \
		grep -qE -- "$$pattern" $(CHECKS_DIR)/stop_restart/bad.log \
			|| { echo "check-stop-restart-record-bad: FAIL, no line matches: $$pattern"; exit 1; }; \
	done < $(STOP_RESTART_BAD)/expected.txt; \
	echo "check-stop-restart-record-bad: PASS, the script refused the bad logs"

# Far ends that complete autonegotiation first. The sign-off's bench holds twelve runs at
# most, so the testbench's autoneg_early runs here, in the four-state simulator, at three
# seeds. The bad case takes the write side's mark off the /S/, which must let frames through
# with their copies as bytes.
EARLY_CHECK_DIR := $(CHECKS_DIR)/autoneg_early
EARLY_CHECK_SEEDS := 1 2 3
EARLY_CHECK_BAD := tests/cases/autoneg_early_bad/pcs_rx_port.sed

.PHONY: check-autoneg-early check-autoneg-early-bad

# Run the test at one seed in the shell variable seed: file list, log name
define early_check_run
	log=$(EARLY_CHECK_DIR)/$(2)_seed_$$seed.log; \
	echo "autoneg_early: $(2) seed $$seed"; \
	$(call four_state_sim,$(1),pcs_bank_tb,$$seed,--timescale 1ns/1ps +test=autoneg_early +seed=$$seed,$$log); \
	status=$$?; \
	grep -m 1 "frames started before this end completed" $$log; \
	passed=$$(grep -c "^BENCH PASS" $$log); \
	failures=$$(grep -c "BENCH FAIL\|concurrent assertion failed" $$log); \
	copies=$$(grep -c "with its copies as bytes" $$log)
endef

check-autoneg-early:
	@mkdir -p $(EARLY_CHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(BANK_FILES) tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) \
		$(GATE_CHECK_BENCH) > $(EARLY_CHECK_DIR)/rtl.f
	@for seed in $(EARLY_CHECK_SEEDS); do \
		$(call early_check_run,$(EARLY_CHECK_DIR)/rtl.f,rtl); \
		if [ $$status -ne 0 ] || [ $$passed -ne 1 ] || [ $$failures -ne 0 ]; then \
			grep -m 5 "BENCH FAIL\|ERROR" $$log; echo "check-autoneg-early: FAIL at seed $$seed"; exit 1; \
		fi; \
	done
	@echo "check-autoneg-early: PASS at seeds $(EARLY_CHECK_SEEDS)"

check-autoneg-early-bad:
	@mkdir -p $(EARLY_CHECK_DIR)
	@sed -f $(EARLY_CHECK_BAD) rtl/pcs_rx_port.sv > $(EARLY_CHECK_DIR)/pcs_rx_port.sv
	@grep -q "assign start_held = 1'b0;" $(EARLY_CHECK_DIR)/pcs_rx_port.sv \
		|| { echo "check-autoneg-early-bad: FAIL, the bad case's edit did not apply"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL $(subst rtl/pcs_rx_port.sv,$(EARLY_CHECK_DIR)/pcs_rx_port.sv,$(BANK_FILES)) \
		tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) $(GATE_CHECK_BENCH) > $(EARLY_CHECK_DIR)/bad.f
	@seed=1; $(call early_check_run,$(EARLY_CHECK_DIR)/bad.f,bad); \
		if [ $$passed -ne 0 ] || [ $$copies -eq 0 ]; then \
			echo "check-autoneg-early-bad: FAIL, frames with their copies as bytes went unseen"; exit 1; \
		fi; \
		echo "check-autoneg-early-bad: PASS, the test failed with $$copies lines on frames with their copies as bytes"

# Clock gate assertions. Sign-off's bench runs leave the design's assertions out, so every
# run of the bench is repeated in the four-state simulator, which checks them. The bad case
# drops the take from the receive stamp queue's gate enable, which the queue's assertion
# must catch.
GATE_CHECK_DIR := $(CHECKS_DIR)/gate_assertions
GATE_CHECK_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
GATE_CHECK_BENCH := model/pcs_model_pkg.sv tb/pcs_bank_tb.sv
GATE_CHECK_BAD := tests/cases/gate_assertion_bad/pcs_rx_stamp.sv

.PHONY: check-gate-assertions check-gate-assertions-bad

# Run one bench run in the shell variable run (plusargs joined by commas): file list, expected
# outcome
define gate_check_run
	name=$$(echo "$$run" | tr -d '+' | tr ',=' '__'); \
	log=$(GATE_CHECK_DIR)/$(1)_$$name.log; \
	echo "gate_assertions: $(1) $$run"; \
	$(call four_state_sim,$(GATE_CHECK_DIR)/$(1).f,pcs_bank_tb,1,--timescale 1ns/1ps $$(echo $$run | tr ',' ' '),$$log); \
	status=$$?; \
	failures=$$(grep -c "concurrent assertion failed" $$log); \
	passed=$$(grep -c "^BENCH PASS" $$log); \
	echo "gate_assertions: $(1) $$run: exit $$status, $$failures assertion failures, $$passed bench pass lines"; \
	if [ "$(2)" = pass ]; then \
		if [ $$status -ne 0 ] || [ $$failures -ne 0 ] || [ $$passed -ne 1 ]; then \
			grep -m 5 "ERROR" $$log; echo "check-gate-assertions: FAIL"; exit 1; \
		fi; \
	else \
		if [ $$failures -eq 0 ]; then echo "check-gate-assertions-bad: FAIL, the broken enable went unseen"; exit 1; fi; \
		grep -m 1 "concurrent assertion failed" $$log; \
	fi
endef

check-gate-assertions:
	@mkdir -p $(GATE_CHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(BANK_FILES) tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) \
		$(GATE_CHECK_BENCH) > $(GATE_CHECK_DIR)/rtl.f
	@test -n "$(GATE_CHECK_RUNS)" || { echo "check-gate-assertions: FAIL, no bench runs in design.json"; exit 1; }
	@for run in $(GATE_CHECK_RUNS); do \
		$(call gate_check_run,rtl,pass); \
	done
	@echo "check-gate-assertions: PASS, $(words $(GATE_CHECK_RUNS)) runs with every assertion held"

check-gate-assertions-bad:
	@mkdir -p $(GATE_CHECK_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(subst rtl/pcs_rx_stamp.sv,$(GATE_CHECK_BAD),$(BANK_FILES)) \
		tests/reset_x/kit_cells.sv $(CHECK_SRAM_MODELS) $(GATE_CHECK_BENCH) > $(GATE_CHECK_DIR)/bad.f
	@grep -qx "$(GATE_CHECK_BAD)" $(GATE_CHECK_DIR)/bad.f || { echo "check-gate-assertions-bad: FAIL, no file to replace"; exit 1; }
	@run=+test=speeds_stamps,+seed=1; \
	$(call gate_check_run,bad,fail)
	@echo "check-gate-assertions-bad: PASS, the broken enable was caught"

# Property check of the counter write-back skip. The bad case leaves the clear out of the
# write-back rule, which the proof must refuse.
FORMAL_DIR := $(CHECKS_DIR)/formal

.PHONY: check-counter-skip check-counter-skip-bad

define counter_skip_proof
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)
	@sed -e 's|@BANK@|$(abspath $(2))|' -e 's|^\([a-z_]*\.sv\) \([a-z]\)|\1 $(CURDIR)/\2|' tests/formal/counter_skip.sby \
		> $(FORMAL_DIR)/$(1).sby
	@echo "counter_skip: proving $(1) with $(2), log in $(FORMAL_DIR)/$(1).log"
	@cd $(FORMAL_DIR) && timeout 600 sby -f $(1).sby > $(1).log 2>&1; \
	status=$$?; grep "summary: \|DONE" $(1).log | tail -3; \
	if [ "$(3)" = pass ]; then \
		if [ $$status -eq 0 ] && grep -q "DONE (PASS" $(1).log; then echo "check-counter-skip: PASS"; \
		else echo "check-counter-skip: FAIL (exit $$status)"; exit 1; fi; \
	else \
		if [ $$status -ne 0 ] && grep -q "DONE (FAIL" $(1).log && grep -q "a_skip_unchanged" $(1).log; then \
			echo "check-counter-skip-bad: PASS, the proof refused the broken rule"; \
		else echo "check-counter-skip-bad: FAIL, the broken rule was not refused (exit $$status)"; exit 1; fi; \
	fi
endef

check-counter-skip:
	$(call counter_skip_proof,counter_skip,rtl/pcs_counter_bank.sv,pass)

check-counter-skip-bad:
	$(call counter_skip_proof,counter_skip_bad,tests/cases/counter_skip_bad/pcs_counter_bank.sv,fail)

# Property checks of the partition's clock gates: each gate's assertion proved on its module,
# with free inputs, by induction. The bad case takes the receive stamp queue whose enable
# misses the take, which the proof must refuse.
.PHONY: check-gate-proofs check-gate-proofs-bad

define gate_proofs
	@rm -rf $(FORMAL_DIR)/$(1) $(FORMAL_DIR)/$(1)_* && mkdir -p $(FORMAL_DIR)
	@sed -e 's|@STAMP@|$(abspath $(2))|' -e 's|^\([a-z_]*\.sv\) \([a-z]\)|\1 $(CURDIR)/\2|' tests/formal/lane_gates.sby \
		> $(FORMAL_DIR)/$(1).sby
	@echo "gate_proofs: proving the partition's gates with $(2), log in $(FORMAL_DIR)/$(1).log"
	@cd $(FORMAL_DIR) && timeout 900 sby -f $(1).sby > $(1).log 2>&1; \
	status=$$?; grep "DONE" $(1).log; \
	passed=$$(grep -c "DONE (PASS" $(1).log); failed=$$(grep -c "DONE (FAIL" $(1).log); \
	if [ "$(3)" = pass ]; then \
		if [ $$status -eq 0 ] && [ $$passed -eq 5 ]; then echo "check-gate-proofs: PASS, 5 of 5 proved"; \
		else echo "check-gate-proofs: FAIL, $$passed of 5 proved (exit $$status)"; exit 1; fi; \
	else \
		if [ $$failed -ge 1 ] && grep -q "failed assertion pcs_rx_stamp.a_slot_gate" $(1).log; then \
			echo "check-gate-proofs-bad: PASS, the proof refused the broken enable"; \
		else echo "check-gate-proofs-bad: FAIL, the broken enable was not refused"; exit 1; fi; \
	fi
endef

check-gate-proofs:
	$(call gate_proofs,lane_gates,rtl/pcs_rx_stamp.sv,pass)

check-gate-proofs-bad:
	$(call gate_proofs,lane_gates_bad,$(GATE_CHECK_BAD),fail)

# The partition's LEF against release 1.1's outline and pin shapes. The bad case moves one
# pin of the table by a track, which the comparison must refuse.
LEF_TABLE := flow/pcs_lane/pins_release_1_1.txt

.PHONY: check-lane-lef check-lane-lef-bad

check-lane-lef: build/views/pcs_lane.lef
	@$(PYTHON) scripts/lef_pins.py build/views/pcs_lane.lef --compare $(LEF_TABLE) \
		&& echo "check-lane-lef: PASS" || { echo "check-lane-lef: FAIL"; exit 1; }

check-lane-lef-bad: build/views/pcs_lane.lef
	@mkdir -p $(CHECKS_DIR)/lef
	@sed -e '0,/^PIN core_clk INPUT \(\S*\) \(\S*\) \(\S*\) /s//PIN core_clk INPUT \1 \2 0.42 /' $(LEF_TABLE) \
		> $(CHECKS_DIR)/lef/moved_pin.txt
	@! cmp -s $(LEF_TABLE) $(CHECKS_DIR)/lef/moved_pin.txt || { echo "check-lane-lef-bad: FAIL, no pin moved"; exit 1; }
	@if $(PYTHON) scripts/lef_pins.py build/views/pcs_lane.lef --compare $(CHECKS_DIR)/lef/moved_pin.txt; then \
		echo "check-lane-lef-bad: FAIL, the moved pin went unseen"; exit 1; \
	else echo "check-lane-lef-bad: PASS, the moved pin was caught"; fi

# The bank's pins against the edges and order of release 1.2's. The bad case swaps two pins
# of the north edge in a copy of the table, which the comparison must refuse.
BANK_PIN_TABLE := flow/pcs_bank/pins_release_1_2.txt

.PHONY: check-bank-pins check-bank-pins-bad

check-bank-pins: $(PNR_DIR)/pcs_bank/final.def
	@$(PYTHON) scripts/lef_pins.py $(PNR_DIR)/pcs_bank/final.def --order $(BANK_PIN_TABLE) \
		&& echo "check-bank-pins: PASS" || { echo "check-bank-pins: FAIL"; exit 1; }

check-bank-pins-bad: $(PNR_DIR)/pcs_bank/final.def
	@mkdir -p $(CHECKS_DIR)/lef
	@sed -e 's/^PIN tod\[0\] /PIN swapped /; s/^PIN tod\[31\] /PIN tod[0] /; s/^PIN swapped /PIN tod[31] /' \
		$(BANK_PIN_TABLE) > $(CHECKS_DIR)/lef/swapped_pins.txt
	@! cmp -s $(BANK_PIN_TABLE) $(CHECKS_DIR)/lef/swapped_pins.txt || { echo "check-bank-pins-bad: FAIL, no pin swapped"; exit 1; }
	@if $(PYTHON) scripts/lef_pins.py $(PNR_DIR)/pcs_bank/final.def --order $(CHECKS_DIR)/lef/swapped_pins.txt; then \
		echo "check-bank-pins-bad: FAIL, the swapped pins went unseen"; exit 1; \
	else echo "check-bank-pins-bad: PASS, the swapped pins were caught"; fi
