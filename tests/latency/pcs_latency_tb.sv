// Receive latency split at the elastic buffer
`timescale 1ns/1ps

// Probe points: the buffer RAM ports of port p of lane n, and the entry of a /S/
`define WRITE_ENABLE(n, p) dut.u_lane``n.g_buffer[p].u_ram.write_enable
`define WRITE_ADDR(n, p)   dut.u_lane``n.g_buffer[p].u_ram.write_addr
`define WRITE_DATA(n, p)   dut.u_lane``n.g_buffer[p].u_ram.write_data
`define READ_ENABLE(n, p)  dut.u_lane``n.g_buffer[p].u_ram.read_enable
`define READ_ADDR(n, p)    dut.u_lane``n.g_buffer[p].u_ram.read_addr
`define START_ENTRY(data)  ((data[8] == 1'b1) && (data[7:0] == 8'hFB))

module pcs_latency_tb;
  import pcs_model_pkg::*;

  localparam int WRITE_LIMIT = 7;
  localparam int READ_LIMIT = 5;

  logic         lane_clock [4];
  logic [39:0]  lane_word [4];
  logic [39:0]  tx_word [4];
  logic [127:0] gmii_rxd;
  logic [15:0]  gmii_rx_dv;
  logic [15:0]  gmii_rx_er;
  logic [511:0] gmii_rx_ts;
  logic [15:0]  gmii_tx_ce;
  logic [15:0]  gmii_rx_ce;
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   lane_lock = 0;
  logic [19:0]  scan_out;

  pcs_bank dut (
    .lane0_rx_clk(lane_clock[0]), .lane1_rx_clk(lane_clock[1]), .lane2_rx_clk(lane_clock[2]), .lane3_rx_clk(lane_clock[3]),
    .lane0_rx_word(lane_word[0]), .lane1_rx_word(lane_word[1]), .lane2_rx_word(lane_word[2]), .lane3_rx_word(lane_word[3]),
    .lane0_tx_word(tx_word[0]), .lane1_tx_word(tx_word[1]), .lane2_tx_word(tx_word[2]), .lane3_tx_word(tx_word[3]),
    .gmii_txd(128'h0), .gmii_tx_en(16'h0), .gmii_tx_er(16'h0), .gmii_tx_ts(512'h0),
    .gmii_rxd(gmii_rxd), .gmii_rx_dv(gmii_rx_dv), .gmii_rx_er(gmii_rx_er), .gmii_rx_ts(gmii_rx_ts),
    .gmii_tx_ce(gmii_tx_ce), .gmii_rx_ce(gmii_rx_ce),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .tod(32'h0), .lane_lock(lane_lock),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'h0), .scan_out(scan_out)
  );

  far_end_lane far_lanes [4];
  real lane_half [4] = '{3.9995, 3.9995, 4.0005, 4.0005};
  longint lane_edges [4] = '{0, 0, 0, 0};
  longint core_edges = 0;
  int failures_here = 0;

  // Per port: lane edge that captured the /S/, lane edge that wrote it, its address, core edge that read it
  longint capture_edge [16];
  longint write_edge [16];
  logic [7:0] start_address [16];
  longint read_edge [16];
  int write_max = 0;
  int read_max = 0;

  always #4.0 core_clk = ~core_clk;
  always #10.0 reg_clk = ~reg_clk;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    longint pending_word = -1;
    int pending_port;
    frame started;
    initial begin
      lane_clock[n] = 0;
      lane_word[n] = 0;
      #1;
      forever begin
        #(lane_half[n]);
        lane_clock[n] = 1;
        lane_edges[n]++;
        if (pending_word == far_lanes[n].word_index - 1) begin
          capture_edge[pending_port] = lane_edges[n];
          pending_word = -1;
        end
        #(lane_half[n]);
        lane_clock[n] = 0;
        begin
          lane_word[n] = far_lanes[n].next_word();
          while (far_lanes[n].started_frames.size() > 0) begin
            started = far_lanes[n].started_frames.pop_front();
            pending_port = started.port;
            pending_word = far_lanes[n].started_words.pop_front();
          end
          far_lanes[n].ended_frames.delete();
        end
      end
    end
  end

  // Buffer probes of one lane
  // The write pointer moves by one, or after a lane reset back by at most four entries, which were
  // written in the three lane cycles before their commit
  logic [8:0] last_write [16];
  int pointer_jumps = 0;
  int pointer_rewinds = 0;

  `define PROBE_LANE(n) \
    for (genvar p = 0; p < 4; p++) begin : g_probe``n \
      always @(posedge lane_clock[n]) begin \
        if (`WRITE_ENABLE(n, p) && `START_ENTRY(`WRITE_DATA(n, p))) begin \
          write_edge[4 * n + p] = lane_edges[n]; \
          start_address[4 * n + p] = `WRITE_ADDR(n, p); \
        end \
        if (`WRITE_ENABLE(n, p)) begin \
          if (!last_write[4 * n + p][8] && `WRITE_ADDR(n, p) != last_write[4 * n + p][7:0] + 8'd1) begin \
            if (8'(last_write[4 * n + p][7:0] + 8'd1 - `WRITE_ADDR(n, p)) <= 8'd4) pointer_rewinds++; \
            else begin \
              $display("LATENCY FAIL port %0d write address %0d after %0d", 4 * n + p, `WRITE_ADDR(n, p), last_write[4 * n + p][7:0]); \
              pointer_jumps++; \
            end \
          end \
          last_write[4 * n + p] = {1'b0, `WRITE_ADDR(n, p)}; \
        end \
      end \
      always @(posedge core_clk) \
        if (`READ_ENABLE(n, p) && `READ_ADDR(n, p) == start_address[4 * n + p] && write_edge[4 * n + p] >= 0) \
          read_edge[4 * n + p] = core_edges; \
    end
  `PROBE_LANE(0)
  `PROBE_LANE(1)
  `PROBE_LANE(2)
  `PROBE_LANE(3)

  // East pin: the core edge that launches the /S/ byte
  int write_cycles;
  int read_cycles;
  always @(posedge core_clk) begin
    core_edges++;
    #(0.5);
    for (int p = 0; p < 16; p++) begin
      if (gmii_rx_dv[p] && read_edge[p] >= 0 && capture_edge[p] >= 0) begin
        write_cycles = int'(write_edge[p] - capture_edge[p]);
        read_cycles = int'(core_edges - read_edge[p]);
        if (write_cycles > write_max) write_max = write_cycles;
        if (read_cycles > read_max) read_max = read_cycles;
        $display("port %0d shift %0d: west pin to buffer write %0d lane cycles, buffer read to east pin %0d core cycles",
                 p, far_lanes[p / 4].shift, write_cycles, read_cycles);
        if (write_cycles > WRITE_LIMIT || write_cycles < 1 || read_cycles > READ_LIMIT || read_cycles < 1) begin
          $display("LATENCY FAIL port %0d", p);
          failures_here++;
        end
        read_edge[p] = -1;
        capture_edge[p] = -1;
        write_edge[p] = -1;
      end
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1;
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    wait (reg_ack);
    @(negedge reg_clk);
    reg_req = 0;
    wait (!reg_ack);
  endtask

  initial begin
    frame f;
    build_tables();
    for (int p = 0; p < 16; p++) begin
      capture_edge[p] = -1;
      write_edge[p] = -1;
      read_edge[p] = -1;
      last_write[p] = 9'h100;
    end
    for (int n = 0; n < 4; n++) far_lanes[n] = new(n);
    #50;
    reg_rst_n = 1;
    core_rst_n = 1;
    lane_lock = 4'hF;
    for (int p = 0; p < 16; p++) write_register(16'h2000 + 16'h1000 * 16'(p / 4) + 16'h10 + 16'h10 * 16'(p % 4), 32'h2);

    // Offset k on every lane, lane n at slot rotation (n + k) % 4
    // Relock by loss of lock on even steps and by a software lane reset on odd ones
    for (int k = 0; k < 10; k++) begin
      if (k % 2 == 0) lane_lock = 4'h0;
      else for (int n = 0; n < 4; n++) write_register(16'h2003 + 16'h1000 * 16'(n), 32'h3);
      #100;
      for (int n = 0; n < 4; n++) far_lanes[n].shift = 10 * ((n + k) % 4) + k;
      if (k % 2 == 0) lane_lock = 4'hF;
      else for (int n = 0; n < 4; n++) write_register(16'h2003 + 16'h1000 * 16'(n), 32'h1);
      #4000;
      $display("offset %0d: sending one frame a port", k);
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 4; n++) begin
          f = new();
          f.port = 4 * n + q;
          f.gap = 12;
          repeat (7) f.bytes.push_back(PREAMBLE);
          f.bytes.push_back(SFD);
          repeat (64) f.bytes.push_back(8'(random32()));
          far_lanes[n].ports[q].queue.push_back(f);
        end
        #1200;
      end
    end
    for (int p = 0; p < 16; p++) if (capture_edge[p] >= 0) failures_here++;
    failures_here += pointer_jumps;
    $display("worst west pin to buffer write %0d lane cycles (limit %0d), buffer read to east pin %0d core cycles (limit %0d)",
             write_max, WRITE_LIMIT, read_max, READ_LIMIT);
    $display("write pointer: %0d rewinds over uncommitted entries, %0d other jumps", pointer_rewinds, pointer_jumps);
    if (failures_here == 0 && write_max > 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d failures", failures_here);
    $finish;
  end

  initial begin
    #2.0e6;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
