# Lane status crossing test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane_status
JOBS ?= 4
RTL := $(addprefix $(ROOT)/rtl/, pcs_clock_gate.sv pcs_lane_csr.sv)
BENCH := ../lane_core/kit_cells.sv sync_cell_late.sv tb_lane_status.sv
SEED ?= 1

.PHONY: run clean

run: $(BUILD)/Vtb_lane_status
	@echo "lane_status: running with seed $(SEED)"
	$(BUILD)/Vtb_lane_status +verilator+seed+$(SEED) +seed=$(SEED)

$(BUILD)/Vtb_lane_status: $(RTL) $(BENCH)
	@echo "lane_status: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_lane_status --Mdir $(BUILD) -o Vtb_lane_status $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
