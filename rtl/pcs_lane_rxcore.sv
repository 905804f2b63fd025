// Lane receive path on the core clock
module pcs_lane_rxcore
  import pcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   heartbeat_gray,
  input  logic [35:0]  wr_ptr_gray,
  input  logic [3:0]   sof_toggle,
  input  logic [31:0]  tod,
  input  logic         qusgmii,
  input  logic [7:0]   port_speed,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_addr,
  input  logic [63:0]  read_data,
  output logic [35:0]  rd_ptr_gray,
  output logic [31:0]  gmii_rxd,
  output logic [3:0]   gmii_rx_dv,
  output logic [3:0]   gmii_rx_er,
  output logic [3:0]   gmii_rx_ce,
  output logic [127:0] gmii_rx_ts,
  output logic         stopped,
  output logic [35:0]  buffer_fill,
  output logic [3:0]   port_in_sync,
  output logic [3:0]   config_valid,
  output logic [63:0]  config_word,
  output logic [3:0]   idle_valid,
  input  logic [3:0]   an_event_restart,
  output logic [127:0] rx_stat_event
);

  pcs_stop_detect u_stop_detect (
    .clk(clk),
    .rst_n(rst_n),
    .heartbeat_gray(heartbeat_gray),
    .stopped(stopped)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [31:0] stamp_head;
    logic        stamp_pop;
    logic        frame_byte;
    logic        frame_end;
    logic        frame_bad;
    logic        frame_cut;
    logic [31:0] events;

    pcs_rx_stamp u_stamp (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .sof_toggle(sof_toggle[p]),
      .tod(tod),
      .flush(stopped),
      .pop(stamp_pop),
      .head(stamp_head)
    );

    pcs_rx_read u_read (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .speed(port_speed[2*p+1:2*p]),
      .qusgmii(qusgmii),
      .stopped(stopped),
      .wr_ptr_gray(wr_ptr_gray[9*p+8:9*p]),
      .read_enable(read_enable[p]),
      .read_addr(read_addr[8*p+7:8*p]),
      .read_data(read_data[16*p+15:16*p]),
      .rd_ptr_gray(rd_ptr_gray[9*p+8:9*p]),
      .fill(buffer_fill[9*p+8:9*p]),
      .stamp_head(stamp_head),
      .stamp_pop(stamp_pop),
      .gmii_rxd(gmii_rxd[8*p+7:8*p]),
      .gmii_rx_dv(gmii_rx_dv[p]),
      .gmii_rx_er(gmii_rx_er[p]),
      .gmii_rx_ce(gmii_rx_ce[p]),
      .gmii_rx_ts(gmii_rx_ts[32*p+31:32*p]),
      .in_sync(port_in_sync[p]),
      .config_valid(config_valid[p]),
      .config_word(config_word[16*p+15:16*p]),
      .idle_valid(idle_valid[p]),
      .event_octet(events[STAT_RX_OCTETS]),
      .event_code_error(events[STAT_RX_CODE_ERRORS]),
      .event_disparity_error(events[STAT_RX_DISPARITY_ERRORS]),
      .event_idle_insert(events[STAT_RX_IDLE_INSERTS]),
      .event_idle_delete(events[STAT_RX_IDLE_DELETES]),
      .event_false_carrier(events[STAT_RX_FALSE_CARRIERS]),
      .event_frame_start(events[STAT_RX_FRAMES]),
      .event_sync_loss(events[STAT_RX_SYNC_LOSSES]),
      .frame_byte(frame_byte),
      .frame_end(frame_end),
      .frame_bad(frame_bad),
      .frame_cut(frame_cut)
    );

    pcs_rx_stats u_stats (
      .clk(clk),
      .rst_n(rst_n),
      .frame_byte(frame_byte),
      .frame_data(gmii_rxd[8*p+7:8*p]),
      .frame_end(frame_end),
      .frame_bad(frame_bad),
      .frame_cut(frame_cut),
      .event_fragment(events[STAT_RX_FRAGMENTS]),
      .event_error_frame(events[STAT_RX_ERROR_FRAMES]),
      .event_cut_frame(events[STAT_RX_CUT_FRAMES]),
      .event_length(events[STAT_RX_FRAMES_64+6:STAT_RX_FRAMES_64]),
      .event_broadcast(events[STAT_RX_BROADCAST]),
      .event_multicast(events[STAT_RX_MULTICAST])
    );

    // Count restarts only while the lane runs
    assign events[STAT_AN_RESTARTS] = an_event_restart[p] && !stopped;

    // Leave the transmit counters to the transmit side
    assign events[STAT_TX_OCTETS] = 1'b0;
    assign events[STAT_TX_FRAMES] = 1'b0;
    assign events[STAT_TX_ERROR_FRAMES] = 1'b0;
    assign events[STAT_TX_FRAGMENTS] = 1'b0;
    assign events[STAT_TX_FRAMES_64+6:STAT_TX_FRAMES_64] = 7'd0;

    assign rx_stat_event[32*p+31:32*p] = events;
  end

endmodule
