# Power over windows of the bench on the routed netlists

POPPY ?= poppy
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
POWER_BUILD ?= build
POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_SEED ?= 1

# Settling time after the last frame or the last lane clock edge, and the shortest window, in
# core cycles
POWER_SETTLE_CYCLES ?= 32
POWER_MIN_CYCLES ?= 200

POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_LIBERTY := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(POWER_KIT)/sg13g2_sram/verilog/$(model).v)
POWER_BENCH := model/pcs_model_pkg.sv tb/pcs_bank_tb.sv tests/power/power_window.sv
POWER_CELLS := $(POWER_DIR)/cells/sg13g2_cells.v
POWER_LANE_NETLIST = $(POWER_BUILD)/pnr/pcs_lane/final.v
POWER_BANK_NETLIST = $(POWER_BUILD)/pnr/pcs_bank/final.v
POWER_LANE_SPEF = $(POWER_BUILD)/pnr/pcs_lane/final_typ.spef
# The bank's layout writes its nominal extraction, the typical one, as final.spef alone
POWER_BANK_SPEF = $(firstword $(wildcard $(POWER_BUILD)/pnr/pcs_bank/final_typ.spef) $(POWER_BUILD)/pnr/pcs_bank/final.spef)
POWER_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The simulator runs each bench in one thread, so the three windows run side by side
POWER_VERILATE := $(POPPY) verilate --cc --exe --build -j $(POWER_THREADS) --timing --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT +define+FUNCTIONAL \
	--x-initial unique --x-assign unique --trace-saif --trace-underscore --prefix Vbench --top-module pcs_bank_tb

.PHONY: power-windows check-power-window-bad power-force

power-force:

# Write cell models from the typical Liberty
$(POWER_CELLS): scripts/liberty_models.py $(POWER_LIBERTY)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $(POWER_LIBERTY) -o $@

