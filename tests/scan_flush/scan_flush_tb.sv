// Scan flush testbench
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_BANK
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 100000;
  localparam real SCAN_PERIOD = 20.0;

  // Chain table from the netlist
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];

  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_FLUSH_BANK
  pcs_bank dut (
    .lane0_rx_clk(1'b0),
    .lane1_rx_clk(1'b0),
    .lane2_rx_clk(1'b0),
    .lane3_rx_clk(1'b0),
    .lane0_rx_word(40'd0),
    .lane1_rx_word(40'd0),
    .lane2_rx_word(40'd0),
    .lane3_rx_word(40'd0),
    .lane0_tx_word(),
    .lane1_tx_word(),
    .lane2_tx_word(),
    .lane3_tx_word(),
    .gmii_txd(128'd0),
    .gmii_tx_en(16'd0),
    .gmii_tx_er(16'd0),
    .gmii_tx_ts(512'd0),
    .gmii_rxd(),
    .gmii_rx_dv(),
    .gmii_rx_er(),
    .gmii_rx_ts(),
    .gmii_tx_ce(),
    .gmii_rx_ce(),
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .reg_clk(1'b0),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .tod(32'd0),
    .lane_lock(4'hF),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  pcs_lane dut (
    .lane_rx_clk(1'b0),
    .rx_word(40'd0),
    .tx_word(),
    .gmii_txd(32'd0),
    .gmii_tx_en(4'd0),
    .gmii_tx_er(4'd0),
    .gmii_tx_ts(128'd0),
    .gmii_rxd(),
    .gmii_rx_dv(),
    .gmii_rx_er(),
    .gmii_rx_ts(),
    .gmii_tx_ce(),
    .gmii_rx_ce(),
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .lane_lock(1'b1),
    .tod(32'd0),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(),
    .csr_rdata(),
    .stat_event(),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Stream into every chain: 0011 over the chain's length and more, then a
  // single one at a place of the chain's own, so that both the shift and the
  // exact length are seen
  int repeat_bits;
  int one_at [CHAINS];

  function automatic bit stream(int chain, int cycle);
    if (cycle < repeat_bits) return cycle[1];
    return cycle == one_at[chain];
  endfunction

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    string table_file;
    int handle;
    int index;
    int chain_length;
    int parity;
    int longest;
    int cycles;
    int errors [CHAINS];
    int first_error [CHAINS];
    logic [CHAINS-1:0] seen;
    int failed;

    // Read the chain table
    longest = 0;
    failed = 0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_flush: FAIL, no +chains=FILE");
      $fatal(1, "scan_flush: no chain table");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("scan_flush: FAIL, cannot read %s", table_file);
      $fatal(1, "scan_flush: no chain table");
    end
    while ($fscanf(handle, "%d %d %d", index, chain_length, parity) == 3) begin
      if (index >= 0 && index < CHAINS && chain_length > 0 && chain_length < MAX_LENGTH) begin
        length[index] = chain_length;
        inverted[index] = parity[0];
        listed[index] = 1;
        if (chain_length > longest) longest = chain_length;
      end
    end
    $fclose(handle);

    // Plan the stream
    repeat_bits = ((longest + 32) / 4) * 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      one_at[chain] = repeat_bits + 8 + 3 * chain;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = repeat_bits + 8 + 3 * CHAINS + longest + 8;
    $display("scan_flush: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift mode, inputs changed between rising edges
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge scan_clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (listed[chain] && cycle >= length[chain]) begin
          if (seen[chain] !== (stream(chain, cycle - length[chain]) ^ inverted[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        scan_in[chain] = stream(chain, cycle);
      end
      if (cycle % 1000 == 999) $display("scan_flush: %0d of %0d cycles shifted", cycle + 1, cycles);
      @(negedge scan_clk);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("scan_flush: chain %0d: FAIL, not in the chain table", chain);
        failed++;
      end else if (errors[chain] > 0) begin
        $display("scan_flush: chain %0d: %0d flops, FAIL, %0d wrong bits, the first in cycle %0d",
                 chain, length[chain], errors[chain], first_error[chain]);
        failed++;
      end else begin
        $display("scan_flush: chain %0d: %0d flops, pass", chain, length[chain]);
      end
    end
    if (failed > 0) begin
      $display("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan_flush: chains failed");
    end
    $display("scan_flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
