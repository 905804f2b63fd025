# Slip window unit test

ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/slip_window
SEED ?= 1
PLUSARGS ?=
RTL := $(addprefix $(RTL_DIR)/, pcs_pkg.sv pcs_sync_cell.sv pcs_rx_align.sv pcs_rx_decode.sv \
       pcs_rx_sync.sv pcs_rx_slot_map.sv pcs_rx_port.sv pcs_heartbeat.sv pcs_lane_rx.sv)
BENCH := kit_cells.sv tb_slip_window.sv

.PHONY: run build clean FORCE

run: $(BUILD)/Vtb_slip_window
	@echo "slip_window: running on $(RTL_DIR), seed $(SEED)"
	$(BUILD)/Vtb_slip_window +seed=$(SEED) +summary=$(BUILD)/summary.txt +csv=$(BUILD)/slips.csv +rtl=$(RTL_DIR) $(PLUSARGS)

build: $(BUILD)/Vtb_slip_window

# Rebuild when RTL_DIR names another tree
$(BUILD)/rtl_dir.stamp: FORCE
	@mkdir -p $(BUILD)
	@echo "$(RTL_DIR)" | cmp -s - $@ || echo "$(RTL_DIR)" > $@

$(BUILD)/Vtb_slip_window: $(RTL) $(BENCH) $(BUILD)/rtl_dir.stamp
	@echo "slip_window: building from $(RTL_DIR) in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_slip_window --Mdir $(BUILD) -o Vtb_slip_window $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