# Build one bench with the window module bound in: name, sources. The list of sources is
# rewritten only when it changes, so that another build's netlists rebuild the bench.
define power_bench
$(POWER_DIR)/$(1)/sources.f: power-force
	@mkdir -p $$(@D)
	@printf '%s\n' $$(abspath $(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(POWER_DIR)/$(1)/obj/bench: $(POWER_DIR)/$(1)/sources.f $(2) tools/power_harness.cpp
	@echo "power: building the $(1) bench"
	@start=$$$$(date +%s); \
	$(POWER_VERILATE) -Mdir $(POWER_DIR)/$(1)/obj -o bench -f $(POWER_DIR)/$(1)/sources.f \
		$(abspath tools/power_harness.cpp) > $(POWER_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$(1)/build.log; echo "power: FAIL the $(1) bench did not build"; exit 1; }; \
	echo "power: $(1) bench built in $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call power_bench,rtl,$(POWER_RTL) tests/reset_x/kit_cells.sv $(POWER_SRAM_MODELS) $(POWER_BENCH)))
$(eval $(call power_bench,netlist,$(POWER_CELLS) $(POWER_SRAM_MODELS) $(POWER_LANE_NETLIST) $(POWER_BANK_NETLIST) $(POWER_BENCH)))

# Run a test on the RTL for the cycles that place the windows
$(POWER_DIR)/rtl/%.log: $(POWER_DIR)/rtl/obj/bench
	@echo "power: running $* on the RTL for its cycles"
	@$(POWER_DIR)/rtl/obj/bench +verilator+seed+1 +test=$* +seed=$(POWER_SEED) > $@.new 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $@.new; then \
		tail -5 $@.new; echo "power: FAIL the RTL run of $* (exit $$status)"; exit 1; \
	fi; \
	mv $@.new $@

# Whole workload run
$(POWER_DIR)/workload/window.txt: $(POWER_DIR)/rtl/workload.log
	@mkdir -p $(@D)
	@cycles=$$(sed -n 's/^FIGURE cycles //p' $<); \
	test -n "$$cycles" || { echo "power: FAIL no cycle count in $<"; exit 1; }; \
	printf '%s\n' "# test workload, the whole run of $$cycles cycles" "" > $@; \
	head -1 $@

# Idle ports: from the settling time after the last frame at the GMII pins to the first
# counter read of the workload run
$(POWER_DIR)/idle/window.txt: $(POWER_DIR)/rtl/workload.log
	@mkdir -p $(@D)
	@set -- $$(awk '/^power_window: the last frame at the GMII pins was in cycle / { last = $$NF } \
		/^workload: reading all 512 counters at cycle / { reads = $$NF } \
		END { if (last != "" && reads != "") print last, reads }' $<); \
	test $$# -eq 2 || { echo "power: FAIL no last frame or counter read in $<"; exit 1; }; \
	from=$$(( $$1 + $(POWER_SETTLE_CYCLES) )); to=$$2; \
	if [ $$(( to - from )) -lt $(POWER_MIN_CYCLES) ]; then \
		echo "power: FAIL the idle window from cycle $$from to $$to is shorter than $(POWER_MIN_CYCLES) cycles"; exit 1; \
	fi; \
	printf '%s\n' "# test workload, every port idle: last frame in cycle $$1, counters read from cycle $$2" \
		"+power_from_cycle=$$from +power_to_cycle=$$to" > $@; \
	head -1 $@

# Stopped lane: the longest stop of a lane clock by loss of lock in the stop and restart run,
# from the settling time after its last edge to the cycle before its restart
$(POWER_DIR)/stopped/window.txt: $(POWER_DIR)/rtl/stop_restart.log
	@mkdir -p $(@D)
	@set -- $$(awk '/^stop_restart: .* on lane [0-9]+ at cycle [0-9]+$$/ { lock[$$(NF - 3)] = /loss of lock with the clock stopped/ } \
		/^power_window: lane [0-9]+ clock stops after cycle / { start[$$3] = lock[$$3] ? $$NF : -1 } \
		/^power_window: lane [0-9]+ clock restarts in cycle / { \
			if (start[$$3] >= 0 && $$NF - start[$$3] > longest) { longest = $$NF - start[$$3]; lane = $$3; first = start[$$3]; last = $$NF } \
			start[$$3] = -1 } \
		END { if (longest > 0) print lane, first, last }' $<); \
	test $$# -eq 3 || { echo "power: FAIL no lane clock stopped by a loss of lock in $<"; exit 1; }; \
	from=$$(( $$2 + $(POWER_SETTLE_CYCLES) )); to=$$(( $$3 - 1 )); \
	if [ $$(( to - from )) -lt $(POWER_MIN_CYCLES) ]; then \
		echo "power: FAIL the stop of lane $$1 leaves $$(( to - from )) cycles, fewer than $(POWER_MIN_CYCLES)"; exit 1; \
	fi; \
	printf '%s\n' "# test stop_restart, lane $$1 clock stopped after cycle $$2 until cycle $$3 by loss of lock" \
		"+power_from_cycle=$$from +power_to_cycle=$$to" > $@; \
	head -1 $@

# Simulate a window on the netlists: window, test, both shell words. The bench's lines with
# cycle numbers must match those of the RTL run that placed the window.
define power_simulate
	dir=$(POWER_DIR)/$(1); plusargs=$$(grep -v '^#' $$dir/window.txt); start=$$(date +%s); \
	echo "power: $(1): simulating $(2) on the netlists $${plusargs:-over the whole run}, log in $$dir/sim.log"; \
	rm -f $$dir/activity.saif $$dir/sim.seconds; \
	$(POWER_DIR)/netlist/obj/bench +verilator+seed+1 +test=$(2) +seed=$(POWER_SEED) $$plusargs \
		+power_saif=$(abspath $(POWER_DIR))/$(1)/activity.saif > $$dir/sim.log 2>&1; \
	status=$$?; \
	pattern='^(workload|stop_restart): |^power_window: (lane|the last)'; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$dir/sim.log; then \
		grep -m 5 "FAIL" $$dir/sim.log; echo "power: $(1): FAIL the simulation (exit $$status)"; \
	elif ! diff <(grep -E "$$pattern" $(POWER_DIR)/rtl/$(2).log) <(grep -E "$$pattern" $$dir/sim.log) > $$dir/cycles.diff; then \
		head -4 $$dir/cycles.diff; echo "power: $(1): FAIL the netlist run departs from the RTL run"; \
	else \
		echo "$$(( $$(date +%s) - start ))" > $$dir/sim.seconds; \
		echo "power: $(1): simulated in $$(cat $$dir/sim.seconds) s, activity $$(du -m $$dir/activity.saif | cut -f 1) MB"; \
	fi
endef

# Take the power of a window: window, a shell word
define power_analyse
	dir=$(POWER_DIR)/$(1); start=$$(date +%s); \
	echo "power: $(1): power of the window, log in $$dir/power.log"; \
	POWER_WINDOW=$(1) POWER_OUT_DIR=$(abspath $(POWER_DIR))/$(1) POWER_ACTIVITY=$(abspath $(POWER_DIR))/$(1)/activity.saif \
	POWER_LANE_NETLIST=$(abspath $(POWER_LANE_NETLIST)) POWER_BANK_NETLIST=$(abspath $(POWER_BANK_NETLIST)) \
	POWER_LANE_SPEF=$(abspath $(POWER_LANE_SPEF)) POWER_BANK_SPEF=$(abspath $(POWER_BANK_SPEF)) POWER_THREADS=$(POWER_THREADS) \
		$(LAYOUT_RUN) scripts/power_window.tcl > $$dir/power.log 2>&1; \
	status=$$?; \
	grep "^power_window:" $$dir/power.log | grep -v "^power_window: $(1) "; \
	if [ $$status -ne 0 ] || ! grep -q "^power_window: $(1) bank_mw " $$dir/power.log; then \
		tail -5 $$dir/power.log; echo "power: $(1): FAIL the power run (exit $$status)"; exit 1; \
	fi; \
	echo "$$(( $$(date +%s) - start ))" > $$dir/power.seconds
endef

POWER_WINDOWS := workload idle stopped

# Simulate the three windows side by side, then take the power of each
power-windows: $(POWER_DIR)/netlist/obj/bench $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)/window.txt)
	@echo "power: build $(POWER_BUILD), results in $(POWER_DIR)"
	@for window in $(POWER_WINDOWS); do \
		test=workload; [ $$window != stopped ] || test=stop_restart; \
		( $(call power_simulate,$$window,$$test) ) & \
	done; \
	wait
	@for window in $(POWER_WINDOWS); do \
		test -f $(POWER_DIR)/$$window/sim.seconds || { echo "power: FAIL the simulation of $$window"; exit 1; }; \
	done
	@for window in $(POWER_WINDOWS); do \
		$(call power_analyse,$$window); \
	done
	@cat $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)/figures.txt) > $(POWER_DIR)/figures.txt
	@for window in $(POWER_WINDOWS); do \
		sed -n "s/^# /power: $$window: /p" $(POWER_DIR)/$$window/window.txt; \
		grep -E "^power_window: $$window (window_cycles|annotated_pins|unannotated_percent|unassigned_percent|bank_mw|top_mw|u_lane[0-3]_mw) " \
			$(POWER_DIR)/$$window/figures.txt; \
		echo "power: $$window: simulation $$(cat $(POWER_DIR)/$$window/sim.seconds) s, power $$(cat $(POWER_DIR)/$$window/power.seconds) s"; \
	done
	@echo "power: every figure in $(POWER_DIR)/figures.txt, tables in $(POWER_DIR)/<window>/summary.txt"

