# Receive path fault unit test

ROOT := $(abspath ../../..)
RTL_DIR ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/lane_rx_faults
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DEFINES ?= +define+TRACE
JOBS ?= 4
TESTS ?= stamp_sweep w2 w2late w6 gap_slip gap_slip_odd parity_slip word_loss marker_flip burst_reset comma_hold idle_slip \
         slip_100 slip_10 slip_an slip_stopped relock_bound false_idle false_comma_restart \
         clock_stop_splice \
         pause_gaps \
         copy_errors \
         copy_comma \
         copy_errors_full \
         config_flip \
         word_loss_unsynced \
         word_loss_comma \
         parity_slip_odd \
         false_comma_pairs \
         comma_age \
         false_comma_speeds
RTL := $(addprefix $(RTL_DIR)/, pcs_pkg.sv pcs_sync_cell.sv pcs_clock_gate.sv pcs_buffer_ram.sv \
       pcs_rx_align.sv pcs_rx_decode.sv pcs_rx_sync.sv pcs_rx_slot_map.sv pcs_rx_port.sv pcs_heartbeat.sv \
       pcs_lane_rx.sv pcs_stop_detect.sv pcs_rx_stamp.sv pcs_rx_read.sv pcs_rx_stats.sv pcs_lane_rxcore.sv pcs_an.sv)
MACROS := $(SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH := kit_cells.sv tb_lane_rx_faults.sv

.PHONY: run build clean

run: $(BUILD)/Vtb_lane_rx_faults
	@status=0; \
	for test in $(TESTS); do \
	  for mode in "" "+qusgmii"; do \
	    echo "lane_rx_faults: running $$test $$mode"; \
	    $(BUILD)/Vtb_lane_rx_faults +test=$$test $$mode $(PLUSARGS) > $(BUILD)/$$test$$mode.log 2>&1; \
	    grep -E "^ERROR|^stamps|^W2 map|^W2 late:|^W6 single|^W6 slips|^GAP slips|^PARITY slips|^WORDS losses|^FLIP:|^BURST|^HOLD|^IDLE|^SLIPS|^RELOCK|^FALSE|^CLOCKSTOP|^PAUSES|^COPIES|^AGE|lane_rx_faults: .* (PASS|FAIL)" $(BUILD)/$$test$$mode.log | head -40; \
	    grep -q "lane_rx_faults: .* PASS" $(BUILD)/$$test$$mode.log || status=1; \
	  done; \
	done; \
	exit $$status

build: $(BUILD)/Vtb_lane_rx_faults

$(BUILD)/Vtb_lane_rx_faults: $(RTL) $(BENCH)
	@echo "lane_rx_faults: building from $(RTL_DIR) in $(BUILD)"
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $(DEFINES) \
	  --top-module tb_lane_rx_faults --Mdir $(BUILD) -o Vtb_lane_rx_faults $(RTL) $(MACROS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
