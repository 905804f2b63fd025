// Transmit gap unit test
`timescale 1ns / 1ps

module tb_lane_tx_gaps;

  import pcs_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  gmii_txd = '0;
  logic [3:0]   gmii_tx_en = '0;
  logic [3:0]   gmii_tx_er = '0;
  logic [127:0] gmii_tx_ts = '0;
  logic [7:0]   port_speed = 8'hAA;
  logic [39:0]  tx_word;
  logic [3:0]   gmii_tx_ce;
  logic [127:0] tx_stat_event;

  pcs_lane_tx u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .gmii_txd(gmii_txd),
    .gmii_tx_en(gmii_tx_en),
    .gmii_tx_er(gmii_tx_er),
    .gmii_tx_ts(gmii_tx_ts),
    .qusgmii(1'b0),
    .port_speed(port_speed),
    .an_send_config(4'h0),
    .an_config_word(64'h0),
    .tx_word(tx_word),
    .gmii_tx_ce(gmii_tx_ce),
    .tx_stat_event(tx_stat_event)
  );

  always #4 clk = ~clk;

  // Code groups of port 1, a to j on bits 0 to 9
  localparam logic [9:0] S_MINUS = 10'b0001_011011;
  localparam logic [9:0] S_PLUS = 10'b1110_100100;
  localparam logic [9:0] T_MINUS = 10'b0001_011101;
  localparam logic [9:0] T_PLUS = 10'b1110_100010;
  localparam logic [9:0] R_MINUS = 10'b0001_010111;
  localparam logic [9:0] R_PLUS = 10'b1110_101000;

  int errors = 0;
  longint position = 0;
  longint start_positions [$];
  longint end_positions [$];
  int rests;

  // Watch port 1's groups on the line
  always @(posedge clk) begin
    logic [9:0] group;
    group = tx_word[19:10];
    if (group == S_MINUS || group == S_PLUS) start_positions.push_back(position);
    if (group == T_MINUS || group == T_PLUS) end_positions.push_back(position);
    position++;
  end

  // Send one byte on port 1 at the next strobe
  task automatic send_byte(bit enable, logic [7:0] value);
    do @(posedge clk); while (!gmii_tx_ce[1]);
    gmii_tx_en[1] <= enable;
    gmii_txd[15:8] <= value;
  endtask

  // Send a frame, a gap and a second frame; report whether the second left and the /T/ parity
  task automatic try_gap(int length, int gap, string speed_name);
    int starts;
    int parity;
    string fate;
    repeat (30) send_byte(0, 8'h00);
    start_positions.delete();
    end_positions.delete();
    for (int i = 0; i < 7; i++) send_byte(1, 8'h55);
    send_byte(1, 8'hD5);
    for (int i = 0; i < length; i++) send_byte(1, 8'(i));
    for (int i = 0; i < gap; i++) send_byte(0, 8'h00);
    for (int i = 0; i < 7; i++) send_byte(1, 8'h55);
    send_byte(1, 8'hD5);
    for (int i = 0; i < 60; i++) send_byte(1, 8'(i));
    repeat (30) send_byte(0, 8'h00);
    repeat (20) @(posedge clk);
    starts = start_positions.size();
    parity = (end_positions.size() > 0) ? int'((end_positions[0] - start_positions[0]) % 2) : -1;
    fate = (starts == 2) ? "sent" : (starts == 1 ? "dropped" : "lost");
    $display("lane_tx_gaps: %s, first frame %0d bytes, /T/ in an %s position, gap %0d bytes: second frame %s",
             speed_name, length + 8, parity == 0 ? "even" : "odd", gap, fate);
    if (starts == 0 || end_positions.size() == 0) errors++;
  endtask

  initial begin
    $display("lane_tx_gaps: transmit gaps at 1000, 100 and 10 Mb/s on port 1");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int length = 60; length < 64; length++) begin
      for (int gap = 1; gap <= 5; gap++) try_gap(length, gap, "1000 Mb/s");
    end
    port_speed <= 8'h55;
    repeat (200) @(posedge clk);
    for (int length = 60; length < 62; length++) begin
      for (int gap = 1; gap <= 3; gap++) try_gap(length, gap, "100 Mb/s");
    end
    port_speed <= 8'h00;
    repeat (2000) @(posedge clk);
    for (int gap = 1; gap <= 2; gap++) try_gap(60, gap, "10 Mb/s");
    if (errors == 0) $display("lane_tx_gaps: PASS");
    else $display("lane_tx_gaps: FAIL, %0d runs without a frame on the line", errors);
    $finish;
  end

endmodule