# Bad inputs: a window past the end of the run, an empty window, an activity file read under
# a scope that it lacks, and the RTL's activity on the netlists
POWER_BAD_DIR := $(POWER_DIR)/bad
power_comma := ,

define power_expect_failure
	@echo "power: bad: $(1), expecting: $(2)"
	@$(3) > $(POWER_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; grep -E "power_window: FAIL" $(POWER_BAD_DIR)/$(1).log | head -3; \
	if [ $$status -eq 0 ]; then echo "check-power-window-bad: FAIL, $(1) passed"; exit 1; fi; \
	grep -qE -- "$(2)" $(POWER_BAD_DIR)/$(1).log || { echo "check-power-window-bad: FAIL, $(1) failed without the message"; exit 1; }
endef

POWER_BAD_RUN = POWER_WINDOW=bad POWER_OUT_DIR=$(abspath $(POWER_BAD_DIR)) POWER_ACTIVITY=$(abspath $(POWER_BAD_DIR))/rtl.saif \
	POWER_LANE_NETLIST=$(abspath $(POWER_LANE_NETLIST)) POWER_BANK_NETLIST=$(abspath $(POWER_BANK_NETLIST)) \
	POWER_LANE_SPEF=$(abspath $(POWER_LANE_SPEF)) POWER_BANK_SPEF=$(abspath $(POWER_BANK_SPEF)) POWER_THREADS=$(POWER_THREADS)

check-power-window-bad: $(POWER_DIR)/rtl/obj/bench
	@mkdir -p $(POWER_BAD_DIR)
	$(call power_expect_failure,late,the run ended at [0-9.]+ ns before the window opened,\
		$(POWER_DIR)/rtl/obj/bench +test=workload +seed=$(POWER_SEED) +power_from_cycle=1000000 \
		+power_saif=$(abspath $(POWER_BAD_DIR))/late.saif)
	$(call power_expect_failure,empty,empty window from cycle 2000 to cycle 2000,\
		$(POWER_DIR)/rtl/obj/bench +test=workload +seed=$(POWER_SEED) +power_from_cycle=2000 +power_to_cycle=2000 \
		+power_saif=$(abspath $(POWER_BAD_DIR))/empty.saif)
	@echo "power: bad: writing the RTL's activity over cycles 2000 to 2100 of workload"
	@$(POWER_DIR)/rtl/obj/bench +test=workload +seed=$(POWER_SEED) +power_from_cycle=2000 +power_to_cycle=2100 \
		+power_saif=$(abspath $(POWER_BAD_DIR))/rtl.saif > $(POWER_BAD_DIR)/rtl.log 2>&1 \
		|| { tail -5 $(POWER_BAD_DIR)/rtl.log; echo "check-power-window-bad: FAIL, no RTL activity"; exit 1; }
	$(call power_expect_failure,scope,cannot read .* under scope TOP/pcs_bank_tb/u_missing,\
		$(POWER_BAD_RUN) POWER_SCOPE=TOP/pcs_bank_tb/u_missing $(LAYOUT_RUN) scripts/power_window.tcl)
	$(call power_expect_failure,rtl_activity,of the pins have no activity$(power_comma) more than,\
		$(POWER_BAD_RUN) $(LAYOUT_RUN) scripts/power_window.tcl)
	@echo "check-power-window-bad: PASS, every bad input was refused"
