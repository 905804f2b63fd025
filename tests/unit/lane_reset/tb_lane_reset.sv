// Partition core reset unit test
`timescale 1ns / 1ps

module tb_lane_reset;

  localparam int TRIALS = 200;

  logic         lane_rx_clk = 1'b0;
  logic [39:0]  rx_word = '0;
  logic [39:0]  tx_word;
  logic [31:0]  gmii_txd = '0;
  logic [3:0]   gmii_tx_en = '0;
  logic [3:0]   gmii_tx_er = '0;
  logic [127:0] gmii_tx_ts = '0;
  logic [31:0]  gmii_rxd;
  logic [3:0]   gmii_rx_dv;
  logic [3:0]   gmii_rx_er;
  logic [127:0] gmii_rx_ts;
  logic [3:0]   gmii_tx_ce;
  logic [3:0]   gmii_rx_ce;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane_lock = 1'b1;
  logic [31:0]  tod = '0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [127:0] stat_event;
  logic [3:0]   scan_out;

  pcs_lane u_lane (
    .lane_rx_clk(lane_rx_clk),
    .rx_word(rx_word),
    .tx_word(tx_word),
    .gmii_txd(gmii_txd),
    .gmii_tx_en(gmii_tx_en),
    .gmii_tx_er(gmii_tx_er),
    .gmii_tx_ts(gmii_tx_ts),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .gmii_rx_ts(gmii_rx_ts),
    .gmii_tx_ce(gmii_tx_ce),
    .gmii_rx_ce(gmii_rx_ce),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_lock(lane_lock),
    .tod(tod),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .stat_event(stat_event),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .test_mode(1'b0)
  );

  always #4 core_clk = ~core_clk;
  always #4.0002 lane_rx_clk = ~lane_rx_clk;

  int checks = 0;
  int failures = 0;
  int cycle = 0;

  always @(posedge core_clk) cycle++;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) $display("lane_reset: FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Send 1,000-byte frames with 12-byte gaps on every port, a byte every cycle
  int byte_index = 0;

  always @(posedge core_clk) begin
    #1;
    byte_index = (byte_index + 1) % 1012;
    for (int p = 0; p < 4; p++) begin
      gmii_tx_en[p] = byte_index < 1000;
      gmii_txd[8*p +: 8] = (byte_index < 7) ? 8'h55 : (byte_index == 7) ? 8'hD5 : 8'(byte_index + p);
    end
    tod = tod + 32'd8;
  end

  // Check the outputs that the core reset sets
  task automatic check_reset_outputs(string when);
    check(stat_event == '0, $sformatf("%s: stat_event %h", when, stat_event));
    check(tx_word == '0, $sformatf("%s: tx_word %h", when, tx_word));
    check(gmii_tx_ce == '0, $sformatf("%s: gmii_tx_ce %b", when, gmii_tx_ce));
    check(gmii_rx_dv == '0 && gmii_rx_er == '0, $sformatf("%s: gmii_rx_dv %b gmii_rx_er %b", when, gmii_rx_dv, gmii_rx_er));
    check(csr_ack == 1'b0 && csr_rdata == '0, $sformatf("%s: csr_ack %0d csr_rdata %h", when, csr_ack, csr_rdata));
  endtask

  initial begin
    int    delay;
    int    hold;
    real   phase;
    int    with_events;
    int    with_line;
    with_events = 0;
    with_line = 0;

    repeat (10) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    $display("lane_reset: %0d core resets at random phases in mid-traffic", TRIALS);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // Assert the reset between two edges, while events are out
      delay = $urandom_range(50, 400);
      repeat (delay) @(posedge core_clk);
      phase = 0.5 + 0.01 * $urandom_range(0, 700);
      #(phase);
      if (stat_event != '0) with_events++;
      if (tx_word != '0) with_line++;
      core_rst_n = 1'b0;
      #0.1;
      check_reset_outputs($sformatf("trial %0d, %.2f ns after the edge, at the assertion", trial, phase));

      // Hold it for 0 to 20 edges, checking before each
      hold = $urandom_range(0, 20);
      for (int k = 0; k < hold; k++) begin
        @(posedge core_clk);
        #3.9;
        check_reset_outputs($sformatf("trial %0d, edge %0d of the reset", trial, k + 1));
      end

      // Release after an edge and read LINK_TIMER in the first cycle after it
      @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      csr_req = 1'b1;
      csr_write = 1'b0;
      csr_addr = 12'h001;
      check(tx_word == '0, $sformatf("trial %0d: tx_word %h in the cycle of the release", trial, tx_word));
      @(posedge core_clk);
      #1;
      csr_req = 1'b0;
      check(tx_word == '0, $sformatf("trial %0d: tx_word %h one cycle after the release", trial, tx_word));
      @(posedge core_clk);
      #1;
      check(csr_ack && csr_rdata == 32'd200000,
            $sformatf("trial %0d: first read after the reset: ack %0d, LINK_TIMER %0d", trial, csr_ack, csr_rdata));
    end

    $display("lane_reset: %0d of %0d resets met events on stat_event, %0d met code groups on tx_word",
             with_events, TRIALS, with_line);
    check(with_events >= TRIALS / 2, $sformatf("only %0d resets met events", with_events));
    $display("lane_reset: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $fatal(1, "lane_reset: FAIL");
    $display("lane_reset: PASS");
    $finish;
  end

endmodule
