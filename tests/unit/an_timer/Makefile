# Link timer unit test

SHELL := /bin/bash
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/an_timer
JOBS ?= 2
RTL := $(addprefix $(RTL_DIR)/, pcs_pkg.sv pcs_clock_gate.sv pcs_an.sv)
BENCH := ../lane_core/kit_cells.sv tb_an_timer.sv

.PHONY: run build clean

run: $(BUILD)/Vtb_an_timer
	@echo "an_timer: running, log in $(BUILD)/run.log"
	@set -o pipefail; $(BUILD)/Vtb_an_timer 2>&1 | tee $(BUILD)/run.log

build: $(BUILD)/Vtb_an_timer

$(BUILD)/Vtb_an_timer: $(RTL) $(BENCH)
	@echo "an_timer: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_an_timer --Mdir $(BUILD) -o Vtb_an_timer $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
