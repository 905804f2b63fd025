# Transmit gap unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane_tx_gaps
RTL := $(addprefix $(ROOT)/rtl/, pcs_pkg.sv pcs_clock_gate.sv pcs_tx_encode.sv pcs_tx_stats.sv pcs_tx_port.sv pcs_lane_tx.sv)
BENCH := ../lane_core/kit_cells.sv tb_lane_tx_gaps.sv

.PHONY: run clean

run: $(BUILD)/Vtb_lane_tx_gaps
	@echo "lane_tx_gaps: running"
	$(BUILD)/Vtb_lane_tx_gaps

$(BUILD)/Vtb_lane_tx_gaps: $(RTL) $(BENCH)
	@echo "lane_tx_gaps: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
	  --top-module tb_lane_tx_gaps --Mdir $(BUILD) -o Vtb_lane_tx_gaps $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
