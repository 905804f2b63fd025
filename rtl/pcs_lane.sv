// Lane partition
module pcs_lane (
  input  logic         lane_rx_clk,
  input  logic [39:0]  rx_word,
  output logic [39:0]  tx_word,
  input  logic [31:0]  gmii_txd,
  input  logic [3:0]   gmii_tx_en,
  input  logic [3:0]   gmii_tx_er,
  input  logic [127:0] gmii_tx_ts,
  output logic [31:0]  gmii_rxd,
  output logic [3:0]   gmii_rx_dv,
  output logic [3:0]   gmii_rx_er,
  output logic [127:0] gmii_rx_ts,
  output logic [3:0]   gmii_tx_ce,
  output logic [3:0]   gmii_rx_ce,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_lock,
  input  logic [31:0]  tod,
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic [127:0] stat_event,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         test_mode
);

  logic         core_root;
  logic         lane_clk;
  logic         run;
  logic         run_sync;
  logic         soft_reset;
  logic         datapath_rst_n;
  logic         pointer_rst_n;
  logic         align_rst_n;
  logic         qusgmii;
  logic [17:0]  link_timer;
  logic [7:0]   port_speed;

  logic [3:0]   ram_write_enable;
  logic [31:0]  ram_write_addr;
  logic [63:0]  ram_write_data;
  logic [35:0]  wr_ptr_gray;
  logic [35:0]  rd_ptr_gray;
  logic [3:0]   sof_toggle;
  logic [1:0]   heartbeat_gray;
  logic         status_boundary_locked;
  logic         status_slot_map_valid;
  logic [3:0]   status_offset;
  logic [1:0]   status_slot0;
  logic [3:0]   status_port_sync;

  logic [3:0]   read_enable;
  logic [31:0]  read_addr;
  logic [63:0]  read_data;
  logic         stopped;
  logic [35:0]  buffer_fill;
  logic [3:0]   port_in_sync;
  logic [3:0]   config_valid;
  logic [63:0]  config_word;
  logic [3:0]   idle_valid;
  logic [127:0] rx_stat_event;
  logic [127:0] tx_stat_event;

  logic [3:0]   an_enable;
  logic [7:0]   forced_speed;
  logic [3:0]   an_restart;
  logic [63:0]  an_advert;
  logic [3:0]   an_send_config;
  logic [63:0]  an_config_word;
  logic [3:0]   an_complete;
  logic [3:0]   an_negotiating;
  logic [63:0]  an_partner;
  logic [3:0]   an_event_restart;

  assign scan_out = 4'b0000;

  // Core clock root
  pcs_clock_mux u_core_root (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_root)
  );

  // Lane clock root, stop gate and resets
  pcs_lane_clock u_lane_clock (
    .lane_rx_clk(lane_rx_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .run(run),
    .clock_rst_n(core_rst_n),
    .lane_clk(lane_clk),
    .run_sync(run_sync)
  );

  pcs_lane_reset u_lane_reset (
    .lane_clk(lane_clk),
    .core_rst_n(core_rst_n),
    .lane_lock(lane_lock),
    .soft_reset(soft_reset),
    .run_sync(run_sync),
    .test_mode(test_mode),
    .datapath_rst_n(datapath_rst_n),
    .pointer_rst_n(pointer_rst_n),
    .align_rst_n(align_rst_n)
  );

  // Receive on the lane clock
  pcs_lane_rx u_lane_rx (
    .lane_clk(lane_clk),
    .datapath_rst_n(datapath_rst_n),
    .pointer_rst_n(pointer_rst_n),
    .align_rst_n(align_rst_n),
    .rx_word(rx_word),
    .qusgmii(qusgmii),
    .port_speed(port_speed),
    .port_negotiating(an_negotiating),
    .rd_ptr_gray(rd_ptr_gray),
    .ram_write_enable(ram_write_enable),
    .ram_write_addr(ram_write_addr),
    .ram_write_data(ram_write_data),
    .wr_ptr_gray(wr_ptr_gray),
    .sof_toggle(sof_toggle),
    .heartbeat_gray(heartbeat_gray),
    .status_boundary_locked(status_boundary_locked),
    .status_slot_map_valid(status_slot_map_valid),
    .status_offset(status_offset),
    .status_slot0(status_slot0),
    .status_port_sync(status_port_sync)
  );

  // Elastic buffers
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    pcs_buffer_ram u_ram (
      .write_clk(lane_clk),
      .write_enable(ram_write_enable[p]),
      .write_addr(ram_write_addr[8*p+7:8*p]),
      .write_data(ram_write_data[16*p+15:16*p]),
      .read_clk(core_root),
      .read_enable(read_enable[p]),
      .read_addr(read_addr[8*p+7:8*p]),
      .read_data(read_data[16*p+15:16*p])
    );
  end

  // Receive on the core clock
  pcs_lane_rxcore u_rxcore (
    .clk(core_root),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .heartbeat_gray(heartbeat_gray),
    .wr_ptr_gray(wr_ptr_gray),
    .sof_toggle(sof_toggle),
    .tod(tod),
    .qusgmii(qusgmii),
    .port_speed(port_speed),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .rd_ptr_gray(rd_ptr_gray),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .gmii_rx_ce(gmii_rx_ce),
    .gmii_rx_ts(gmii_rx_ts),
    .stopped(stopped),
    .buffer_fill(buffer_fill),
    .port_in_sync(port_in_sync),
    .config_valid(config_valid),
    .config_word(config_word),
    .idle_valid(idle_valid),
    .an_event_restart(an_event_restart),
    .rx_stat_event(rx_stat_event)
  );

  // Autonegotiation
  for (genvar p = 0; p < 4; p++) begin : g_an
    pcs_an u_an (
      .clk(core_root),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .enable(an_enable[p]),
      .forced_speed(forced_speed[2*p+1:2*p]),
      .restart(an_restart[p]),
      .advert(an_advert[16*p+15:16*p]),
      .link_timer(link_timer),
      .sync(port_in_sync[p]),
      .config_valid(config_valid[p]),
      .config_word(config_word[16*p+15:16*p]),
      .idle_valid(idle_valid[p]),
      .send_config(an_send_config[p]),
      .send_word(an_config_word[16*p+15:16*p]),
      .speed(port_speed[2*p+1:2*p]),
      .complete(an_complete[p]),
      .negotiating(an_negotiating[p]),
      .partner(an_partner[16*p+15:16*p]),
      .event_restart(an_event_restart[p])
    );
  end

  // Transmit
  pcs_lane_tx u_lane_tx (
    .clk(core_root),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .gmii_txd(gmii_txd),
    .gmii_tx_en(gmii_tx_en),
    .gmii_tx_er(gmii_tx_er),
    .gmii_tx_ts(gmii_tx_ts),
    .qusgmii(qusgmii),
    .port_speed(port_speed),
    .an_send_config(an_send_config),
    .an_config_word(an_config_word),
    .tx_word(tx_word),
    .gmii_tx_ce(gmii_tx_ce),
    .tx_stat_event(tx_stat_event)
  );

  // Lane registers
  pcs_lane_csr u_csr (
    .clk(core_root),
    .rst_n(core_rst_n),
    .lane_clk(lane_clk),
    .lane_rst_n(pointer_rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .lane_lock(lane_lock),
    .status_boundary_locked(status_boundary_locked),
    .status_slot_map_valid(status_slot_map_valid),
    .status_offset(status_offset),
    .status_slot0(status_slot0),
    .status_port_sync(status_port_sync),
    .stopped(stopped),
    .an_complete(an_complete),
    .an_partner(an_partner),
    .port_speed(port_speed),
    .buffer_fill(buffer_fill),
    .qusgmii(qusgmii),
    .link_timer(link_timer),
    .run(run),
    .soft_reset(soft_reset),
    .an_enable(an_enable),
    .forced_speed(forced_speed),
    .an_restart(an_restart),
    .an_advert(an_advert)
  );

  // Merge and register the counter events
  always_ff @(posedge core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_event <= 128'd0;
    end else begin
      stat_event <= rx_stat_event | tx_stat_event;
    end
  end

endmodule
