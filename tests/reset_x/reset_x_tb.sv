// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;
  import pcs_model_pkg::build_tables;
  import pcs_model_pkg::decode_table;

  // Run settings
  localparam real CORE_PERIOD = 8.0;
  localparam real LANE_PERIOD = 7.999;
  localparam real REG_PERIOD = 20.0;
  int reset_cycles = 20;
  int lock_delay = 40;
  int check_cycles = 400;
  int max_reports = 20;

  // Bank pins
  logic         lane_clock [4];
  logic [39:0]  lane_word [4];
  logic [39:0]  tx_word [4];
  logic [127:0] gmii_txd;
  logic [15:0]  gmii_tx_en;
  logic [15:0]  gmii_tx_er;
  logic [511:0] gmii_tx_ts;
  logic [127:0] gmii_rxd;
  logic [15:0]  gmii_rx_dv;
  logic [15:0]  gmii_rx_er;
  logic [511:0] gmii_rx_ts;
  logic [15:0]  gmii_tx_ce;
  logic [15:0]  gmii_rx_ce;
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  tod;
  logic [3:0]   lane_lock;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  pcs_bank dut (
    .lane0_rx_clk(lane_clock[0]),
    .lane1_rx_clk(lane_clock[1]),
    .lane2_rx_clk(lane_clock[2]),
    .lane3_rx_clk(lane_clock[3]),
    .lane0_rx_word(lane_word[0]),
    .lane1_rx_word(lane_word[1]),
    .lane2_rx_word(lane_word[2]),
    .lane3_rx_word(lane_word[3]),
    .lane0_tx_word(tx_word[0]),
    .lane1_tx_word(tx_word[1]),
    .lane2_tx_word(tx_word[2]),
    .lane3_tx_word(tx_word[3]),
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
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tod(tod),
    .lane_lock(lane_lock),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, each lane at a phase of its own
  real lane_phase [4];
  bit phases_ready = 0;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      lane_clock[n] = 1'b0;
      wait (phases_ready);
      #(lane_phase[n]);
      forever #(LANE_PERIOD / 2.0) lane_clock[n] = ~lane_clock[n];
    end
  end

  // With +loopback each lane receives its own transmit word, so that the receive
  // path aligns, synchronizes and fills its buffers during the check. The word
  // is held from 4 ns after the lane clock edge, inside the input window.
  bit loopback;

  for (genvar n = 0; n < 4; n++) begin : g_loopback
    always @(posedge lane_clock[n]) begin
      if (loopback) lane_word[n] <= #4.0 tx_word[n];
    end
  end

  // Checks
  bit checking = 0;
  int checked_core = 0;
  int checked_reg = 0;
  int failures = 0;
  string first_failure;
  int code_groups [4];
  int tx_strobes = 0;
  int rx_strobes = 0;

  function automatic bit valid_group(logic [9:0] group);
    if (group == 10'd0) return 1;
    return decode_table[group].valid_minus || decode_table[group].valid_plus;
  endfunction

  function automatic void report(string clock_name, int cycle, string signal, string value);
    string line = $sformatf("%s cycle %0d (%0t ps): %s = %s", clock_name, cycle, $time, signal, value);
    failures++;
    if (failures == 1) first_failure = line;
    if (failures <= max_reports) $display("reset_x: %s", line);
  endfunction

  // Sample the core side between edges
  always @(negedge core_clk) begin
    if (checking) begin
      checked_core++;
      if ($isunknown(gmii_rx_dv)) report("core_clk", checked_core, "gmii_rx_dv", $sformatf("%b", gmii_rx_dv));
      if ($isunknown(gmii_rx_er)) report("core_clk", checked_core, "gmii_rx_er", $sformatf("%b", gmii_rx_er));
      if ($isunknown(gmii_rx_ce)) report("core_clk", checked_core, "gmii_rx_ce", $sformatf("%b", gmii_rx_ce));
      if ($isunknown(gmii_tx_ce)) report("core_clk", checked_core, "gmii_tx_ce", $sformatf("%b", gmii_tx_ce));
      if (!$isunknown(gmii_tx_ce)) tx_strobes += $countones(gmii_tx_ce);
      if (!$isunknown(gmii_rx_ce)) rx_strobes += $countones(gmii_rx_ce);
      if ($isunknown(scan_out)) report("core_clk", checked_core, "scan_out", $sformatf("%b", scan_out));
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(tx_word[n])) begin
          report("core_clk", checked_core, $sformatf("lane%0d_tx_word", n), $sformatf("%b", tx_word[n]));
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (tx_word[n][10*k +: 10] != 10'd0) code_groups[n]++;
            if (!valid_group(tx_word[n][10*k +: 10])) begin
              report("core_clk", checked_core, $sformatf("lane%0d_tx_word[%0d:%0d]", n, 10*k + 9, 10*k),
                     $sformatf("%b, no code group", tx_word[n][10*k +: 10]));
            end
          end
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      checked_reg++;
      if ($isunknown(reg_ack)) report("reg_clk", checked_reg, "reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_clk", checked_reg, "reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // Read a register through the four-phase handshake
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    #1.0;
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b1; cycle++) @(posedge reg_clk);
    if (reg_ack !== 1'b1) report("reg_clk", checked_reg, "reg_ack", $sformatf("%b after 200 cycles of a request", reg_ack));
    data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 200 && reg_ack !== 1'b0; cycle++) @(posedge reg_clk);
    if (reg_ack !== 1'b0) report("reg_clk", checked_reg, "reg_ack", $sformatf("%b after 200 cycles without a request", reg_ack));
  endtask

  // Sequence
  initial begin
    logic [31:0] status;

    void'($value$plusargs("check_cycles=%d", check_cycles));
    loopback = $test$plusargs("loopback");
    for (int n = 0; n < 4; n++) lane_phase[n] = 0.5 + $urandom_range(0, 6999) / 1000.0;
    phases_ready = 1;
    build_tables();

    // Hold every input at a defined value
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lane_lock = 4'h0;
    for (int n = 0; n < 4; n++) lane_word[n] = '0;
    gmii_txd = '0;
    gmii_tx_en = '0;
    gmii_tx_er = '0;
    gmii_tx_ts = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tod = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("reset_x: lane clock phases %.3f %.3f %.3f %.3f ns, receive words %s",
             lane_phase[0], lane_phase[1], lane_phase[2], lane_phase[3],
             loopback ? "looped back from transmit" : "held at zero");

    // Release both resets away from the clock edges
    repeat (reset_cycles) @(posedge core_clk);
    #3.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset_x: core_rst_n and reg_rst_n released at %0t ps", $time);

    // Start checking once both synchronizers have let go
    repeat (3) @(posedge reg_clk);
    repeat (3) @(posedge core_clk);
    checking = 1;
    $display("reset_x: checking control outputs from %0t ps", $time);

    repeat (lock_delay) @(posedge core_clk);
    #2.0;
    lane_lock = 4'hF;
    $display("reset_x: lane_lock raised at %0t ps", $time);

    repeat (check_cycles) @(posedge core_clk);

    // Read the bank's identity and each lane's receive status
    register_read(16'h0000, status);
    $display("reset_x: ID reads %h", status);
    for (int n = 0; n < 4; n++) begin
      register_read(16'h2002 + 16'h1000 * n, status);
      $display("reset_x: lane %0d LANE_RX_STATUS reads %h, boundary %s, slot map %s", n, status,
               status[0] === 1'b1 ? "locked" : "not locked", status[1] === 1'b1 ? "valid" : "not valid");
    end
    @(negedge core_clk);
    #1.0;
    checking = 0;

    $display("reset_x: checked %0d core_clk and %0d reg_clk cycles", checked_core, checked_reg);
    $display("reset_x: code groups sent by lane: %0d %0d %0d %0d, gmii_tx_ce %0d and gmii_rx_ce %0d port cycles",
             code_groups[0], code_groups[1], code_groups[2], code_groups[3], tx_strobes, rx_strobes);
    if (failures > 0) begin
      $display("reset_x: %0d unknown or invalid output samples, the first: %s", failures, first_failure);
      $display("reset_x: FAIL");
      $fatal(1, "reset_x: control outputs unknown after reset");
    end
    $display("reset_x: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("reset_x: FAIL, timeout");
    $fatal(1, "reset_x: timeout");
  end

endmodule
