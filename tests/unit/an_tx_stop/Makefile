# Configuration stop unit test

SHELL := /bin/bash
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/an_tx_stop
JOBS ?= 2
RTL := $(addprefix $(RTL_DIR)/, pcs_pkg.sv pcs_clock_gate.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_tx_port.sv pcs_lane_tx.sv)
BENCH := ../lane_core/kit_cells.sv tb_an_tx_stop.sv

.PHONY: run build clean

run: $(BUILD)/Vtb_an_tx_stop
	@echo "an_tx_stop: running, log in $(BUILD)/run.log"
	@set -o pipefail; $(BUILD)/Vtb_an_tx_stop $(PLUSARGS) 2>&1 | tee $(BUILD)/run.log

build: $(BUILD)/Vtb_an_tx_stop

$(BUILD)/Vtb_an_tx_stop: $(RTL) $(BENCH)
	@echo "an_tx_stop: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_an_tx_stop --Mdir $(BUILD) -o Vtb_an_tx_stop $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
