# Partition core reset unit test

SHELL := /bin/bash
ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/lane_reset
JOBS ?= 4
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL := $(addprefix $(RTL_DIR)/, pcs_pkg.sv pcs_sync_cell.sv pcs_reset_sync.sv pcs_clock_mux.sv pcs_clock_gate.sv \
       pcs_buffer_ram.sv pcs_lane_clock.sv pcs_lane_reset.sv pcs_heartbeat.sv pcs_rx_align.sv pcs_rx_decode.sv \
       pcs_rx_sync.sv pcs_rx_slot_map.sv pcs_rx_port.sv pcs_lane_rx.sv pcs_stop_detect.sv pcs_rx_stamp.sv \
       pcs_rx_stats.sv pcs_rx_read.sv pcs_lane_rxcore.sv pcs_an.sv pcs_lane_csr.sv pcs_tx_encode.sv \
       pcs_tx_stats.sv pcs_tx_port.sv pcs_lane_tx.sv pcs_lane.sv)
MACROS := $(SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := ../lane_core/kit_cells.sv tb_lane_reset.sv

.PHONY: run build clean

run: $(BUILD)/Vtb_lane_reset
	@echo "lane_reset: running, log in $(BUILD)/run.log"
	@set -o pipefail; $(BUILD)/Vtb_lane_reset 2>&1 | tee $(BUILD)/run.log

build: $(BUILD)/Vtb_lane_reset

$(BUILD)/Vtb_lane_reset: $(RTL) $(BENCH)
	@echo "lane_reset: building in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style --assert +define+FUNCTIONAL \
	  --top-module tb_lane_reset --Mdir $(BUILD) -o Vtb_lane_reset $(RTL) $(MACROS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
