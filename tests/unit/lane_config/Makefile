# Lane register unit test

SHELL := /bin/bash
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/lane_config
JOBS ?= 2
RTL := $(addprefix $(RTL_DIR)/, pcs_sync_cell.sv pcs_clock_gate.sv pcs_lane_csr.sv)
BENCH := ../lane_core/kit_cells.sv tb_lane_config.sv

.PHONY: run build clean

run: $(BUILD)/Vtb_lane_config
	@echo "lane_config: running, log in $(BUILD)/run.log"
	@set -o pipefail; $(BUILD)/Vtb_lane_config 2>&1 | tee $(BUILD)/run.log

build: $(BUILD)/Vtb_lane_config

$(BUILD)/Vtb_lane_config: $(RTL) $(BENCH)
	@echo "lane_config: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_lane_config --Mdir $(BUILD) -o Vtb_lane_config $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
