// Bank top level
module pcs_bank #(
  parameter int ACC_WIDTH = 5
) (
  input  logic         lane0_rx_clk,
  input  logic         lane1_rx_clk,
  input  logic         lane2_rx_clk,
  input  logic         lane3_rx_clk,
  input  logic [39:0]  lane0_rx_word,
  input  logic [39:0]  lane1_rx_word,
  input  logic [39:0]  lane2_rx_word,
  input  logic [39:0]  lane3_rx_word,
  output logic [39:0]  lane0_tx_word,
  output logic [39:0]  lane1_tx_word,
  output logic [39:0]  lane2_tx_word,
  output logic [39:0]  lane3_tx_word,
  input  logic [127:0] gmii_txd,
  input  logic [15:0]  gmii_tx_en,
  input  logic [15:0]  gmii_tx_er,
  input  logic [511:0] gmii_tx_ts,
  output logic [127:0] gmii_rxd,
  output logic [15:0]  gmii_rx_dv,
  output logic [15:0]  gmii_rx_er,
  output logic [511:0] gmii_rx_ts,
  output logic [15:0]  gmii_tx_ce,
  output logic [15:0]  gmii_rx_ce,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [31:0]  tod,
  input  logic [3:0]   lane_lock,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // The bank's own chains are connected when they are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic         core_root;
  logic         reg_root;
  logic         core_rst_sync_n;
  logic         reg_rst_sync_n;

  logic         req_level;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         core_ack;
  logic         core_busy;
  logic         bus_req;
  logic         bus_write;
  logic [15:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;

  logic [3:0]   csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_ack;
  logic [127:0] csr_rdata;
  logic [511:0] stat_event;
  logic [127:0] lane_tod;

  logic [1:0]   counter_req;
  logic         counter_write;
  logic [7:0]   counter_entry;
  logic [1:0]   counter_ack;
  logic [63:0]  counter_rdata;
  logic [1:0]   counter_done;

  // Clock roots
  pcs_clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_root)
  );

  pcs_clock_mux u_reg_clock_mux (
    .clk_func(reg_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(reg_root)
  );

  // Resets; the core one also drives every partition, so all levels leave
  // reset in the same cycle
  pcs_reset_sync u_core_reset_sync (
    .clk(core_root),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  pcs_reset_sync u_reg_reset_sync (
    .clk(reg_root),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_sync_n)
  );

  // Register port
  pcs_reg_slave u_reg_slave (
    .clk(reg_root),
    .rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_rdata(bus_rdata)
  );

  pcs_reg_core u_reg_core (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack)
  );

  pcs_reg_bus u_reg_bus (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .counter_req(counter_req),
    .counter_write(counter_write),
    .counter_entry(counter_entry),
    .counter_ack(counter_ack),
    .counter_rdata(counter_rdata),
    .counter_done(counter_done)
  );

  // Time of day
  pcs_tod u_tod (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .tod(tod),
    .lane_tod(lane_tod)
  );

  // Counters, ports 0 to 7 and 8 to 15
  pcs_counter_bank #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_counter_bank0 (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .stat_event(stat_event[255:0]),
    .access_req(counter_req[0]),
    .access_write(counter_write),
    .access_entry(counter_entry),
    .access_ack(counter_ack[0]),
    .access_rdata(counter_rdata[31:0]),
    .initial_done(counter_done[0])
  );

  pcs_counter_bank #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_counter_bank1 (
    .clk(core_root),
    .rst_n(core_rst_sync_n),
    .stat_event(stat_event[511:256]),
    .access_req(counter_req[1]),
    .access_write(counter_write),
    .access_entry(counter_entry),
    .access_ack(counter_ack[1]),
    .access_rdata(counter_rdata[63:32]),
    .initial_done(counter_done[1])
  );

  // Lane partitions
  pcs_lane u_lane0 (
    .lane_rx_clk(lane0_rx_clk),
    .rx_word(lane0_rx_word),
    .tx_word(lane0_tx_word),
    .gmii_txd(gmii_txd[31:0]),
    .gmii_tx_en(gmii_tx_en[3:0]),
    .gmii_tx_er(gmii_tx_er[3:0]),
    .gmii_tx_ts(gmii_tx_ts[127:0]),
    .gmii_rxd(gmii_rxd[31:0]),
    .gmii_rx_dv(gmii_rx_dv[3:0]),
    .gmii_rx_er(gmii_rx_er[3:0]),
    .gmii_rx_ts(gmii_rx_ts[127:0]),
    .gmii_tx_ce(gmii_tx_ce[3:0]),
    .gmii_rx_ce(gmii_rx_ce[3:0]),
    .core_clk(core_root),
    .core_rst_n(core_rst_sync_n),
    .lane_lock(lane_lock[0]),
    .tod(lane_tod[31:0]),
    .csr_req(csr_req[0]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[0]),
    .csr_rdata(csr_rdata[31:0]),
    .stat_event(stat_event[127:0]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pcs_lane u_lane1 (
    .lane_rx_clk(lane1_rx_clk),
    .rx_word(lane1_rx_word),
    .tx_word(lane1_tx_word),
    .gmii_txd(gmii_txd[63:32]),
    .gmii_tx_en(gmii_tx_en[7:4]),
    .gmii_tx_er(gmii_tx_er[7:4]),
    .gmii_tx_ts(gmii_tx_ts[255:128]),
    .gmii_rxd(gmii_rxd[63:32]),
    .gmii_rx_dv(gmii_rx_dv[7:4]),
    .gmii_rx_er(gmii_rx_er[7:4]),
    .gmii_rx_ts(gmii_rx_ts[255:128]),
    .gmii_tx_ce(gmii_tx_ce[7:4]),
    .gmii_rx_ce(gmii_rx_ce[7:4]),
    .core_clk(core_root),
    .core_rst_n(core_rst_sync_n),
    .lane_lock(lane_lock[1]),
    .tod(lane_tod[63:32]),
    .csr_req(csr_req[1]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[1]),
    .csr_rdata(csr_rdata[63:32]),
    .stat_event(stat_event[255:128]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pcs_lane u_lane2 (
    .lane_rx_clk(lane2_rx_clk),
    .rx_word(lane2_rx_word),
    .tx_word(lane2_tx_word),
    .gmii_txd(gmii_txd[95:64]),
    .gmii_tx_en(gmii_tx_en[11:8]),
    .gmii_tx_er(gmii_tx_er[11:8]),
    .gmii_tx_ts(gmii_tx_ts[383:256]),
    .gmii_rxd(gmii_rxd[95:64]),
    .gmii_rx_dv(gmii_rx_dv[11:8]),
    .gmii_rx_er(gmii_rx_er[11:8]),
    .gmii_rx_ts(gmii_rx_ts[383:256]),
    .gmii_tx_ce(gmii_tx_ce[11:8]),
    .gmii_rx_ce(gmii_rx_ce[11:8]),
    .core_clk(core_root),
    .core_rst_n(core_rst_sync_n),
    .lane_lock(lane_lock[2]),
    .tod(lane_tod[95:64]),
    .csr_req(csr_req[2]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[2]),
    .csr_rdata(csr_rdata[95:64]),
    .stat_event(stat_event[383:256]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pcs_lane u_lane3 (
    .lane_rx_clk(lane3_rx_clk),
    .rx_word(lane3_rx_word),
    .tx_word(lane3_tx_word),
    .gmii_txd(gmii_txd[127:96]),
    .gmii_tx_en(gmii_tx_en[15:12]),
    .gmii_tx_er(gmii_tx_er[15:12]),
    .gmii_tx_ts(gmii_tx_ts[511:384]),
    .gmii_rxd(gmii_rxd[127:96]),
    .gmii_rx_dv(gmii_rx_dv[15:12]),
    .gmii_rx_er(gmii_rx_er[15:12]),
    .gmii_rx_ts(gmii_rx_ts[511:384]),
    .gmii_tx_ce(gmii_tx_ce[15:12]),
    .gmii_rx_ce(gmii_rx_ce[15:12]),
    .core_clk(core_root),
    .core_rst_n(core_rst_sync_n),
    .lane_lock(lane_lock[3]),
    .tod(lane_tod[127:96]),
    .csr_req(csr_req[3]),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack[3]),
    .csr_rdata(csr_rdata[127:96]),
    .stat_event(stat_event[511:384]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
