{
  "top": "pcs_bank",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/pcs_sync_cell.sv",
    "rtl/pcs_reset_sync.sv",
    "rtl/pcs_clock_mux.sv",
    "rtl/pcs_clock_gate.sv",
    "rtl/pcs_buffer_ram.sv",
    "rtl/pcs_lane_clock.sv",
    "rtl/pcs_lane_reset.sv",
    "rtl/pcs_heartbeat.sv",
    "rtl/pcs_rx_align.sv",
    "rtl/pcs_rx_decode.sv",
    "rtl/pcs_rx_sync.sv",
    "rtl/pcs_rx_slot_map.sv",
    "rtl/pcs_rx_port.sv",
    "rtl/pcs_lane_rx.sv",
    "rtl/pcs_stop_detect.sv",
    "rtl/pcs_rx_stamp.sv",
    "rtl/pcs_rx_stats.sv",
    "rtl/pcs_rx_read.sv",
    "rtl/pcs_lane_rxcore.sv",
    "rtl/pcs_an.sv",
    "rtl/pcs_lane_csr.sv",
    "rtl/pcs_tx_encode.sv",
    "rtl/pcs_tx_stats.sv",
    "rtl/pcs_tx_port.sv",
    "rtl/pcs_lane_tx.sv",
    "rtl/pcs_lane.sv",
    "rtl/pcs_counter_ram.sv",
    "rtl/pcs_counter_accumulators.sv",
    "rtl/pcs_counter_bank.sv",
    "rtl/pcs_reg_slave.sv",
    "rtl/pcs_reg_core.sv",
    "rtl/pcs_reg_bus.sv",
    "rtl/pcs_tod.sv",
    "rtl/pcs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "lane0_rx_clk",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "lane1_rx_clk",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "lane2_rx_clk",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "lane3_rx_clk",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_bank_tb",
    "files": [
      "model/pcs_model_pkg.sv",
      "tb/pcs_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stop_restart +seed=1",
      "+test=resets +seed=1",
      "+test=speeds_stamps +seed=1",
      "+test=autoneg +seed=1",
      "+test=errors +seed=1",
      "+test=counters +seed=1",
      "+test=latency +seed=1",
      "+test=stop_restart +seed=4",
      "+test=resets +seed=2",
      "+test=pauses +seed=1",
      "+test=line_slip +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pcs_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pcs_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pcs_bank/settings.tcl",
    "sdc": [
      "constraints/pcs_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}