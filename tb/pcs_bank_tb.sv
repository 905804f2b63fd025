// PCS bank testbench
`timescale 1ns/1ps

module pcs_bank_tb;
  import pcs_model_pkg::*;

  // Run settings
  string test;
  int seed;
  real period = 8.0;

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

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] COUNTER_STATUS_ADDRESS = 16'h0001;
  localparam logic [31:0] ID_VALUE = 32'h5043_5301;
  localparam int LANE_CONFIG = 'h000;
  localparam int LINK_TIMER = 'h001;
  localparam int LANE_RX_STATUS = 'h002;
  localparam int LANE_CONTROL = 'h003;
  localparam int PORT_CONFIG = 'h010;
  localparam int PORT_STATUS = 'h011;
  localparam int AN_ADVERT = 'h012;
  localparam int AN_PARTNER = 'h013;
  localparam int BUFFER_FILL = 'h014;

  // Limits of the specification
  localparam int TRANSMIT_LATENCY_LIMIT = 8;
  localparam int STOP_FLAG_LIMIT = 16;
  localparam int READ_PIPELINE = 5;
  localparam int RESUME_LIMIT = 2000;
  localparam int STAMP_OFFSET_LIMIT = 16;
  localparam int COUNTER_ACCESS_LIMIT = 300;
  // Delete mark and the two entries a 200-byte frame gains at 1%. The read side's view lags the fill by
  // at least the three-cycle commit, which covers the lag of the write side's view of the read pointer.
  localparam int FAST_FILL_LIMIT = 24 + 2;
  // Pauses further apart than the longest frame with its preamble, /T/ and /R/, so no frame sees two
  localparam int PAUSE_FRAME_LIMIT = 300;
  localparam int PAUSE_SPACING = 400;
  // West pin to buffer write, buffer read to east pin, and the buffer's high mark with commit and pointer crossing
  localparam real RECEIVE_LATENCY_LIMIT = 7.0 + 5.0 + 24.0 + 3.0 + 3.0;

  function automatic logic [15:0] lane_address(int lane, int offset);
    return 16'h2000 + 16'(lane) * 16'h1000 + 16'(offset);
  endfunction

  function automatic logic [15:0] port_address(int port, int offset);
    return lane_address(port / 4, offset + 16 * (port % 4));
  endfunction

  function automatic logic [15:0] counter_address(int port, int index);
    return 16'h1000 + 16'(32 * port + index);
  endfunction

  // Model
  counter_model counters;
  far_end_lane far_lanes [4];
  switch_source sources [16];
  tx_checker transmit_checks [16];
  rx_checker receive_checks [16];
  an_partner partners [16];
  bit partner_active [16];

  // Settings of the run
  bit lane_qusgmii [4];
  int port_speed [16];
  bit port_an [16];
  int forced_code [16];
  int next_frame_id = 0;

  // Lane clocks: far-end clock always runs, the pin clock stops with lane_running
  bit lane_running [4];
  real lane_high [4];
  real lane_low [4];
  real lane_pause [4];
  real pause_window_start [4][$];
  real pause_window_end [4][$];
  real pause_length [4][$];
  real lane_last_edge [4];
  longint lane_byte_log [4][$];
  frame pending_frames [4][$];
  longint pending_words [4][$];
  bit lane_disturbed [4];
  real lane_disturbed_until [4];
  int false_comma_count [4];
  bit count_false_commas [4];
  logic [39:0] last_lane_word [4];

  // Core cycle state
  longint cycle = -1;
  real time_zero = 0.0;
  logic [31:0] tod_base;
  bit core_reset_low;
  bit tx_ce_check [16];
  bit rx_ce_check [16];
  longint tx_ce_last [16];
  int parse_step [16];
  logic [7:0] parse_low [16];
  bit an_comma_check;
  bit tx_first_word [4];

  // Every port leaves the core reset at 1000 Mb/s, so all strobes rise in one cycle and stay high
  int reset_strobe_cycles = 0;
  bit reset_strobe_seen = 0;
  bit reset_receive_seen = 0;
  int reset_edges = -1;
  bit receive_strobe_up = 0;
  localparam int RECEIVE_STROBE_LIMIT = 8;

  // Line watch of one port
  int watch_port = -1;
  int watch_even = -1;
  bit watch_comma_last = 0;
  longint watch_config;
  longint watch_last_config = -1;
  longint watch_start;
  longint watch_end;
  bit watch_comma_in_frame;

  // Register port state
  bit reg_busy = 0;
  real last_request_time;
  real last_ack_time;
  longint last_request_cycle;
  longint last_ack_cycle;
  int register_accesses = 0;

  // Clocks. In test mode every root takes scan_clk, so the functional clocks stop low and the
  // bench follows scan_clk instead.
  localparam real SCAN_PERIOD = 20.0;
  bit functional_clocks = 1;
  bit scan_request = 0;
  bit scan_clocking = 0;
  logic bench_core_clock;
  logic bench_reg_clock;
  assign bench_core_clock = scan_clocking ? scan_clk : core_clk;
  assign bench_reg_clock = scan_clocking ? scan_clk : reg_clk;

  initial begin
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period)) ;
    forever begin
      #(period / 2.0);
      if (functional_clocks || core_clk) core_clk = ~core_clk;
    end
  end

  // Count core edges since the core reset pin was released
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) reset_edges = 0;
    else if (reset_edges >= 0 && reset_edges < RECEIVE_STROBE_LIMIT + 1) reset_edges++;
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #10.0;
      if (functional_clocks || reg_clk) reg_clk = ~reg_clk;
    end
  end

  // Pin word and capture time of each frame start
  function automatic void lane_edge(int n);
    longint captured = far_lanes[n].word_index - 1;
    lane_last_edge[n] = $realtime;
    while (pending_words[n].size() > 0 && pending_words[n][0] <= captured) begin
      if (pending_words[n][0] == captured) pending_frames[n][0].west_time = scan_clocking ? -1.0 : $realtime;
      void'(pending_frames[n].pop_front());
      void'(pending_words[n].pop_front());
    end
  endfunction

  function automatic void lane_word_sent(int n, logic [39:0] word);
    real now = $realtime;
    while (far_lanes[n].started_frames.size() > 0) begin
      frame f = far_lanes[n].started_frames.pop_front();
      longint index = far_lanes[n].started_words.pop_front();
      f.sent_time = now;
      f.qusgmii = lane_qusgmii[n];
      f.droppable = lane_disturbed[n] || now < lane_disturbed_until[n];

      // A /S/ that follows no idle is a false carrier, not a frame
      if (f.false_start) begin
        receive_checks[f.port].carriers_allowed++;
        counters.add(f.port, RX_FALSE_CARRIERS);
        continue;
      end
      receive_checks[f.port].expected.push_back(f);
      pending_frames[n].push_back(f);
      pending_words[n].push_back(index);
    end
    while (far_lanes[n].ended_frames.size() > 0) begin
      frame f = far_lanes[n].ended_frames.pop_front();
      f.end_time = now;
    end

    // Count commas off the code group boundary
    if (count_false_commas[n]) begin
      logic [79:0] both = {word, last_lane_word[n]};
      for (int bit_index = 40; bit_index < 80; bit_index++) begin
        logic [9:0] window = both[bit_index - 40 +: 10];
        if (is_comma(window) && ((bit_index - 40) % 10) != (far_lanes[n].shift % 10)) false_comma_count[n]++;
      end
    end
    last_lane_word[n] = word;
  endfunction

  // Drive each word at the falling edge, inside its valid window and in a time step the clocks need anyway
  task automatic lane_loop(int n);
    logic [39:0] word;
    real pause;
    bit edged;
    forever begin
      // Under scan_clk the far end sends one word a scan cycle and pauses during the change
      if (scan_request) begin
        wait (scan_clocking);
        @(posedge scan_clk);
        lane_edge(n);
        @(negedge scan_clk);
        word = far_lanes[n].next_word();
        lane_word[n] = word;
        lane_word_sent(n, word);
        continue;
      end
      edged = lane_running[n];
      if (edged) begin
        lane_clock[n] = 1'b1;
        lane_edge(n);
      end
      #(lane_high[n]);
      lane_clock[n] = 1'b0;
      word = far_lanes[n].next_word();
      lane_word[n] = word;
      lane_word_sent(n, word);
      #(lane_low[n]);
      if (lane_pause[n] > 0.0) begin
        pause = lane_pause[n];
        lane_pause[n] = 0.0;

        // Note a pause of a running clock, which may delay the stamps of the /S/ in the lane pipeline
        if (edged && lane_running[n]) begin
          pause_window_start[n].push_back($realtime - 7.0 * (lane_high[n] + lane_low[n]));
          pause_window_end[n].push_back($realtime + pause);
          pause_length[n].push_back(pause / period);
        end
        #(pause);
      end
    end
  endtask

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      lane_clock[n] = 1'b0;
      lane_word[n] = '0;
      #(0.1);
      lane_loop(n);
    end
  end

  // Receive configuration words of one port from tx_word
  function automatic void partner_step(int p, logic [9:0] group);
    decoded_t entry = decode_table[group];
    logic [15:0] word;
    bit valid = entry.valid_minus || entry.valid_plus;
    if (valid && entry.k && (entry.value == K28_5 || entry.value == K28_1)) begin
      if (an_comma_check && entry.value != ((p % 4 == 0) ? K28_1 : K28_5))
        fail($sformatf("port %0d sends %s in its ordered sets", p, symbol_name(group)));
      parse_step[p] = 1;
    end else if (parse_step[p] == 1) begin
      if (valid && !entry.k && (entry.value == D21_5 || entry.value == D2_2)) parse_step[p] = 2;
      else begin
        if (valid && !entry.k && (entry.value == D5_6 || entry.value == D16_2)) partners[p].receive_idle();
        parse_step[p] = 0;
      end
    end else if (parse_step[p] == 2) begin
      parse_low[p] = entry.value;
      parse_step[p] = 3;
    end else if (parse_step[p] == 3) begin
      partners[p].receive_config({entry.value, parse_low[p]});
      parse_step[p] = 0;
    end
    partners[p].tick();
    far_lanes[p / 4].ports[p % 4].pcs.send_config = partners[p].sending(word);
    far_lanes[p / 4].ports[p % 4].pcs.config_word = word;
  endfunction

  function automatic void watch_arm();
    watch_config = -1;
    watch_start = -1;
    watch_end = -1;
    watch_comma_in_frame = 0;
  endfunction

  // Note the first /C/, /S/ and /T/ of the watched port, and keep its commas on even positions
  function automatic void watch_group(logic [9:0] group);
    bit comma = is_special(group, K28_5);
    if (watch_comma_last && (is_data(group, D21_5) || is_data(group, D2_2))) begin
      if (watch_config < 0) watch_config = cycle - 1;
      watch_last_config = cycle - 1;
    end
    if (comma) begin
      if (watch_even < 0) watch_even = int'(cycle % 2);
      else if (int'(cycle % 2) != watch_even) fail($sformatf("port %0d sends K28.5 on an odd position in cycle %0d", watch_port, cycle));
      if (watch_start >= 0 && watch_end < 0) watch_comma_in_frame = 1;
    end
    if (is_special(group, K27_7) && watch_start < 0) watch_start = cycle;
    if (is_special(group, K29_7) && watch_start >= 0 && watch_end < 0) watch_end = cycle;
    watch_comma_last = comma;
  endfunction

  // Sample outputs and drive inputs once a core cycle
  function automatic void core_step();
    logic [127:0] txd = gmii_txd;
    logic [15:0] tx_en = gmii_tx_en;
    logic [15:0] tx_er = gmii_tx_er;
    logic [511:0] tx_ts = gmii_tx_ts;
    bit in_reset = core_reset_low && !core_rst_n;
    cycle++;
    if (cycle == 0) time_zero = $realtime - period / 2.0;
    tod = tod_base + 32'(cycle);

    if (reset_strobe_cycles > 0 && core_rst_n) begin
      if (gmii_tx_ce !== 16'h0) reset_strobe_seen = 1;
      if (gmii_rx_ce !== 16'h0) reset_receive_seen = 1;
      reset_strobe_cycles--;
      if (reset_strobe_cycles == 0) begin
        if (!reset_strobe_seen || !reset_receive_seen) fail("no gmii_tx_ce or gmii_rx_ce after the core reset");
        reset_strobe_seen = 0;
        reset_receive_seen = 0;
      end
    end
    // At 1000 Mb/s gmii_rx_ce rises on all ports together within 8 edges of the reset's end
    if (core_rst_n === 1'b1 && reset_edges >= 1 && reset_edges <= RECEIVE_STROBE_LIMIT) begin
      if (gmii_rx_ce !== 16'h0 && gmii_rx_ce !== 16'hFFFF)
        fail($sformatf("gmii_rx_ce %04h %0d cycles after the core reset, not every port together", gmii_rx_ce, reset_edges));
      if ((reset_edges == RECEIVE_STROBE_LIMIT || receive_strobe_up) && gmii_rx_ce !== 16'hFFFF)
        fail($sformatf("gmii_rx_ce %04h %0d cycles after the core reset", gmii_rx_ce, reset_edges));
      receive_strobe_up = gmii_rx_ce === 16'hFFFF;
    end else receive_strobe_up = 0;

    for (int p = 0; p < 16; p++) begin
      bit enable;
      bit error;
      logic [7:0] value;
      logic [31:0] stamp = random32();
      bit ce = gmii_tx_ce[p] === 1'b1;

      // Nothing crosses a port whose logic is in reset
      if (in_reset) begin
        if (gmii_tx_ce[p] !== 1'b0) fail($sformatf("port %0d gmii_tx_ce high during the core reset", p));
        if (gmii_rx_dv[p] !== 1'b0) fail($sformatf("port %0d gmii_rx_dv high during the core reset", p));
      end

      // Byte strobes
      if (tx_ce_check[p]) begin
        if (port_speed[p] == 2 && !ce) fail($sformatf("port %0d gmii_tx_ce low at 1000 Mb/s in cycle %0d", p, cycle));
        if (port_speed[p] != 2 && ce) begin
          longint spacing = cycle - tx_ce_last[p];
          int expected = port_speed[p] == 1 ? 10 : 100;
          if (tx_ce_last[p] >= 0 && spacing != expected)
            fail($sformatf("port %0d gmii_tx_ce spacing %0d where %0d is due", p, spacing, expected));
        end
      end
      if (ce) tx_ce_last[p] = cycle;
      if ((reset_strobe_seen && gmii_tx_ce[p] !== 1'b1) || (reset_receive_seen && gmii_rx_ce[p] !== 1'b1))
        fail($sformatf("port %0d strobes tx_ce %b rx_ce %b in cycle %0d after the core reset, 1000 Mb/s is due", p,
                       gmii_tx_ce[p], gmii_rx_ce[p], cycle));
      if (rx_ce_check[p] && port_speed[p] == 2 && gmii_rx_ce[p] !== 1'b1)
        fail($sformatf("port %0d gmii_rx_ce low at 1000 Mb/s in cycle %0d", p, cycle));

      sources[p].drive(ce, cycle, enable, error, value);
      txd[8 * p +: 8] = value;
      tx_en[p] = enable;
      tx_er[p] = error;
      tx_ts[32 * p +: 32] = stamp;
      transmit_checks[p].record(cycle, ce, enable, error, value, stamp);
      receive_checks[p].sample(cycle, $realtime, gmii_rx_ce[p], gmii_rx_dv[p], gmii_rx_er[p],
                               gmii_rxd[8 * p +: 8], gmii_rx_ts[32 * p +: 32]);
    end

    for (int n = 0; n < 4; n++) begin
      longint total = 0;
      for (int q = 0; q < 4; q++) total += receive_checks[4 * n + q].bytes_in_frames;
      lane_byte_log[n].push_back(total);
    end

    for (int n = 0; n < 4; n++) begin
      if (in_reset && tx_word[n] !== 40'h0) fail($sformatf("lane %0d tx_word %010h during the core reset", n, tx_word[n]));

      // The first word after the core reset ends an idle in every slot
      if (in_reset) tx_first_word[n] = 1;
      else if (tx_first_word[n] && tx_word[n] !== 40'h0) begin
        tx_first_word[n] = 0;
        for (int q = 0; q < 4; q++)
          if (!is_data(tx_word[n][10 * q +: 10], D5_6))
            fail($sformatf("lane %0d slot %0d starts with %s after the core reset, not D5.6", n, q, symbol_name(tx_word[n][10 * q +: 10])));
      end
      for (int q = 0; q < 4; q++) begin
        transmit_checks[4 * n + q].observe(cycle, tx_word[n][10 * q +: 10]);
        if (partner_active[4 * n + q]) partner_step(4 * n + q, tx_word[n][10 * q +: 10]);
        if (watch_port == 4 * n + q) watch_group(tx_word[n][10 * q +: 10]);
      end
    end

    gmii_txd = txd;
    gmii_tx_en = tx_en;
    gmii_tx_er = tx_er;
    gmii_tx_ts = tx_ts;
    core_reset_low = !core_rst_n;
  endfunction

  // Sample and drive at the falling edge, half a cycle from both edges
  initial begin
    forever begin
      @(negedge bench_core_clock);
      core_step();
    end
  end

  // Register port protocol
  bit monitor_ack = 0;
  logic [31:0] monitor_data;
  bit reg_reset_low = 0;
  initial begin
    forever begin
      @(negedge bench_reg_clock);
      if (reg_reset_low && !reg_rst_n && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
      if (reg_rst_n && reg_ack === 1'b1 && !monitor_ack && reg_req !== 1'b1) fail("reg_ack rises without a request");
      if (reg_ack === 1'b1 && monitor_ack && reg_req === 1'b1 && reg_rdata !== monitor_data)
        fail($sformatf("reg_rdata changes from %08h to %08h while reg_ack is high", monitor_data, reg_rdata));
      monitor_ack = reg_ack === 1'b1;
      monitor_data = reg_rdata;
      reg_reset_low = !reg_rst_n;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited = 0;
    while (reg_busy) @(reg_busy);
    reg_busy = 1;
    @(negedge bench_reg_clock);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    last_request_time = $realtime;
    last_request_cycle = cycle;
    forever begin
      @(negedge bench_reg_clock);
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no acknowledge for the %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    result = reg_rdata;
    last_ack_time = $realtime;
    last_ack_cycle = cycle;

    // Hold the request a little past the acknowledge now and then
    repeat (random_range(0, 1)) @(negedge bench_reg_clock);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge bench_reg_clock);
      if (reg_ack !== 1'b1) break;
      waited++;
      if (waited > 100) begin
        fail($sformatf("reg_ack stays high after the request for %04h", address));
        break;
      end
    end
    register_accesses++;
    reg_busy = 0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, result);
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Counter access against the model's range
  task automatic check_counter(int port, int index);
    logic [31:0] data;
    reg_read_word(counter_address(port, index), data);
    if (last_ack_cycle - last_request_cycle > COUNTER_ACCESS_LIMIT + 16)
      fail($sformatf("counter %0d of port %0d answered after %0d cycles", index, port, last_ack_cycle - last_request_cycle));
    if (!counters.holds(port, index, data))
      fail($sformatf("counter %0d of port %0d reads %0d, expected %0d to %0d", index, port, data,
                     counters.low[port][index], counters.high[port][index]));
  endtask

  // Read counters in an order that follows a sweep of one entry a cycle with 32 entries a port,
  // so that a read seldom waits for a whole sweep
  task automatic check_counters(int ports [$], int indices [$]);
    int entries [$];
    int position = 0;
    foreach (ports[k]) foreach (indices[i]) entries.push_back(256 * (ports[k] / 8) + 32 * (ports[k] % 8) + indices[i]);
    while (entries.size() > 0) begin
      int best = 0;
      int best_distance = 1000;
      foreach (entries[k]) begin
        int distance = ((entries[k] % 256) - position - 40 + 512) % 256;
        if (distance < best_distance) begin
          best_distance = distance;
          best = k;
        end
      end
      position = entries[best] % 256;
      check_counter((entries[best] / 256) * 8 + (entries[best] % 256) / 32, entries[best] % 32);
      entries.delete(best);
    end
  endtask

  task automatic check_all_counters();
    int all_ports [$];
    int all_indices [$];
    for (int p = 0; p < 16; p++) all_ports.push_back(p);
    for (int i = 0; i < 32; i++) all_indices.push_back(i);
    check_counters(all_ports, all_indices);
  endtask

  // Frames
  function automatic frame make_frame(int port, int payload, int gap, int destination = 0);
    frame f = new();
    f.id = next_frame_id++;
    f.port = port;
    f.gap = gap;
    for (int i = 0; i < 7; i++) begin
      f.bytes.push_back(PREAMBLE);
      f.error.push_back(0);
    end
    f.bytes.push_back(SFD);
    f.error.push_back(0);
    for (int i = 0; i < payload; i++) begin
      logic [7:0] value = 8'(random32());
      if (i < 6 && destination == 1) value = 8'hFF;
      if (i == 0 && destination == 0) value[0] = 1'b0;
      if (i == 0 && destination == 2) value = 8'h01;
      f.bytes.push_back(value);
      f.error.push_back(0);
    end
    f.payload = payload;
    f.stamp = random32();
    return f;
  endfunction

  // Shortest frame the receiver reports: /S/ and one byte
  function automatic frame make_runt(int port, int gap);
    frame f = new();
    f.id = next_frame_id++;
    f.port = port;
    f.gap = gap;
    f.bytes.push_back(PREAMBLE);
    f.error.push_back(0);
    f.bytes.push_back(PREAMBLE);
    f.error.push_back(0);
    f.stamp = random32();
    return f;
  endfunction

  function automatic void inject(frame f, int position, int kind);
    f.inject.push_back(position);
    f.inject_kind.push_back(kind);
    f.error[position] = 1;
    f.has_error = 1;
    if (kind == INJECT_CODE_ERROR) f.code_errors++;
    if (kind == INJECT_DISPARITY_ERROR) f.disparity_errors++;
  endfunction

  function automatic void send_receive(frame f);
    far_lanes[f.port / 4].ports[f.port % 4].queue.push_back(f);
  endfunction

  function automatic void send_transmit(frame f);
    sources[f.port].queue.push_back(f);
  endfunction

  function automatic int random_length();
    return random_range(64, 1522);
  endfunction

  // Queue frames in both directions until each port has about this many cycles of traffic
  function automatic void fill_traffic(int port, int cycles, int low, int high, bit receive = 1, bit transmit = 1);
    int used = 0;
    int scale = port_speed[port] == 2 ? 1 : (port_speed[port] == 1 ? 10 : 100);
    while (used < cycles) begin
      int length = random_range(low, high);
      int gap = 12;
      int kind = random_range(0, 9);
      int destination = kind == 0 ? 1 : (kind == 1 ? 2 : 0);
      if (receive) send_receive(make_frame(port, length, gap, destination));
      if (transmit) send_transmit(make_frame(port, length, gap + random_range(0, 1), destination));
      used += (length + 8 + gap) * scale;
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge bench_core_clock);
  endtask

  function automatic bit traffic_pending();
    for (int p = 0; p < 16; p++) begin
      if (far_lanes[p / 4].ports[p % 4].busy()) return 1;
      if (sources[p].busy()) return 1;
    end
    return 0;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (traffic_pending() && waited < limit) begin
      wait_cycles(50);
      waited += 50;
    end
    if (traffic_pending()) fail("traffic still queued at the end of the drain");
    wait_cycles(200);
  endtask

  // Mark the frames that a disturbance on a lane may cut or lose
  function automatic void disturb(int n);
    real margin = 64.0 * period;
    lane_disturbed[n] = 1;
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].previous_frame = null;
      foreach (receive_checks[4 * n + q].expected[i]) begin
        frame f = receive_checks[4 * n + q].expected[i];
        if (f.end_time < 0.0 || f.end_time > $realtime - margin) f.droppable = 1;
      end
    end
  endfunction

  function automatic void settle(int n, real restart_time, int cycles);
    lane_disturbed[n] = 0;
    lane_disturbed_until[n] = restart_time + real'(cycles) * period;
  endfunction

  // Start-up and configuration
  task automatic power_up();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lane_lock = 4'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    gmii_txd = '0;
    gmii_tx_en = '0;
    gmii_tx_er = '0;
    gmii_tx_ts = '0;
    tod = '0;
    for (int n = 0; n < 4; n++) begin
      lane_pause[n] = real'(random_range(0, 7999)) / 1000.0;
      lane_running[n] = 1;
    end
    #(37.0 + real'(random_range(0, 20000)) / 1000.0);
    reg_rst_n = 1'b1;
    #(real'(random_range(0, 16000)) / 1000.0);
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      #(real'(random_range(0, 24000)) / 1000.0);
      lane_lock[n] = 1'b1;
    end
  endtask

  task automatic wait_sweep();
    logic [31:0] data = 0;
    int polls = 0;
    while (!data[0] && polls < 40) begin
      reg_read_word(COUNTER_STATUS_ADDRESS, data);
      polls++;
    end
    if (!data[0]) fail("the initial counter sweep never ends");
  endtask

  task automatic configure(int link_timer = 0);
    for (int n = 0; n < 4; n++) begin
      if (lane_qusgmii[n]) reg_write_word(lane_address(n, LANE_CONFIG), 32'h1);
      if (link_timer > 0) reg_write_word(lane_address(n, LINK_TIMER), 32'(link_timer));
    end
    for (int p = 0; p < 16; p++) begin
      logic [31:0] value = {29'h0, port_an[p], 2'(forced_code[p] >= 0 ? forced_code[p] : port_speed[p])};
      if (value != 32'h6) reg_write_word(port_address(p, PORT_CONFIG), value);
    end
    apply_speeds();
  endtask

  function automatic void apply_speeds();
    for (int p = 0; p < 16; p++) begin
      int replication = port_speed[p] == 2 ? 1 : (port_speed[p] == 1 ? 10 : 100);
      far_lanes[p / 4].ports[p % 4].replication = replication;
      far_lanes[p / 4].ports[p % 4].pcs.qusgmii = lane_qusgmii[p / 4];
      far_lanes[p / 4].ports[p % 4].pcs.replication = replication;
      transmit_checks[p].replication = replication;
      receive_checks[p].replication = replication;
      transmit_checks[p].qusgmii = lane_qusgmii[p / 4];
    end
  endfunction

  // Wait for boundary, slot map and sync, then start checking the lane's ports
  task automatic wait_ready(int n, int polls_limit = 60);
    logic [31:0] status = 0;
    int polls = 0;
    while (!(status[0] && status[1] && !status[8]) && polls < polls_limit) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      polls++;
    end
    if (!(status[0] && status[1])) fail($sformatf("lane %0d never locks (LANE_RX_STATUS %08h)", n, status));
    if (status[5:2] != 4'(far_lanes[n].shift % 10) || status[7:6] != 2'(far_lanes[n].shift / 10))
      fail($sformatf("lane %0d reports offset %0d slot %0d, the line is shifted by %0d bits (offset %0d slot %0d)",
                     n, status[5:2], status[7:6], far_lanes[n].shift, far_lanes[n].shift % 10, far_lanes[n].shift / 10));
    if (status[31:10] != 0) fail($sformatf("lane %0d LANE_RX_STATUS unused bits set: %08h", n, status));
    if (!status[9]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows lane_lock low", n, status));
    for (int q = 0; q < 4; q++) begin
      logic [31:0] port_status = 0;
      polls = 0;
      while (!port_status[0] && polls < 20) begin
        reg_read_word(port_address(4 * n + q, PORT_STATUS), port_status);
        polls++;
      end
      if (!port_status[0]) fail($sformatf("port %0d never reaches sync", 4 * n + q));
      if (!port_an[4 * n + q] && port_status[4:3] != 2'(port_speed[4 * n + q]))
        fail($sformatf("port %0d reports speed %0d, forced %0d", 4 * n + q, port_status[4:3], port_speed[4 * n + q]));
    end
  endtask

  function automatic void start_checks(int n);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      receive_checks[p].enable();
      rx_ce_check[p] = 1;
      tx_ce_check[p] = 1;
      tx_ce_last[p] = -1;
      transmit_checks[p].arm();
      sources[p].frames_sent = 0;
      transmit_checks[p].frames = 0;
    end
  endfunction

  function automatic void stop_checks(int n);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      receive_checks[p].enabled = 0;
      receive_checks[p].armed = 0;
      receive_checks[p].reset();
      rx_ce_check[p] = 0;
      tx_ce_check[p] = 0;
      transmit_checks[p].disarm();
    end
  endfunction

  task automatic bring_up(int link_timer = 0);
    power_up();
    wait_sweep();
    configure(link_timer);
    for (int n = 0; n < 4; n++) wait_ready(n);
    for (int n = 0; n < 4; n++) start_checks(n);
    wait_cycles(40);
  endtask

  // End of run
  function automatic void close_receive();
    for (int p = 0; p < 16; p++) begin
      if (receive_checks[p].in_frame) fail($sformatf("port %0d frame still open at the end", p));
      if (receive_checks[p].carriers_allowed > 0)
        fail($sformatf("port %0d reported %0d false carriers fewer than caused", p, receive_checks[p].carriers_allowed));
      while (receive_checks[p].expected.size() > 0) begin
        frame f = receive_checks[p].expected.pop_front();
        if (!f.droppable || f.sync_loss) fail($sformatf("port %0d frame %0d (%0d bytes) was never delivered", p, f.id, f.bytes.size()));
        else begin
          counters.receive_frame(f, 0);
          receive_checks[p].lost++;
        end
      end
    end
  endfunction

  function automatic void close_transmit();
    for (int p = 0; p < 16; p++) begin
      if (transmit_checks[p].mode == 3 && transmit_checks[p].frames != sources[p].frames_sent)
        fail($sformatf("port %0d: %0d frames sent into GMII, %0d checked on tx_word (%0d code groups)", p,
                       sources[p].frames_sent, transmit_checks[p].frames, transmit_checks[p].checked_groups));
      if (sources[p].frames_sent > 0 && transmit_checks[p].mode != 3)
        fail($sformatf("port %0d transmit check never locked", p));
    end
    if (transmit_latency > TRANSMIT_LATENCY_LIMIT)
      fail($sformatf("transmit latency %0d cycles, limit %0d", transmit_latency, TRANSMIT_LATENCY_LIMIT));
  endfunction

  // At 10 and 100 Mb/s the /S/ also waits for the port's byte strobe
  function automatic void print_receive_figures();
    real low = 1.0e9;
    real high = -1.0;
    for (int p = 0; p < 16; p++) begin
      if (receive_checks[p].replication > 1) continue;
      if (receive_checks[p].latency_min < low) low = receive_checks[p].latency_min;
      if (receive_checks[p].latency_max > high) high = receive_checks[p].latency_max;
    end
    for (int p = 0; p < 16; p++) begin
      real limit = RECEIVE_LATENCY_LIMIT + (receive_checks[p].replication > 1 ? real'(receive_checks[p].replication) : 0.0);
      if (receive_checks[p].latency_max > limit)
        fail($sformatf("port %0d receive latency %0.2f cycles, above %0.1f", p, receive_checks[p].latency_max, limit));
    end
    if (high >= 0.0) begin
      $display("FIGURE rx_latency_min_cycles %0.2f", low);
      $display("FIGURE rx_latency_max_cycles %0.2f", high);
    end
    if (transmit_latency >= 0) $display("FIGURE tx_latency_cycles %0d", transmit_latency);
  endfunction

  // Lateness allowed to a stamp whose /S/ reached the pins within 7 lane cycles before or during a pause
  function automatic real stamp_allowance(int n, real west_time);
    real allowance = 0.0;
    foreach (pause_length[n][i])
      if (west_time >= pause_window_start[n][i] - 0.01 && west_time <= pause_window_end[n][i] + 0.01)
        allowance += pause_length[n][i];
    return allowance;
  endfunction

  // Stamp offsets of QSGMII frames lie within one cycle of a constant, paused frames up to their pause later
  function automatic void check_stamps();
    real low = 1.0e9;
    real high = -1.0e9;
    real late = -1.0e9;
    int count = 0;
    int paused = 0;
    for (int p = 0; p < 16; p++) begin
      foreach (receive_checks[p].offsets[i]) begin
        real offset = receive_checks[p].offsets[i];
        real allowance = stamp_allowance(p / 4, receive_checks[p].offset_west_times[i]);
        if (offset < low) low = offset;
        if (offset > late) late = offset;
        if (allowance > 0.0) paused++;
        if (offset - allowance > high) high = offset - allowance;
        count++;
      end
    end
    if (count == 0) return;
    $display("QSGMII stamps: %0d frames, offset %0.2f to %0.2f cycles after the /S/ at the west pins, %0.2f before pause allowances",
             count, low, high, late);
    if (paused > 0) $display("QSGMII stamps: %0d frames had their /S/ in a paused lane pipeline", paused);
    $display("FIGURE qsgmii_stamp_offset_min %0.2f", low);
    $display("FIGURE qsgmii_stamp_offset_max %0.2f", high);
    if (high - low > 2.0) fail($sformatf("QSGMII stamp offsets spread over %0.2f cycles", high - low));
    if (high > real'(STAMP_OFFSET_LIMIT) + 1.0 || low < -1.0)
      fail($sformatf("QSGMII stamp offset up to %0.2f cycles, limit %0d", high, STAMP_OFFSET_LIMIT));
  endfunction

  function automatic real throughput();
    real lowest = 1.0e9;
    for (int p = 0; p < 16; p++) begin
      if (receive_checks[p].cycles_in_frames > 0) begin
        real ratio = real'(receive_checks[p].bytes_in_frames) / real'(receive_checks[p].cycles_in_frames);
        if (ratio < lowest) lowest = ratio;
      end else lowest = 0.0;
      if (sources[p].cycles_in_frames > 0) begin
        real ratio = real'(sources[p].bytes_in_frames) / real'(sources[p].cycles_in_frames);
        if (ratio < lowest) lowest = ratio;
      end else lowest = 0.0;
    end
    return lowest;
  endfunction

  task automatic finish_run();
    close_receive();
    close_transmit();
    print_receive_figures();
    check_stamps();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d register accesses, %0d cycles", register_accesses, cycle);
    if (failures > 0) $display("BENCH FAIL: %0d failures in %s", failures, test);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Lane stop bookkeeping
  bit lane_stopped [4];

  function automatic void free_counter(int index);
    for (int p = 0; p < 16; p++) counters.free(p, index);
  endfunction

  function automatic void free_lane_counters(int n);
    for (int q = 0; q < 4; q++) begin
      counters.free(4 * n + q, RX_IDLE_INSERTS);
      counters.free(4 * n + q, RX_IDLE_DELETES);
      counters.free(4 * n + q, RX_FALSE_CARRIERS);
      counters.free(4 * n + q, RX_SYNC_LOSSES);
    end
  endfunction

  // The open frame of every port of a stopped lane ends with rx_er in time
  task automatic watch_detection(int n, real cause_time);
    fork
      begin
        automatic int lane = n;
        automatic real due = cause_time + real'(STOP_FLAG_LIMIT + READ_PIPELINE + 8) * period;
        if (due > $realtime) #(due - $realtime);
        for (int q = 0; q < 4; q++)
          if (receive_checks[4 * lane + q].enabled && receive_checks[4 * lane + q].in_frame)
            fail($sformatf("port %0d frame still open %0d cycles after lane %0d stopped", 4 * lane + q,
                           STOP_FLAG_LIMIT + READ_PIPELINE + 8, lane));
        if (lane_stopped[lane]) for (int q = 0; q < 4; q++) receive_checks[4 * lane + q].quiet = 1;
      end
    join_none
  endtask

  function automatic void lane_restarted(int n, real restart_time);
    lane_stopped[n] = 0;
    for (int q = 0; q < 4; q++) receive_checks[4 * n + q].quiet = 0;
    settle(n, restart_time, RESUME_LIMIT);
  endfunction

  task automatic expect_stopped(int n, bit lock_low);
    logic [31:0] status;
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (!status[8]) fail($sformatf("lane %0d LANE_RX_STATUS %08h does not show the stop", n, status));
    if (lock_low && status[9]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows lane_lock high", n, status));
  endtask

  // Resumed lane: stop flag clear, boundary and slot map valid, every port in sync
  task automatic expect_resumed(int n);
    logic [31:0] status;
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (status[8] || !status[0] || !status[1] || status[5:2] != 4'(far_lanes[n].shift % 10) || status[7:6] != 2'(far_lanes[n].shift / 10))
      fail($sformatf("lane %0d LANE_RX_STATUS %08h after the resumption bound, line shift %0d", n, status, far_lanes[n].shift));
    for (int q = 0; q < 4; q++) reg_expect(port_address(4 * n + q, PORT_STATUS), 32'h1, 32'h1);
  endtask

  // Stop kinds
  localparam int SOFTWARE_STOP = 0;
  localparam int SOFTWARE_RESET = 1;
  localparam int LOCK_LOSS = 2;
  localparam int LOCK_PULSE = 3;

  // Last lane clock edge of the current stop of each lane, as the bench sees it
  real flag_reference [4];

  // Core cycle whose rising edge starts at or before a time
  function automatic longint cycle_at(real t);
    return longint'($floor((t - time_zero) / period + 0.001));
  endfunction

  task automatic lane_event(int kind, int n, output real restart_time);
    real cause_time;
    disturb(n);
    free_lane_counters(n);
    lane_stopped[n] = 1;
    case (kind)
      SOFTWARE_STOP, SOFTWARE_RESET: begin
        reg_write_word(lane_address(n, LANE_CONTROL), kind == SOFTWARE_STOP ? 32'h0 : 32'h3);
        cause_time = last_ack_time;
        flag_reference[n] = last_ack_time;
        watch_detection(n, cause_time);
        wait_cycles(random_range(100, 1200));
        expect_stopped(n, 0);
        take_comma_snapshot(n);
        reg_write_word(lane_address(n, LANE_CONTROL), 32'h1);
        restart_time = last_ack_time;
      end
      LOCK_LOSS: begin
        lane_lock[n] = 1'b0;
        flag_reference[n] = lane_last_edge[n];
        #(real'(random_range(0, 24000)) / 1000.0);
        lane_running[n] = 0;
        #(real'(random_range(9000, 12000)) / 1000.0);
        cause_time = lane_last_edge[n];
        watch_detection(n, cause_time);
        wait_cycles(random_range(100, 1200));
        expect_stopped(n, 1);
        far_lanes[n].shift = random_range(0, 39);
        lane_pause[n] = real'(random_range(0, 7999)) / 1000.0;
        take_comma_snapshot(n);
        lane_running[n] = 1;
        wait_cycles(random_range(0, 20));
        #(real'(random_range(0, 7999)) / 1000.0);
        lane_lock[n] = 1'b1;
        restart_time = $realtime;
      end
      default: begin
        take_comma_snapshot(n);
        lane_lock[n] = 1'b0;
        flag_reference[n] = lane_last_edge[n];
        cause_time = $realtime;
        #(period);
        lane_lock[n] = 1'b1;
        restart_time = $realtime;
        watch_detection(n, cause_time);
      end
    endcase
    lane_restarted(n, restart_time);
  endtask

  function automatic void flush_queues();
    for (int p = 0; p < 16; p++) begin
      far_lanes[p / 4].ports[p % 4].queue.delete();
      sources[p].queue.delete();
    end
  endfunction

  task automatic progress(string name, int limit);
    int waited = 0;
    while (traffic_pending() && waited < limit) begin
      int delivered = 0;
      wait_cycles(2000);
      waited += 2000;
      for (int p = 0; p < 16; p++) delivered += receive_checks[p].delivered;
      $display("%s: cycle %0d, %0d frames delivered, %0d failures", name, cycle, delivered, failures);
    end
  endtask

  // Pause a lane clock for 1 to 5 core cycles inside frames, at most one pause in any frame.
  // None may be flagged or lose a byte.
  task automatic short_pauses(int n);
    wait_cycles(100 + 50 * n);
    for (int k = 0; k < 8; k++) begin
      int length = k % 5 + 1;
      int waited = 0;
      far_end_port port0 = far_lanes[n].ports[0];
      while (!(port0.current != null && port0.position > 20) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      lane_pause[n] = real'(length) * period - real'(random_range(0, 900)) / 1000.0;
      $display("pauses: lane %0d clock paused for %0d cycles at cycle %0d", n, length, cycle);
      wait_cycles(random_range(PAUSE_SPACING, PAUSE_SPACING + 30));
    end
  endtask

  // Short lane clock pauses under full traffic, then every counter
  task automatic run_pauses();
    lane_qusgmii = '{0, 1, 0, 1};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    for (int p = 0; p < 16; p++) fill_traffic(p, 3600, 64, PAUSE_FRAME_LIMIT);
    fork
      short_pauses(0);
      short_pauses(1);
      short_pauses(2);
      short_pauses(3);
    join_none
    progress("pauses", 20000);
    drain(4000);
    check_all_counters();
    finish_run();
  endtask

  // Sustained traffic on every port in both directions
  task automatic run_workload();
    lane_qusgmii = '{1, 0, 1, 0};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    for (int p = 0; p < 16; p++) fill_traffic(p, 5000, 64, 1522);
    $display("workload: traffic starts at cycle %0d", cycle);
    progress("workload", 20000);
    drain(4000);
    $display("FIGURE port_bytes_per_cycle %0.3f", throughput());
    for (int p = 0; p < 16; p++) begin
      int inserts_low = receive_checks[p].idle_net > 0 ? int'(receive_checks[p].idle_net) : 0;
      int deletes_low = receive_checks[p].idle_net < 0 ? int'(-receive_checks[p].idle_net) : 0;
      counters.low[p][RX_IDLE_INSERTS] = inserts_low;
      counters.low[p][RX_IDLE_DELETES] = deletes_low;
    end
    $display("workload: reading all 512 counters at cycle %0d", cycle);
    check_all_counters();
    finish_run();
  endtask

  function automatic string event_name(int kind);
    case (kind)
      SOFTWARE_STOP: return "software stop";
      SOFTWARE_RESET: return "software reset";
      LOCK_LOSS: return "loss of lock with the clock stopped";
      default: return "one-cycle lock pulse";
    endcase
  endfunction

  // Stop and restart record, one entry an event
  int event_count = 0;
  int event_lane [16];
  int event_kind [16];
  longint event_cycle [16];
  longint event_restart [16];
  int event_phase [16];
  int event_flag [16];
  int event_resume [16][4];
  longint event_other_bytes [16];
  int lane_last_event [4] = '{-1, -1, -1, -1};
  longint comma_snapshot [4][4];

  function automatic void take_comma_snapshot(int n);
    for (int q = 0; q < 4; q++) comma_snapshot[n][q] = far_lanes[n].ports[q].commas_sent;
  endfunction

  // The flag shows at the east pins as the rx_er that ends the open frames of the lane. Take the
  // latest of those cuts, because a port whose read reached the write pointer ends its frame earlier.
  function automatic void record_flag(int number);
    int n = event_lane[number];
    longint latest = -1;
    for (int q = 0; q < 4; q++)
      if (receive_checks[4 * n + q].last_cut_cycle > latest) latest = receive_checks[4 * n + q].last_cut_cycle;
    if (latest < 0) begin
      fail($sformatf("no open frame of lane %0d ended with rx_er in event %0d", n, number));
      event_flag[number] = 0;
    end else event_flag[number] = int'(latest - cycle_at(flag_reference[n]));
  endfunction

  // First good byte of each port after the restart, and the bytes that the other lanes delivered until then
  function automatic void record_resumption(int number);
    int n = event_lane[number];
    longint last = event_restart[number];
    for (int q = 0; q < 4; q++) begin
      longint first = receive_checks[4 * n + q].resume_cycle;
      event_resume[number][q] = first < 0 ? -1 : int'(first - event_restart[number]);
      if (first > last) last = first;
    end
    if (last == event_restart[number]) last += RESUME_LIMIT;
    event_other_bytes[number] = 0;
    for (int m = 0; m < 4; m++)
      if (m != n && last < lane_byte_log[m].size())
        event_other_bytes[number] += lane_byte_log[m][last] - lane_byte_log[m][event_cycle[number]];
  endfunction

  function automatic string kind_key(int kind);
    case (kind)
      SOFTWARE_STOP: return "gate";
      SOFTWARE_RESET: return "reset";
      LOCK_LOSS: return "lock";
      default: return "lock_pulse";
    endcase
  endfunction

  function automatic void print_events();
    int flag_worst = 0;
    int resume_worst = 0;
    for (int number = 0; number < event_count; number++) begin
      string resumes = "";
      for (int q = 0; q < 4; q++) begin
        if (q > 0) resumes = {resumes, ","};
        resumes = {resumes, event_resume[number][q] < 0 ? "-" : $sformatf("%0d", event_resume[number][q])};
        if (event_resume[number][q] > resume_worst) resume_worst = event_resume[number][q];
      end
      if (event_flag[number] > flag_worst) flag_worst = event_flag[number];
      $display("stop_restart: event %0d lane %0d cycle %0d phase_ps %0d kind %s flag_cycles %0d resume_cycles %s other_lane_bytes %0d",
               number, event_lane[number], event_cycle[number], event_phase[number], kind_key(event_kind[number]),
               event_flag[number], resumes, event_other_bytes[number]);
    end
    $display("FIGURE stop_flag_max_cycles %0d", flag_worst);
    $display("FIGURE resume_max_cycles %0d", resume_worst);
    if (flag_worst > STOP_FLAG_LIMIT) fail($sformatf("stop flag %0d cycles after the last lane clock edge, limit %0d", flag_worst, STOP_FLAG_LIMIT));
    if (resume_worst > RESUME_LIMIT) fail($sformatf("resumption %0d cycles after the restart, limit %0d", resume_worst, RESUME_LIMIT));
  endfunction

  // Follow the frames in flight with short ones, so that every port starts a frame soon after the
  // slot map returns and the first good byte measures the resumption rather than the traffic
  function automatic void shorten_frames(int n);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      frame rest [$] = far_lanes[n].ports[q].queue;
      int used = 0;
      far_lanes[n].ports[q].queue.delete();
      while (used < RESUME_LIMIT) begin
        int length = random_range(64, 200);
        send_receive(make_frame(p, length, 12));
        used += length + 20;
      end
      foreach (rest[i]) far_lanes[n].ports[q].queue.push_back(rest[i]);
    end
  endfunction

  // Four stops and restarts on one lane, each mid-frame, each followed by the resumption check
  task automatic lane_events(int n, int kinds [16], int delay);
    real restart_time;
    real restart_edge;
    int number = -1;
    wait_cycles(delay);
    for (int k = 4 * n; k < 4 * n + 4; k++) begin
      int waited = 0;
      logic [31:0] status;
      far_end_port port0 = far_lanes[n].ports[0];
      while (!(port0.current != null && port0.position > 40 && port0.position < 1400) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      #(real'(random_range(0, 7999)) / 1000.0);
      if (number >= 0) record_resumption(number);
      number = event_count++;
      event_lane[number] = n;
      event_kind[number] = kinds[k];
      event_cycle[number] = cycle;
      for (int q = 0; q < 4; q++) begin
        receive_checks[4 * n + q].last_cut_cycle = -1;
        receive_checks[4 * n + q].resume_from = -1;
        receive_checks[4 * n + q].resume_cycle = -1;
      end
      $display("stop_restart: %s on lane %0d at cycle %0d", event_name(kinds[k]), n, cycle);
      lane_event(kinds[k], n, restart_time);

      // Resumption counts from the first lane clock edge after the restart
      while (lane_last_edge[n] <= restart_time) #(0.5);
      restart_edge = lane_last_edge[n];
      event_restart[number] = cycle_at(restart_edge);
      event_phase[number] = int'((restart_edge - time_zero - real'(cycle_at(restart_edge)) * period) * 1000.0);
      for (int q = 0; q < 4; q++) receive_checks[4 * n + q].resume_from = event_restart[number];
      shorten_frames(n);

      // A port can't be back in sync before its far end has sent three commas since the restart
      wait_cycles(150);
      record_flag(number);
      for (int q = 0; q < 4; q++) begin
        reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
        if (status[0] && far_lanes[n].ports[q].commas_sent - comma_snapshot[n][q] < 3)
          fail($sformatf("port %0d in sync %0d cycles after the restart, after %0d commas", 4 * n + q,
                         cycle - event_restart[number], far_lanes[n].ports[q].commas_sent - comma_snapshot[n][q]));
      end

      #(restart_time + real'(RESUME_LIMIT + 50) * period - $realtime);
      expect_resumed(n);
      wait_cycles(random_range(1600, 1800));
    end
    lane_last_event[n] = number;
  endtask

  // Sixteen stops and restarts of four kinds at random phase, staggered over the lanes
  task automatic run_stop_restart();
    int kinds [16];
    longint first_event;
    lane_qusgmii = '{1, 0, 0, 1};

    // Every lane sees each kind once, in a random order
    for (int k = 0; k < 16; k++) kinds[k] = k % 4;
    for (int n = 0; n < 4; n++) begin
      for (int k = 3; k > 0; k--) begin
        int j = random_range(0, k);
        int swap = kinds[4 * n + k];
        kinds[4 * n + k] = kinds[4 * n + j];
        kinds[4 * n + j] = swap;
      end
    end
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);

    // Mostly maximum-length frames with minimum gaps
    for (int p = 0; p < 16; p++) begin
      int used = 0;
      while (used < 26000) begin
        int length = random_range(0, 4) == 0 ? random_length() : 1522;
        send_receive(make_frame(p, length, 12));
        send_transmit(make_frame(p, length, 12));
        used += length + 20;
      end
    end
    wait_cycles(1000);
    first_event = cycle;
    fork
      lane_events(0, kinds, 0);
      lane_events(1, kinds, 950);
      lane_events(2, kinds, 1900);
      lane_events(3, kinds, 2850);
    join
    $display("stop_restart: 16 events in %0d cycles", cycle - first_event);
    if (cycle - first_event >= 50000) fail("the sixteen events took 50,000 cycles or more");

    flush_queues();
    drain(8000);
    for (int n = 0; n < 4; n++) if (lane_last_event[n] >= 0) record_resumption(lane_last_event[n]);
    print_events();
    for (int n = 0; n < 4; n++) begin
      int cut = 0;
      for (int q = 0; q < 4; q++) begin
        $display("port %0d: %0d frames whole, %0d cut, %0d lost", 4 * n + q, receive_checks[4 * n + q].delivered,
                 receive_checks[4 * n + q].cut, receive_checks[4 * n + q].lost);
        cut += receive_checks[4 * n + q].cut;
      end
      if (cut == 0) fail($sformatf("no frame of lane %0d was cut by its four stops", n));
    end
    for (int p = 0; p < 16; p += 3) check_counter(p, TX_FRAMES);
    check_counter(3, TX_OCTETS);
    check_counter(12, RX_CODE_ERRORS);
    check_counter(6, RX_DISPARITY_ERRORS);
    finish_run();
  endtask

  // Register reset during a counter read, then an access in the first cycle after it
  task automatic register_reset_cut();
    while (reg_busy) @(reg_busy);
    reg_busy = 1;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = counter_address(3, RX_OCTETS);
    repeat (random_range(2, 5)) @(posedge reg_clk);
    #(real'(random_range(1000, 18000)) / 1000.0);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #(real'(random_range(1000, 18000)) / 1000.0);
    reg_rst_n = 1'b1;
    reg_busy = 0;
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(lane_address(0, LANE_CONTROL), 32'h1);
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    real restart_time;
    lane_qusgmii = '{0, 1, 0, 0};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int p = 0; p < 16; p++) fill_traffic(p, 16000, 64, 400);
    wait_cycles(1500);

    // Core reset alone
    #(real'(random_range(0, 7999)) / 1000.0);
    $display("resets: core reset at cycle %0d", cycle);
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      disturb(n);
      stop_checks(n);
    end
    for (int p = 0; p < 16; p++) begin
      sources[p].abandon();
      sources[p].hold = 1;
    end
    #(real'(random_range(20000, 80000)) / 1000.0);
    counters.clear_all();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int n = 0; n < 4; n++) free_lane_counters(n);
    reset_strobe_cycles = 300;

    // Raise a read before the reset ends, so that it is served in the first cycle after it. Both
    // buffer pointers restart from 0, so the fill reads 0 then. The speed and autonegotiation
    // fields read their reset values a few cycles later, before any lane can have synchronized.
    fork
      begin
        reg_expect(port_address(0, BUFFER_FILL), 32'h0);
        reg_expect(port_address(1, PORT_STATUS), 32'h10, 32'h1E);
      end
    join_none
    #(real'(random_range(30000, 40000)) / 1000.0);
    core_rst_n = 1'b1;
    #(1.0);

    // Read counters back to back. The initial sweep visits entry 254 last, so that read is
    // served during the sweep and its acknowledge waits for the sweep to end.
    check_counter(7, 30);
    check_counter(0, TX_OCTETS);
    check_counter(15, 29);
    reg_expect(ID_ADDRESS, ID_VALUE);
    check_counter(0, RX_CODE_ERRORS);
    reg_expect(lane_address(1, LANE_CONFIG), 32'h0);
    reg_expect(lane_address(1, LINK_TIMER), 32'd200000);
    reg_expect(lane_address(1, LANE_CONTROL), 32'h1);
    reg_expect(port_address(5, PORT_CONFIG), 32'h6);
    reg_expect(port_address(5, AN_ADVERT), 32'h4001);
    reg_expect(port_address(5, AN_PARTNER), 32'h0);
    configure();
    for (int n = 0; n < 4; n++) wait_ready(n);
    for (int n = 0; n < 4; n++) begin
      start_checks(n);
      settle(n, $realtime, 100);
    end
    for (int p = 0; p < 16; p++) sources[p].hold = 0;
    wait_cycles(1500);

    // Register reset alone during a counter read
    $display("resets: register reset at cycle %0d", cycle);
    register_reset_cut();
    wait_cycles(800);

    // Software lane reset alone
    $display("resets: software reset of lane 2 at cycle %0d", cycle);
    disturb(2);
    free_lane_counters(2);
    lane_stopped[2] = 1;
    reg_write_word(lane_address(2, LANE_CONTROL), 32'h3);
    watch_detection(2, last_ack_time);
    wait_cycles(random_range(50, 300));
    reg_write_word(lane_address(2, LANE_CONTROL), 32'h1);
    restart_time = last_ack_time;
    reg_expect(port_address(8, PORT_STATUS), 32'h10);
    reg_expect(lane_address(2, LANE_CONTROL), 32'h1);
    lane_restarted(2, restart_time);
    wait_cycles(RESUME_LIMIT + 100);
    expect_resumed(2);

    // One-cycle loss of lock alone
    $display("resets: lane_lock pulse on lane 3 at cycle %0d", cycle);
    #(real'(random_range(0, 7999)) / 1000.0);
    disturb(3);
    free_lane_counters(3);
    lane_stopped[3] = 1;
    lane_lock[3] = 1'b0;
    restart_time = $realtime;
    #(period);
    lane_lock[3] = 1'b1;
    watch_detection(3, restart_time);
    reg_read_word(lane_address(3, LANE_RX_STATUS), data);
    if (data[31:10] != 0) fail($sformatf("LANE_RX_STATUS %08h has unused bits set", data));
    lane_restarted(3, $realtime);
    wait_cycles(RESUME_LIMIT + 100);
    expect_resumed(3);

    wait_cycles(1000);
    flush_queues();
    drain(6000);

    // A start of autonegotiation while the lane is stopped is not counted. Port 3 leaves its
    // ability state for the restart state when its lane stops and loses sync.
    $display("resets: autonegotiation on port 3 across a stop of lane 0 at cycle %0d", cycle);
    transmit_checks[3].disarm();
    tx_ce_check[3] = 0;
    reg_write_word(lane_address(0, LINK_TIMER), 32'd100);
    reg_write_word(port_address(3, PORT_CONFIG), 32'h6);
    wait_cycles(300);
    reg_read_word(counter_address(3, AN_RESTARTS), data);
    lane_event(SOFTWARE_STOP, 0, restart_time);
    wait_cycles(400);
    reg_expect(counter_address(3, AN_RESTARTS), data);
    reg_write_word(port_address(3, PORT_CONFIG), 32'h2);
    reg_write_word(lane_address(0, LINK_TIMER), 32'd200000);
    wait_cycles(20);
    transmit_checks[3].arm();
    tx_ce_check[3] = 1;
    tx_ce_last[3] = -1;

    for (int p = 0; p < 16; p += 5) begin
      check_counter(p, TX_FRAMES);
      check_counter(p, TX_OCTETS);
      check_counter(p, RX_FRAMES);
      check_counter(p, RX_CODE_ERRORS);
    end
    run_test_mode();
    finish_run();
  endtask

  // Outputs of the bank, for the check that they move only after a rising edge of scan_clk
  function automatic logic [1400:0] output_pins();
    return {tx_word[0], tx_word[1], tx_word[2], tx_word[3], gmii_rxd, gmii_rx_dv, gmii_rx_er, gmii_rx_ts,
            gmii_tx_ce, gmii_rx_ce, reg_ack, reg_rdata};
  endfunction

  initial begin
    logic [1400:0] early;
    forever begin
      @(posedge scan_clk);
      if (scan_clocking) begin
        #(SCAN_PERIOD / 4.0);
        early = output_pins();
        #(SCAN_PERIOD / 2.0);
        if (output_pins() !== early) fail($sformatf("outputs change between the edges of scan_clk in cycle %0d", cycle));
      end
    end
  end

  // Test mode with scan_en low: every clock root passes scan_clk and a lane stopped by software
  // still gets its clock, so lane 0 must deliver again and every lane must keep its traffic
  task automatic run_test_mode();
    logic [31:0] status;
    int delivered [4];
    for (int q = 0; q < 4; q++) delivered[q] = receive_checks[q].delivered;
    $display("resets: software stop of lane 0 at cycle %0d", cycle);
    for (int q = 0; q < 4; q++) far_lanes[0].ports[q].hold = 1;
    disturb(0);
    free_lane_counters(0);
    lane_stopped[0] = 1;
    reg_write_word(lane_address(0, LANE_CONTROL), 32'h0);
    watch_detection(0, last_ack_time);
    wait_cycles(100);
    expect_stopped(0, 0);

    // Stop the functional clocks low, then raise test_mode and start scan_clk
    $display("resets: test mode from cycle %0d", cycle);
    scan_request = 1;
    functional_clocks = 0;
    #(30.0);
    for (int p = 0; p < 16; p++) foreach (receive_checks[p].expected[i]) receive_checks[p].expected[i].west_time = -1.0;
    scan_clocking = 1;
    test_mode = 1'b1;
    #(5.0);
    fork
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
    // test_mode releases the lane's reset at once rather than through its synchronizer, so the
    // first groups after it may show as a false carrier
    lane_restarted(0, $realtime);
    for (int q = 0; q < 4; q++) receive_checks[q].lenient = 1;
    wait_cycles(150);
    for (int q = 0; q < 4; q++) receive_checks[q].lenient = 0;
    reg_read_word(lane_address(0, LANE_RX_STATUS), status);
    if (status[8] || !status[0] || !status[1])
      fail($sformatf("lane 0 LANE_RX_STATUS %08h in test mode, its clock must run although software stopped it", status));
    reg_expect(lane_address(0, LANE_CONTROL), 32'h0);
    settle(0, $realtime, 0);
    for (int q = 0; q < 4; q++) far_lanes[0].ports[q].hold = 0;

    // Traffic both ways on every port under scan_clk
    for (int p = 0; p < 16; p++) fill_traffic(p, 600, 64, 200);
    drain(4000);
    for (int n = 0; n < 4; n++) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      if (status[8]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows a stop in test mode", n, status));
    end
    for (int q = 0; q < 4; q++)
      if (receive_checks[q].delivered == delivered[q]) fail($sformatf("port %0d delivered nothing in test mode", q));
  endtask

  // 10 and 100 Mb/s, QUSGMII headers and QSGMII stamps at both ppm extremes
  task automatic run_speeds_stamps();
    int odd = 0;
    lane_qusgmii = '{1, 0, 1, 0};
    for (int p = 0; p < 16; p++) begin
      int q = p % 4;
      int n = p / 4;
      port_speed[p] = q == (n + 1) % 4 ? 1 : (q == (n + 2) % 4 ? 0 : 2);
    end
    port_speed[14] = 1;
    port_speed[0] = 1;

    // The reserved speed code runs the port at 1000 Mb/s
    forced_code[15] = 3;
    bring_up();
    reg_expect(port_address(15, PORT_CONFIG), 32'h3);
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int p = 0; p < 16; p++) begin
      if (port_speed[p] == 0) begin
        send_receive(make_frame(p, 64, 12));
        send_transmit(make_frame(p, 64, 12));
      end else if (port_speed[p] == 1) begin
        for (int k = 0; k < 3; k++) begin
          frame f = make_frame(p, random_range(64, 90), 70);

          // A /V/ repeated for one byte must stay one error byte, and the frame must go on
          if (k == 1) inject(f, 20 + p % 8, INJECT_VIOLATION);
          send_receive(f);
          send_transmit(make_frame(p, random_range(64, 90), 70));
        end
      end
      else fill_traffic(p, 8000, 64, 900);
    end
    progress("speeds_stamps", 30000);
    drain(4000);
    for (int p = 0; p < 16; p++) begin
      $display("port %0d at %0d Mb/s: %0d frames received, %0d transmitted, %0d started on an odd code group",
               p, port_speed[p] == 2 ? 1000 : (port_speed[p] == 1 ? 100 : 10), receive_checks[p].delivered,
               transmit_checks[p].frames, transmit_checks[p].odd_starts);
      if (lane_qusgmii[p / 4]) odd += transmit_checks[p].odd_starts;
      if (receive_checks[p].delivered == 0) fail($sformatf("port %0d received no frame", p));
    end
    if (odd == 0) fail("no QUSGMII frame started on an odd code group");
    check_counter(2, RX_FRAMES);
    check_counter(2, TX_OCTETS);
    check_counter(5, RX_OCTETS);
    check_counter(14, TX_FRAMES);
    finish_run();
  endtask

  // Read one counter of every port into the model, at a time when it can't move
  task automatic take_counter(int index);
    logic [31:0] data;
    for (int p = 0; p < 16; p++) begin
      reg_read_word(counter_address(p, index), data);
      counters.low[p][index] = data;
      counters.high[p][index] = data;
    end
  endtask

  // Clause 37 against a partner on every port
  task automatic run_autoneg();
    logic [15:0] speed_bits [4] = '{16'h0800, 16'h0400, 16'h0000, 16'h0C00};
    logic [15:0] words [16];
    logic [31:0] data;
    int polls;
    for (int p = 0; p < 16; p++) begin
      port_an[p] = 1;
      words[p] = 16'h9001 | speed_bits[(p % 4 + 2 * (p / 4)) % 4];
    end
    power_up();
    wait_sweep();
    configure(400);

    // Both ends restart together, then lane 0 loses lock while only configuration sets flow
    for (int p = 0; p < 16; p++) reg_write_word(port_address(p, PORT_CONFIG), 32'hE);
    reg_expect(port_address(2, PORT_CONFIG), 32'h6);
    for (int p = 0; p < 16; p++) begin
      partners[p] = new(words[p], 400);
      partners[p].restart();
      partner_active[p] = 1;
    end
    an_comma_check = 1;
    free_counter(AN_RESTARTS);
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    for (int n = 0; n < 4; n++) free_lane_counters(n);
    wait_cycles(30);
    lane_lock[0] = 1'b0;
    #(period);
    lane_lock[0] = 1'b1;
    $display("autoneg: both ends negotiating on every port from cycle %0d", cycle);

    wait_negotiated(words);
    $display("autoneg: complete at cycle %0d", cycle);
    for (int n = 0; n < 4; n++) wait_ready(n);

    // Data at the negotiated speeds
    for (int p = 0; p < 16; p++) port_speed[p] = words[p][11:10] == 2'b11 ? 2 : int'(words[p][11:10]);
    apply_speeds();
    for (int n = 0; n < 4; n++) start_checks(n);
    wait_cycles(40);
    for (int p = 0; p < 16; p++) begin
      if (port_speed[p] == 0) begin
        send_receive(make_frame(p, 64, 12));
        send_transmit(make_frame(p, 64, 12));
      end else fill_traffic(p, 3000, 64, 600);
    end
    progress("autoneg", 20000);
    drain(4000);
    take_counter(AN_RESTARTS);
    config_start_frames(3);

    // Configuration sets after completion restart every port. Frames from the switch while
    // configuration sets are sent are dropped, their bytes still counted.
    for (int n = 0; n < 4; n++) stop_checks(n);
    for (int p = 0; p < 16; p++) begin
      partners[p].restart();
      counters.add(p, AN_RESTARTS);
    end
    $display("autoneg: every partner restarts at cycle %0d", cycle);
    wait_cycles(100);
    for (int p = 0; p < 16; p++) begin
      sources[p].drop_all = 1;
      send_transmit(make_frame(p, 64, 12 + p % 2));
      send_transmit(make_frame(p, 64, 12));
    end
    polls = 0;
    while (traffic_pending() && polls < 200) begin
      wait_cycles(10);
      polls++;
    end
    for (int p = 0; p < 16; p++) begin
      sources[p].drop_all = 0;
      if (sources[p].frames_dropped != 2)
        fail($sformatf("port %0d: %0d frames from the switch during configuration instead of 2", p, sources[p].frames_dropped));
    end
    wait_negotiated(words);
    for (int n = 0; n < 4; n++) start_checks(n);
    wait_cycles(40);
    for (int p = 0; p < 16; p++) begin
      if (port_speed[p] == 0) continue;
      send_receive(make_frame(p, 64, 12));
      send_transmit(make_frame(p, 64, 12));
    end
    drain(4000);
    begin
      int all_ports [$];
      int indices [$] = '{TX_FRAMES, TX_OCTETS, RX_FRAMES, RX_OCTETS, AN_RESTARTS};
      for (int p = 0; p < 16; p++) all_ports.push_back(p);
      check_counters(all_ports, indices);
    end

    // Core reset after ports settled at 10 and 100 Mb/s: every port runs at 1000 Mb/s again
    #(real'(random_range(0, 7999)) / 1000.0);
    $display("autoneg: core reset at cycle %0d", cycle);
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      disturb(n);
      stop_checks(n);
    end
    for (int p = 0; p < 16; p++) begin
      sources[p].abandon();
      sources[p].frames_sent = 0;
      port_speed[p] = 2;
    end
    #(real'(random_range(20000, 80000)) / 1000.0);
    reset_strobe_cycles = 300;
    core_rst_n = 1'b1;
    wait (reset_strobe_cycles == 0);
    reg_expect(port_address(12, PORT_STATUS), 32'h10, 32'h1A);
    finish_run();
  endtask

  // Restart port p from PORT_CONFIG in a cycle whose number ends in 0 (phase 0) or 5 (phase 1).
  // The register clock is 2.5 core cycles, so both phases see the same crossing delay, and the
  // code group position differs between them. A frame f, if given, starts aim cycles after that.
  task automatic aimed_restart(int p, int phase, int aim, frame f, bit dropped, output longint origin);
    int waited = 0;
    origin = cycle + 40;
    origin += (20 + 5 * phase - origin % 10) % 10;
    watch_arm();
    if (f != null) begin
      sources[p].drop_all = dropped;
      sources[p].first_start = origin + aim;
      send_transmit(f);
    end
    wait (cycle == origin);
    reg_write_word(port_address(p, PORT_CONFIG), 32'hE);

    // Wait for both ends to settle with idles
    while ((watch_config < 0 || partners[p].state != AN_LINK_OK || cycle - watch_last_config < 20) && waited < 4000) begin
      wait_cycles(10);
      waited += 10;
    end
    if (waited >= 4000) fail($sformatf("port %0d does not settle after the restart in cycle %0d", p, origin));
    sources[p].drop_all = 0;
    sources[p].first_start = -1;
  endtask

  // Frames from the switch aimed at the cycle in which a restart starts configuration sets. The offset
  // of the first /C/ is measured at both phases, and the smaller one gives the first cycle whose byte
  // is sampled with configuration requested. Only one phase puts that cycle on an odd position.
  task automatic config_start_frames(int p);
    longint origin;
    int first [2];
    int rise;
    int odd_phase;
    int phases [4];
    int aims [4];
    logic [31:0] data;
    if (transmit_latency < 0) begin
      fail("no transmit latency measured before the configuration start cases");
      return;
    end
    stop_checks(p / 4);
    reg_write_word(lane_address(p / 4, LINK_TIMER), 100);
    partners[p].link_timer = 100;
    watch_port = p;
    watch_even = -1;
    wait_cycles(10);

    // Measure the start of configuration sets at both phases
    for (int k = 0; k < 2; k++) begin
      aimed_restart(p, k, 0, null, 0, origin);
      first[k] = int'(watch_config - origin) - transmit_latency;
    end
    if (first[0] - first[1] != 1 && first[1] - first[0] != 1) begin
      fail($sformatf("port %0d: configuration sets start %0d and %0d cycles after restarts five cycles apart in phase",
                     p, first[0], first[1]));
      return;
    end
    odd_phase = first[0] > first[1] ? 0 : 1;
    rise = first[odd_phase] - 1;
    $display("autoneg: port %0d requests configuration sets %0d cycles after the write starts, phase %0d odd",
             p, rise, odd_phase);

    // Aim frames just before, at and after that cycle
    phases = '{odd_phase, odd_phase, odd_phase, 1 - odd_phase};
    aims = '{rise - 1, rise, rise + 1, rise - 1};
    for (int c = 0; c < 4; c++) begin
      frame f = make_frame(p, 64, 12);
      bit dropped = aims[c] >= rise;
      longint start;
      bit odd;
      aimed_restart(p, phases[c], aims[c], f, dropped, origin);
      start = origin + aims[c];
      odd = int'((start + transmit_latency) % 2) != watch_even;
      $display("autoneg: port %0d frame in cycle %0d, %0d from the configuration request, %s position, %s",
               p, start, aims[c] - rise, odd ? "odd" : "even", dropped ? "dropped" : "sent");
      if (c == 1 && !odd) fail("the configuration request falls on an even position in the odd phase");
      if (dropped) begin
        if (watch_start >= 0)
          fail($sformatf("port %0d sends /S/ in cycle %0d for a frame whose first byte came with configuration requested",
                         p, watch_start));
        if (watch_config != origin + first[phases[c]] + transmit_latency)
          fail($sformatf("port %0d starts configuration sets in cycle %0d, %0d is due", p, watch_config,
                         origin + first[phases[c]] + transmit_latency));
      end else begin
        if (watch_start != start + transmit_latency + odd)
          fail($sformatf("port %0d sends /S/ in cycle %0d, %0d is due", p, watch_start, start + transmit_latency + odd));
        if (watch_end != start + transmit_latency + f.bytes.size())
          fail($sformatf("port %0d sends /T/ in cycle %0d, %0d is due", p, watch_end, start + transmit_latency + f.bytes.size()));
        if (watch_comma_in_frame || watch_config <= watch_end)
          fail($sformatf("port %0d starts configuration sets in cycle %0d inside a frame", p, watch_config));
      end
    end
    watch_port = -1;
    sources[p].frames_dropped = 0;

    // Only the octets of a dropped frame count
    begin
      int indices [$] = '{TX_OCTETS, TX_FRAMES, TX_FRAMES_64};
      check_counters('{p}, indices);
    end
    reg_read_word(counter_address(p, AN_RESTARTS), data);
    counters.low[p][AN_RESTARTS] = data;
    counters.high[p][AN_RESTARTS] = data;
    reg_write_word(lane_address(p / 4, LINK_TIMER), 400);
    partners[p].link_timer = 400;
  endtask

  // Poll every port until autonegotiation completes at both ends
  task automatic wait_negotiated(logic [15:0] words [16]);
    logic [31:0] data;
    int polls;
    for (int p = 0; p < 16; p++) begin
      data = 0;
      polls = 0;
      while (!data[1] && polls < 200) begin
        reg_read_word(port_address(p, PORT_STATUS), data);
        polls++;
      end
      if (!data[1]) fail($sformatf("port %0d autonegotiation never completes (PORT_STATUS %08h)", p, data));
      if (!data[2]) fail($sformatf("port %0d PORT_STATUS %08h misses the partner's link", p, data));
      if (data[4:3] != (words[p][11:10] == 2'b11 ? 2'b10 : words[p][11:10]))
        fail($sformatf("port %0d speed %0d, the partner offers %0d", p, data[4:3], words[p][11:10]));
      reg_expect(port_address(p, AN_PARTNER), {16'h0, words[p]}, 32'hFFFF_BFFF);
    end
    polls = 0;
    while (polls < 100) begin
      bit done = 1;
      for (int p = 0; p < 16; p++) if (partners[p].state != AN_LINK_OK) done = 0;
      if (done) break;
      wait_cycles(50);
      polls++;
    end
    for (int p = 0; p < 16; p++) begin
      if (partners[p].state != AN_LINK_OK) fail($sformatf("partner of port %0d stays in state %0d", p, partners[p].state));
      if ((partners[p].partner_word & 16'hBFFF) != 16'h0001)
        fail($sformatf("port %0d advertised %04h, AN_ADVERT holds 4001", p, partners[p].partner_word));
    end
  endtask

  // Code and disparity errors, sync loss, fragments, false carrier and a false comma
  task automatic run_errors();
    logic [31:0] status_before;
    logic [31:0] status_after;
    real restart_time;
    int error_ports [5] = '{2, 5, 9, 12, 15};
    int short_gaps [4] = '{3, 2, 1, 4};
    int carriers_before;
    lane_qusgmii = '{0, 0, 0, 0};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);

    // Errors inside frames, one bad group among five at most
    foreach (error_ports[i]) begin
      int p = error_ports[i];
      for (int k = 0; k < 4; k++) begin
        frame f = make_frame(p, random_range(80, 300), 12);
        frame t = make_frame(p, random_range(80, 300), 12);
        int position = 12 + random_range(0, 5);
        while (position < f.bytes.size() - 4) begin
          inject(f, position, random_range(INJECT_CODE_ERROR, INJECT_VIOLATION));
          position += random_range(5, 40);
        end
        if (k % 2 == 0) begin
          t.error[20] = 1;
          t.has_error = 1;
        end
        send_receive(f);
        send_transmit(t);
        send_receive(make_frame(p, 64, 12));
      end
    end
    progress("errors", 20000);
    drain(4000);

    // Bursts denser than one bad group in five on every port. Two in a row, three two apart and
    // three in a row keep sync. Four three apart and four in a row lose it, which ends the frame
    // with rx_er.
    $display("errors: bursts of bad code groups on every port at cycle %0d", cycle);
    for (int p = 0; p < 16; p++) begin
      int bursts [5][4] = '{'{20, 21, -1, -1}, '{20, 22, 24, -1}, '{20, 21, 22, -1}, '{20, 23, 26, 29}, '{20, 21, 22, 23}};
      for (int b = 0; b < 5; b++) begin
        frame f = make_frame(p, random_range(70, 120), b >= 3 ? 40 : 12);
        for (int k = 0; k < 4; k++) if (bursts[b][k] >= 0) inject(f, bursts[b][k], INJECT_CODE_ERROR);
        f.sync_loss = b >= 3;
        send_receive(f);
      end
      send_receive(make_frame(p, 64, 12));
    end
    drain(4000);
    for (int p = 0; p < 16; p++)
      if (receive_checks[p].sync_cut != 2)
        fail($sformatf("port %0d: %0d frames ended by a loss of sync, 2 expected", p, receive_checks[p].sync_cut));

    // Symbol errors on all eight ports of the first counter bank
    $display("errors: symbol error burst on ports 0 to 7 at cycle %0d", cycle);
    // Frames of 60 bytes in a period of 84 cycles, the slots started 21 cycles apart, so that one
    // port of each lane is always between frames and commas keep flowing at the boundary
    for (int p = 0; p < 8; p++) far_lanes[p / 4].ports[p % 4].hold = 1;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 12; k++) begin
        frame f = make_frame(p, 52, 24);
        for (int position = 10 + k % 5; position < f.bytes.size() - 4; position += 5)
          inject(f, position, (p + k) % 2 == 0 ? INJECT_CODE_ERROR : INJECT_DISPARITY_ERROR);
        send_receive(f);
      end
    end
    for (int q = 0; q < 4; q++) begin
      far_lanes[0].ports[q].hold = 0;
      far_lanes[1].ports[q].hold = 0;
      wait_cycles(21);
    end
    drain(8000);

    // Back-to-back fragments: every 6 cycles, then 8 bytes every 28 cycles
    $display("errors: fragments on every port at cycle %0d", cycle);
    for (int p = 0; p < 16; p++) begin
      for (int k = 0; k < 100; k++) send_receive(make_runt(p, 4));
      for (int k = 0; k < 50; k++) begin
        send_receive(make_frame(p, 8, 12));
        send_transmit(make_frame(p, 8, 12));
      end
    end
    drain(8000);

    // Loss and regain of sync on port 6
    $display("errors: sync loss on port 6 at cycle %0d", cycle);
    receive_checks[6].lenient = 1;
    counters.free(6, RX_FALSE_CARRIERS);
    counters.add(6, RX_SYNC_LOSSES);
    repeat (12) far_lanes[1].ports[2].raw_idle.push_back(RAW_COMMA);
    wait_cycles(300);
    receive_checks[6].lenient = 0;
    reg_expect(port_address(6, PORT_STATUS), 32'h1, 32'h1);
    for (int k = 0; k < 3; k++) send_receive(make_frame(6, random_range(64, 200), 12));

    // A /S/ right after /C1/ and right after /C2/ on port 6 starts a frame
    $display("errors: frames right after configuration sets on port 6 at cycle %0d", cycle);
    drain(4000);
    for (int k = 0; k < 2; k++) begin
      far_end_port port6 = far_lanes[1].ports[2];
      int waited = 0;
      port6.pcs.config_word = 16'h4001;
      port6.pcs.send_config = 1;
      wait_cycles(12);
      send_receive(make_frame(6, random_range(64, 100), 12));
      while (!(port6.pcs.state == TX_CONFIG && port6.pcs.config_step == 1 && port6.pcs.config_second == k) && waited < 100) begin
        @(negedge lane_clock[1]);
        waited++;
      end
      if (waited >= 100) fail("port 6 far end never reached the configuration set before the frame");
      port6.pcs.send_config = 0;
      drain(4000);
    end

    // A control group inside /C1/ outside a frame is a false carrier
    $display("errors: /V/ inside a configuration set on port 4 at cycle %0d", cycle);
    carriers_before = receive_checks[4].false_carriers;
    far_lanes[1].ports[0].pcs.config_word = 16'h4001;
    far_lanes[1].ports[0].config_control = 1;
    far_lanes[1].ports[0].pcs.send_config = 1;
    receive_checks[4].carriers_allowed = 1;
    counters.add(4, RX_FALSE_CARRIERS);
    wait_cycles(30);
    far_lanes[1].ports[0].pcs.send_config = 0;
    if (far_lanes[1].ports[0].config_control) fail("no /C1/ carried the /V/ on port 4");
    wait_cycles(20);
    if (receive_checks[4].false_carriers != carriers_before + 1)
      fail($sformatf("port 4 shows %0d false carriers for a /V/ inside a configuration set",
                     receive_checks[4].false_carriers - carriers_before));
    send_receive(make_frame(4, 64, 12));
    drain(4000);

    // False carrier on port 10
    receive_checks[10].carriers_allowed = 1;
    counters.add(10, RX_FALSE_CARRIERS);
    far_lanes[2].ports[2].raw_idle.push_back(RAW_DATA);
    drain(4000);
    if (receive_checks[10].false_carriers != 1)
      fail($sformatf("port 10 shows %0d false carriers for one injected", receive_checks[10].false_carriers));

    // Frames after short gaps: a /S/ right after /T/ /R/ is a false carrier, and the transmitter
    // drops a frame that starts three bytes or less after the previous one
    $display("errors: short gaps on port 13 at cycle %0d", cycle);
    send_receive(make_runt(13, 2));
    send_receive(make_runt(13, 4));
    send_receive(make_frame(13, 64, 3));
    send_receive(make_frame(13, 64, 12));
    send_receive(make_frame(13, 64, 12));
    foreach (short_gaps[i]) begin
      send_transmit(make_frame(13, random_range(64, 80), short_gaps[i]));
      send_transmit(make_frame(13, random_range(64, 80), 12));
    end
    drain(4000);
    if (sources[13].frames_dropped != 3) fail($sformatf("%0d transmit frames after short gaps instead of 3", sources[13].frames_dropped));

    // False comma from port 8's D21.3 at positive disparity and port 9's D23.0 at negative disparity
    $display("errors: false commas on lane 2 at cycle %0d", cycle);
    reg_read_word(lane_address(2, LANE_RX_STATUS), status_before);
    begin
      frame first = make_frame(8, 601, 12);
      frame second = make_frame(9, 601, 12);
      first.bytes[8] = 8'h03;
      for (int i = 9; i < first.bytes.size(); i++) first.bytes[i] = 8'h75;
      for (int i = 8; i < second.bytes.size(); i++) second.bytes[i] = 8'h17;
      far_lanes[2].ports[0].hold = 1;
      far_lanes[2].ports[1].hold = 1;
      wait_cycles(4);
      send_receive(first);
      send_receive(second);
      count_false_commas[2] = 1;
      false_comma_count[2] = 0;
      far_lanes[2].ports[0].hold = 0;
      far_lanes[2].ports[1].hold = 0;
    end
    drain(4000);
    count_false_commas[2] = 0;
    $display("errors: %0d false commas sent on lane 2", false_comma_count[2]);
    if (false_comma_count[2] < 100) fail("the stream formed no run of false commas");
    reg_read_word(lane_address(2, LANE_RX_STATUS), status_after);
    if (status_after[7:0] != status_before[7:0])
      fail($sformatf("false commas moved lane 2 from status %08h to %08h", status_before, status_after));

    // Run the far ends of lanes 0 and 3 1% fast so that the write side deletes idles often. The read
    // side's fill must stay at or below the delete mark plus what a frame adds, and every removal
    // seen between two frames at the east pins must be counted.
    $display("errors: lanes 0 and 3 far ends 1%% fast from cycle %0d", cycle);
    begin
      int fast_ports [5] = '{0, 1, 2, 3, 15};
      longint net_before [5];
      logic [31:0] deletes_before [5];
      logic [31:0] inserts_before [5];
      foreach (fast_ports[i]) begin
        reg_read_word(counter_address(fast_ports[i], RX_IDLE_DELETES), deletes_before[i]);
        reg_read_word(counter_address(fast_ports[i], RX_IDLE_INSERTS), inserts_before[i]);
        net_before[i] = receive_checks[fast_ports[i]].idle_net;
      end
      lane_high[0] = 3.96;
      lane_low[0] = 3.96;
      lane_high[3] = 3.96;
      lane_low[3] = 3.96;
      for (int p = 0; p < 4; p++) fill_traffic(p, 3000, 64, 200);
      for (int p = 12; p < 16; p++) fill_traffic(p, 3000, 64, 200);
      begin
        int fill_high = 0;
        int fill_low = 256;
        while (traffic_pending()) begin
          logic [31:0] fill;
          reg_read_word(port_address(15, BUFFER_FILL), fill);
          if (fill > fill_high) fill_high = fill;
          if (fill < fill_low) fill_low = fill;
          if (fill > FAST_FILL_LIMIT) fail($sformatf("port 15 buffer fill %0d with a fast far end", fill));
          reg_read_word(port_address(0, BUFFER_FILL), fill);
          if (fill > FAST_FILL_LIMIT) fail($sformatf("port 0 buffer fill %0d with a fast far end", fill));
        end
        $display("errors: port 15 fill %0d to %0d with a fast far end", fill_low, fill_high);
      end
      lane_high[0] = 3.999;
      lane_low[0] = 4.0;
      lane_high[3] = 4.0;
      lane_low[3] = 4.001;
      drain(4000);
      foreach (fast_ports[i]) begin
        int p = fast_ports[i];
        logic [31:0] deletes;
        logic [31:0] inserts;
        longint removed = -(receive_checks[p].idle_net - net_before[i]);
        reg_read_word(counter_address(p, RX_IDLE_DELETES), deletes);
        reg_read_word(counter_address(p, RX_IDLE_INSERTS), inserts);
        $display("errors: port %0d removed %0d /I2/ pairs net between frames, counted %0d removals and %0d insertions",
                 p, removed, deletes - deletes_before[i], inserts - inserts_before[i]);
        if (longint'(deletes - deletes_before[i]) < removed)
          fail($sformatf("port %0d counted %0d idle removals where %0d /I2/ pairs were removed between frames",
                         p, deletes - deletes_before[i], removed));
      end
    end

    // Restart of a clean stream counts no error
    $display("errors: lane 3 restarts on a clean stream at cycle %0d", cycle);
    lane_event(LOCK_PULSE, 3, restart_time);
    wait_cycles(RESUME_LIMIT + 100);
    expect_resumed(3);
    for (int p = 12; p < 16; p++) send_receive(make_frame(p, 100, 12));
    drain(4000);

    // Counters
    begin
      int bank_ports [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int bank_indices [$] = '{RX_OCTETS, TX_OCTETS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, TX_FRAGMENTS, RX_FRAMES, RX_FRAGMENTS};
      check_counters(bank_ports, bank_indices);
    end
    check_counter(0, RX_ERROR_FRAMES);
    check_counter(5, RX_ERROR_FRAMES);
    check_counter(3, RX_FRAMES_64);
    check_counter(6, RX_SYNC_LOSSES);
    check_counter(6, RX_CODE_ERRORS);
    check_counter(10, RX_FALSE_CARRIERS);
    check_counter(4, RX_FALSE_CARRIERS);
    check_counter(6, RX_FRAMES);
    check_counter(8, RX_SYNC_LOSSES);
    check_counter(9, RX_OCTETS);
    foreach (error_ports[i]) begin
      int p = error_ports[i];
      check_counter(p, RX_CODE_ERRORS);
      check_counter(p, RX_DISPARITY_ERRORS);
      check_counter(p, RX_ERROR_FRAMES);
      check_counter(p, TX_ERROR_FRAMES);
    end
    check_counter(13, RX_CODE_ERRORS);
    check_counter(13, RX_FALSE_CARRIERS);
    check_counter(13, RX_FRAMES);
    check_counter(13, TX_FRAMES);
    check_counter(13, TX_OCTETS);
    check_counter(14, RX_DISPARITY_ERRORS);
    for (int p = 0; p < 16; p++) begin
      check_counter(p, RX_SYNC_LOSSES);
      check_counter(p, RX_ERROR_FRAMES);
      check_counter(p, RX_CODE_ERRORS);
      check_counter(p, RX_FRAGMENTS);
    end
    finish_run();
  endtask

  // Octet events between two cycles, from the bench's own log
  function automatic int events_between(longint log[$], longint first, longint last);
    int count = 0;
    foreach (log[i]) if (log[i] >= first && log[i] < last) count++;
    return count;
  endfunction

  task automatic check_logged(string name, int port, int index, longint log[$], longint first_low, longint first_high,
                              longint last_low, longint last_high);
    logic [31:0] data;
    int low;
    int high;
    reg_read_word(counter_address(port, index), data);
    low = events_between(log, first_high, last_low);
    high = events_between(log, first_low, last_high);
    if (data < low || data > high) fail($sformatf("%s of port %0d reads %0d, expected %0d to %0d", name, port, data, low, high));
  endtask

  // Turn autonegotiation on with a long link timer. The port must send configuration sets with
  // a zero word for the whole timer, and the window watched is far shorter than the timer.
  task automatic long_link_timer(int p, int timer);
    int n = p / 4;
    $display("counters: link timer of %0d cycles on port %0d at cycle %0d", timer, p, cycle);
    reg_write_word(lane_address(n, LINK_TIMER), 32'(timer));
    reg_expect(lane_address(n, LINK_TIMER), 32'(timer));
    transmit_checks[p].disarm();
    tx_ce_check[p] = 0;
    partners[p] = new(16'h0000, 0);
    partner_active[p] = 1;
    reg_write_word(port_address(p, PORT_CONFIG), 32'h6);
    counters.add(p, AN_RESTARTS);
    wait_cycles(1500);
    if (partners[p].config_words < 200 || partners[p].nonzero_words > 0)
      fail($sformatf("port %0d sent %0d configuration words, %0d of them not zero, within 1,500 cycles of a %0d-cycle link timer",
                     p, partners[p].config_words, partners[p].nonzero_words, timer));
    reg_write_word(port_address(p, PORT_CONFIG), 32'h2);
    wait_cycles(20);
    partner_active[p] = 0;
    transmit_checks[p].arm();
    tx_ce_check[p] = 1;
    tx_ce_last[p] = -1;
    reg_write_word(lane_address(n, LINK_TIMER), 32'd200000);
  endtask

  // Counter reads and clears, with sweep and events meeting
  task automatic run_counters();
    int lengths [17] = '{64, 65, 100, 127, 128, 255, 256, 511, 512, 1023, 1024, 1518, 1519, 1522, 40, 63, 300};
    int cleared [8] = '{0, 1, 7, 10, 16, 21, 25, 30};
    logic [31:0] data;
    longint clear_request [2];
    longint clear_ack [2];
    longint read_request;
    longint read_ack;
    longint octets_before;
    lane_qusgmii = '{0, 0, 0, 1};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);

    // Registers other than counters
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_write_word(ID_ADDRESS, 32'h0);
    reg_expect(ID_ADDRESS, ID_VALUE);
    reg_expect(COUNTER_STATUS_ADDRESS, 32'h1, 32'h1);
    reg_expect(16'h0002, 32'h0);
    reg_expect(16'h1200, 32'h0);
    reg_expect(lane_address(1, 16'h005), 32'h0);
    reg_write_word(lane_address(1, AN_ADVERT + 16), 32'h1234_5678);
    reg_expect(lane_address(1, AN_ADVERT + 16), 32'h5678);
    reg_write_word(lane_address(2, LINK_TIMER), 32'hFFFF_FFFF);
    reg_expect(lane_address(2, LINK_TIMER), 32'h3FFFF);
    reg_write_word(lane_address(2, LINK_TIMER), 32'd200000);
    reg_expect(port_address(6, PORT_CONFIG), 32'h2);
    reg_expect(lane_address(3, LANE_CONFIG), 32'h1);
    reg_expect(port_address(14, BUFFER_FILL), 32'h0, 32'hFFFF_FE00);

    // Every class of frame both ways
    for (int p = 0; p < 16; p++) begin
      foreach (lengths[i]) begin
        send_receive(make_frame(p, lengths[i], 12, i % 3));
        send_transmit(make_frame(p, lengths[i], 12, i % 3));
      end
      begin
        frame f = make_frame(p, 200, 12);
        frame t = make_frame(p, 300, 12);
        inject(f, 40, INJECT_VIOLATION);
        inject(f, 90, INJECT_CODE_ERROR);
        t.error[50] = 1;
        t.has_error = 1;
        send_receive(f);
        send_transmit(t);
      end
    end

    // Frames longer than the receive length count of 2,047 bytes
    send_receive(make_frame(15, 2100, 12));
    send_transmit(make_frame(15, 2100, 12));
    send_receive(make_frame(4, 2047, 12));
    progress("counters", 20000);
    drain(4000);

    // Forced speeds read back on every port
    for (int p = 0; p < 16; p++) reg_expect(port_address(p, PORT_CONFIG), 32'h2);

    // Keep restarting with a link timer above 32,768 cycles on port 11
    long_link_timer(11, 32800);

    $display("counters: reading all 512 counters at cycle %0d", cycle);
    check_all_counters();

    // Clears without events
    foreach (cleared[i]) begin
      int index = cleared[i];
      reg_write_word(counter_address(7, index), 32'h0);
      counters.clear(7, index);
      check_counter(7, index);
    end

    // Reads and clears while events arrive
    $display("counters: reads and clears meeting events at cycle %0d", cycle);
    sources[9].log_octets = 1;
    receive_checks[9].log_octets = 1;
    octets_before = counters.low[9][TX_OCTETS];
    fill_traffic(9, 3000, 64, 300);
    wait_cycles(600);
    reg_read_word(counter_address(9, TX_OCTETS), data);
    read_request = last_request_cycle;
    read_ack = last_ack_cycle;
    begin
      int low = int'(octets_before) + events_between(sources[9].octet_cycles, 0, read_request - 64);
      int high = int'(octets_before) + events_between(sources[9].octet_cycles, 0, read_ack + 64);
      if (data < low || data > high) fail($sformatf("tx_octets of port 9 reads %0d during traffic, expected %0d to %0d", data, low, high));
    end
    reg_write_word(counter_address(9, RX_OCTETS), 32'h0);
    clear_request[0] = last_request_cycle;
    clear_ack[0] = last_ack_cycle;
    wait_cycles(random_range(10, 200));
    reg_write_word(counter_address(9, TX_OCTETS), 32'h0);
    clear_request[1] = last_request_cycle;
    clear_ack[1] = last_ack_cycle;
    drain(10000);
    check_logged("rx_octets", 9, RX_OCTETS, receive_checks[9].octet_cycles, clear_request[0] - 64, clear_ack[0] + 64, cycle, cycle);
    check_logged("tx_octets", 9, TX_OCTETS, sources[9].octet_cycles, clear_request[1] - 64, clear_ack[1] + 64, cycle, cycle);
    counters.free(9, RX_OCTETS);
    counters.free(9, TX_OCTETS);
    check_counter(9, RX_FRAMES);
    check_counter(9, TX_FRAMES);
    finish_run();
  endtask

  // Once the lane is out of reset, port 0 of the lane sends idles and then a frame, which must be
  // delivered because its idles alone give the boundary, its sync and the slot map
  task automatic single_port_lock(int n);
    logic [31:0] status = 32'h100;
    int polls = 0;
    while (status[8] && polls < 60) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      polls++;
    end
    if (status[8]) fail($sformatf("lane %0d stays stopped after the relock", n));
    wait_cycles(40);
    settle(n, $realtime, 0);
    send_receive(make_frame(4 * n, 64, 12));
    far_lanes[n].ports[0].hold = 0;
    polls = 0;
    while ((far_lanes[n].ports[1].busy() || far_lanes[n].ports[2].busy() || far_lanes[n].ports[3].busy()) && polls < 4000) begin
      wait_cycles(10);
      polls += 10;
    end
    wait_cycles(40);
  endtask

  // Once the boundary is found, let port 0 send a single K28.1. The slot map needs two in a row in
  // one slot, so it must stay invalid until the marker returns.
  task automatic single_marker(int n);
    logic [31:0] status = 0;
    int polls = 0;
    while (!status[0] && polls < 40) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      polls++;
    end
    if (!status[0]) fail($sformatf("lane %0d finds no boundary without its slot marker", n));
    far_lanes[n].ports[0].pcs.marker_budget = 1;
    while (far_lanes[n].ports[0].pcs.marker_budget != 0) wait_cycles(1);
    wait_cycles(40);
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (status[1]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows a slot map after a single K28.1", n, status));
    far_lanes[n].ports[0].pcs.marker_budget = -1;
  endtask

  // Latency at every bit offset and slot rotation
  task automatic run_latency();
    real lane_max [4];
    lane_qusgmii = '{0, 1, 0, 1};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int n = 0; n < 4; n++) free_lane_counters(n);
    for (int k = 0; k < 10; k++) begin
      // Relock every lane at offset k, lane n at slot rotation (n + k) % 4
      for (int n = 0; n < 4; n++) begin
        disturb(n);
        lane_lock[n] = 1'b0;
        lane_running[n] = 0;
      end
      wait_cycles(20);
      for (int n = 0; n < 4; n++) begin
        far_lanes[n].shift = 10 * ((n + k) % 4) + k;
        lane_pause[n] = real'(random_range(0, 7999)) / 1000.0;
        lane_running[n] = 1;
      end
      // Lane 3 at offset 1 and slot 0 must find its boundary from port 12 alone, while ports 13
      // to 15 are inside long frames
      if (k == 1) begin
        far_lanes[3].ports[0].hold = 1;
        for (int q = 1; q < 4; q++) send_receive(make_frame(12 + q, 1500, 12));
      end
      wait_cycles(2);

      // Lane 0 at slot 0 loses its K28.1 marker for this relock
      if (k == 4) far_lanes[0].ports[0].pcs.marker_budget = 0;
      for (int n = 0; n < 4; n++) begin
        #(real'(random_range(0, 3000)) / 1000.0);
        lane_lock[n] = 1'b1;
      end
      if (k == 4) single_marker(0);
      if (k == 1) single_port_lock(3);
      for (int n = 0; n < 4; n++) wait_ready(n);
      for (int n = 0; n < 4; n++) settle(n, $realtime, 0);
      for (int p = 0; p < 16; p++) begin
        receive_checks[p].latency_min = 1.0e9;
        receive_checks[p].latency_max = -1.0;
        for (int i = 0; i < 2; i++) begin
          send_receive(make_frame(p, random_range(64, 128), 12));
          send_transmit(make_frame(p, random_range(64, 128), 12));
        end
      end
      drain(4000);
      for (int n = 0; n < 4; n++) begin
        real low = 1.0e9;
        real high = -1.0;
        for (int q = 0; q < 4; q++) begin
          if (receive_checks[4 * n + q].latency_min < low) low = receive_checks[4 * n + q].latency_min;
          if (receive_checks[4 * n + q].latency_max > high) high = receive_checks[4 * n + q].latency_max;
        end
        $display("latency: offset %0d slot %0d (lane %0d): receive %0.2f to %0.2f cycles, transmit %0d cycles",
                 k, (n + k) % 4, n, low, high, transmit_latency);
        if (high < 0.0) fail($sformatf("lane %0d delivered no frame at offset %0d", n, k));
        if (high > lane_max[n]) lane_max[n] = high;
        if (high > RECEIVE_LATENCY_LIMIT) fail($sformatf("receive latency %0.2f cycles at offset %0d slot %0d", high, k, (n + k) % 4));
      end
    end
    for (int p = 0; p < 16; p++) receive_checks[p].latency_max = lane_max[p / 4];

    // No code or disparity error after any of the relocks on a clean stream
    begin
      int all_ports [$];
      int indices [$] = '{RX_CODE_ERRORS, RX_DISPARITY_ERRORS};
      for (int p = 0; p < 16; p++) all_ports.push_back(p);
      check_counters(all_ports, indices);
    end
    finish_run();
  endtask

  // Watchdog
  initial begin
    real limit_ns = 2.0e6;
    if ($value$plusargs("watchdog_ns=%f", limit_ns)) ;
    #(limit_ns);
    $display("BENCH FAIL: watchdog after %0.0f ns in %s", limit_ns, test);
    $finish;
  end

  // Settings of the run
  bit set_up = 0;
  bit known;
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_seed(seed);
    build_tables();
    // Start tod a few thousand cycles before it wraps, so that every stamp bit is seen at 1 and at 0
    tod_base = 32'hFFFF_FFFF - 32'(random_range(1000, 8000));
    counters = new();
    for (int n = 0; n < 4; n++) begin
      far_lanes[n] = new(n);
      far_lanes[n].shift = random_range(0, 39);
      lane_high[n] = 4.0;
      lane_low[n] = 4.0;
      lane_running[n] = 0;
      lane_pause[n] = 0.0;
      lane_disturbed[n] = 0;
      lane_disturbed_until[n] = 0.0;
      count_false_commas[n] = 0;
      false_comma_count[n] = 0;
      lane_qusgmii[n] = 0;
    end
    for (int p = 0; p < 16; p++) begin
      sources[p] = new(p, counters);
      transmit_checks[p] = new(p);
      receive_checks[p] = new(p, counters);
      receive_checks[p].period = period;
      receive_checks[p].tod_base = tod_base;
      partners[p] = new(16'h0000, 0);
      partner_active[p] = 0;
      port_speed[p] = 2;
      port_an[p] = 0;
      forced_code[p] = -1;
      tx_ce_check[p] = 0;
      rx_ce_check[p] = 0;
      tx_ce_last[p] = -1;
      parse_step[p] = 0;
    end
    an_comma_check = 0;
    core_reset_low = 1;
    $display("test %s seed %0d core period %0.3f ns", test, seed, period);

    // Far ends at +100 ppm on lanes 0 and 1, -100 ppm on lanes 2 and 3
    lane_high[0] = 3.999;
    lane_high[1] = 3.999;
    lane_low[2] = 4.001;
    lane_low[3] = 4.001;

    known = test == "workload" || test == "stop_restart" || test == "resets" || test == "speeds_stamps" ||
            test == "autoneg" || test == "errors" || test == "counters" || test == "latency" || test == "pauses";
    if (!known) begin
      $display("BENCH FAIL: unknown test %s", test);
      $finish;
    end
    set_up = 1;
  end

  // One process a run keeps each one's code apart
  initial begin wait (set_up); if (test == "workload") run_workload(); end
  initial begin wait (set_up); if (test == "stop_restart") run_stop_restart(); end
  initial begin wait (set_up); if (test == "resets") run_resets(); end
  initial begin wait (set_up); if (test == "speeds_stamps") run_speeds_stamps(); end
  initial begin wait (set_up); if (test == "autoneg") run_autoneg(); end
  initial begin wait (set_up); if (test == "errors") run_errors(); end
  initial begin wait (set_up); if (test == "counters") run_counters(); end
  initial begin wait (set_up); if (test == "latency") run_latency(); end
  initial begin wait (set_up); if (test == "pauses") run_pauses(); end

  initial begin
    // Record the time origin when the receive checkers need it
    wait (cycle == 1);
    for (int p = 0; p < 16; p++) receive_checks[p].time_zero = time_zero;
  end

endmodule
