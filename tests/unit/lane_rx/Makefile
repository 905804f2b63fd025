# Lane receive unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane_rx
RTL := $(addprefix $(ROOT)/rtl/, pcs_pkg.sv pcs_sync_cell.sv pcs_reset_sync.sv pcs_clock_mux.sv pcs_clock_gate.sv \
       pcs_lane_clock.sv pcs_lane_reset.sv pcs_rx_align.sv pcs_rx_decode.sv \
       pcs_rx_sync.sv pcs_rx_slot_map.sv pcs_rx_port.sv pcs_heartbeat.sv pcs_lane_rx.sv)
BENCH := kit_cells.sv tb_lane_rx.sv

.PHONY: run clean

run: $(BUILD)/Vtb_lane_rx
	@echo "running the lane receive unit test"
	$(BUILD)/Vtb_lane_rx

$(BUILD)/Vtb_lane_rx: $(RTL) $(BENCH)
	@echo "building the lane receive unit test in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_lane_rx --Mdir $(BUILD) -o Vtb_lane_rx $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
