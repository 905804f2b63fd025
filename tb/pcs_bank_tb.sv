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

  // Completion not yet bracketed, far ends held until their link
  bit completion_open [16];
  bit link_hold [16];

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
  int comma_hits [4][40];
  int comma_spaced [4][40];
  bit comma_last [4][40];
  logic [39:0] last_lane_word [4];
  frame recent_frames [4][$];
  localparam int HISTORY_WORDS = 4096;
  logic [39:0] word_history [4][HISTORY_WORDS];
  bit rd_history [4][4][HISTORY_WORDS];
  bit even_history [4][4][HISTORY_WORDS];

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

  // Lane clock edges, and the edge that captured the latest frame start of each port
  longint lane_edges [4];
  longint lane_captured [4];
  longint start_edge [4][4];

  // Pin word and capture time of each frame start
  function automatic void lane_edge(int n);
    longint captured = far_lanes[n].word_index - 1;
    lane_last_edge[n] = $realtime;
    lane_edges[n]++;
    lane_captured[n] = captured;
    while (pending_words[n].size() > 0 && pending_words[n][0] <= captured) begin
      if (pending_words[n][0] == captured) begin
        pending_frames[n][0].west_time = scan_clocking ? -1.0 : $realtime;
        start_edge[n][pending_frames[n][0].port % 4] = lane_edges[n];
      end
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
      f.droppable = (lane_disturbed[n] || now < lane_disturbed_until[n]) && !receive_checks[f.port].resumed;
      f.replication = far_lanes[n].ports[f.port % 4].replication;

      // Allow a frame that starts before this end may have completed to be dropped, with no count
      if (completion_open[f.port]) begin
        f.droppable = 1;
        f.drop_silent = 1;
      end
      recent_frames[n].push_back(f);
      if (recent_frames[n].size() > 64) void'(recent_frames[n].pop_front());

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
        bit hit = is_comma(window) && ((bit_index - 40) % 10) != (far_lanes[n].shift % 10);
        if (hit) begin
          false_comma_count[n]++;
          comma_hits[n][bit_index - 40]++;
          if (!comma_last[n][bit_index - 40]) comma_spaced[n][bit_index - 40]++;
        end
        comma_last[n][bit_index - 40] = hit;
      end
    end
    last_lane_word[n] = word;
    word_history[n][int'((far_lanes[n].word_index - 1) % HISTORY_WORDS)] = word;

    // Running disparity and parity of each port after its group of this word
    for (int q = 0; q < 4; q++) begin
      rd_history[n][q][int'((far_lanes[n].word_index - 1) % HISTORY_WORDS)] = far_lanes[n].ports[q].pcs.rd;
      even_history[n][q][int'((far_lanes[n].word_index - 1) % HISTORY_WORDS)] = !far_lanes[n].ports[q].pcs.even;
    end
  endfunction

  // Flipped bits on the line, one in a code group of a frame. The bit is chosen so that the group
  // becomes a code or disparity error and leaves the running disparity as sent. The port's later
  // groups then decode without error.
  localparam int GROUP_COMMA = 3;

  class line_flip;
    int port;
    frame target;
    int position;
    int kind;
    bit done;
    bit shifted;
    int result;
    longint window;
    int slot;
  endclass

  line_flip flips [4][$];
  longint flip_bits [4][$];

  function automatic line_flip plan_flip(int n, int q, int distance, int kind);
    line_flip request = new();
    request.port = q;
    request.target = far_lanes[n].ports[q].current;
    request.position = far_lanes[n].ports[q].position + distance;
    request.kind = kind;
    request.done = 0;
    request.shifted = 0;
    flips[n].push_back(request);
    return request;
  endfunction

  // Room in the current frame of port q for a flip distance bytes ahead, with tail bytes after it
  function automatic bit flip_room(int n, int q, int distance, int tail);
    far_end_port port = far_lanes[n].ports[q];
    if (port.current == null || port.replication != 1 || port.copy != 0) return 0;
    return port.position + distance >= 9 && port.position + distance + tail < port.current.bytes.size();
  endfunction

  // Pick the bit of each group due in the next word, before the far end sends it
  function automatic void take_flips(int n);
    for (int i = flips[n].size() - 1; i >= 0; i--) begin
      line_flip request = flips[n][i];
      far_end_port port = far_lanes[n].ports[request.port];
      logic rd = port.pcs.rd;
      logic [9:0] group;
      int chosen = -1;
      longint base;
      if (port.current != request.target || port.copy != 0) continue;
      if (port.position > request.position) begin
        fail($sformatf("lane %0d port %0d passed byte %0d of frame %0d before its flip", n, request.port, request.position, request.target.id));
        flips[n].delete(i);
        continue;
      end
      if (port.position != request.position) continue;
      group = encode(request.target.bytes[request.position], 0, rd).code;

      // A comma flip takes a data group that one bit turns into a valid K28.5 at the disparity it
      // is sent at, this byte or the next
      if (request.kind == GROUP_COMMA) begin
        for (int b = 0; b < 10; b++) begin
          logic [9:0] flipped = group ^ (10'b1 << b);
          if (is_special(flipped, K28_5) && classify(flipped, rd) == GROUP_GOOD) chosen = b;
        end
        request.result = GROUP_COMMA;
        if (chosen < 0 && !request.shifted) begin
          request.position++;
          request.shifted = 1;
          continue;
        end
      end else begin
        for (int b = 0; b < 10; b++) begin
          logic [9:0] flipped = group ^ (10'b1 << b);
          int result = classify(flipped, rd);
          if (result == GROUP_GOOD || is_comma(flipped) || group_rd(flipped, rd) !== group_rd(group, rd)) continue;
          if (chosen < 0 || (result == request.kind && request.result != request.kind)) begin
            chosen = b;
            request.result = result;
          end
        end
      end
      flips[n].delete(i);
      if (chosen < 0) begin
        fail($sformatf("lane %0d port %0d: no single flipped bit of %s gives an error", n, request.port, symbol_name(group)));
        continue;
      end
      base = 40 * far_lanes[n].word_index + 10 * request.port + far_lanes[n].shift;
      flip_bits[n].push_back(base + chosen);
      request.window = base / 40;
      request.slot = int'(base % 40) / 10;
      request.done = 1;
      request.target.error[request.position] = 1;
      request.target.has_error = 1;
      if (request.result == GROUP_CODE_ERROR) request.target.code_errors++;
      else if (request.result == GROUP_DISPARITY_ERROR) request.target.disparity_errors++;
    end
  endfunction

  function automatic logic [39:0] flip_word(int n, logic [39:0] word);
    longint base = 40 * (far_lanes[n].word_index - 1);
    for (int i = flip_bits[n].size() - 1; i >= 0; i--) begin
      if (flip_bits[n][i] < base + 40) begin
        word[int'(flip_bits[n][i] - base)] = !word[int'(flip_bits[n][i] - base)];
        flip_bits[n].delete(i);
      end
    end
    return word;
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
      take_flips(n);
      word = flip_word(n, far_lanes[n].next_word());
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

    // Hold frames until the link is up, because Clause 37 sends data only in LINK_OK
    if (link_hold[p]) far_lanes[p / 4].ports[p % 4].hold = partners[p].state != AN_LINK_OK;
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

      sources[p].even_phase = transmit_checks[p].even_phase;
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

  function automatic int counter_entry(int port, int index);
    return 256 * (port / 8) + 32 * (port % 8) + index;
  endfunction

  // Read counters in an order that follows a sweep of one entry a cycle with 32 entries a port,
  // so that a read seldom waits for a whole sweep
  task automatic check_counters(int ports [$], int indices [$]);
    int entries [$];
    foreach (ports[k]) foreach (indices[i]) entries.push_back(counter_entry(ports[k], indices[i]));
    check_entries(entries);
  endtask

  task automatic check_entries(int entries [$]);
    int position = 0;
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
    wait_cycles(100);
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
      sources[p].replication = replication;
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
          if (!f.drop_silent) counters.receive_frame(f, 0);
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
        if (offset - allowance > real'(STAMP_OFFSET_LIMIT) + 1.0)
          fail($sformatf("port %0d frame %0d: rx_ts %08h, %0.2f cycles after the /S/ at the west pins, %0.2f of them allowed for pauses",
                         p, receive_checks[p].offset_frames[i], receive_checks[p].offset_stamps[i], offset, allowance));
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
  real lane_restart_time [4];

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

  // The open frame of every port of a stopped lane ends with rx_er in time. A clock stop may end
  // before that time, so a frame that starts after its restart is left to the frame checks.
  task automatic watch_detection(int n, real cause_time, bit clock_stop = 0);
    fork
      begin
        automatic int lane = n;
        automatic real due = cause_time + real'(STOP_FLAG_LIMIT + READ_PIPELINE + 8) * period;
        if (due > $realtime) #(due - $realtime);
        for (int q = 0; q < 4; q++) begin
          rx_checker check = receive_checks[4 * lane + q];
          bit restarted = clock_stop && !lane_stopped[lane] && check.start_cycle >= cycle_at(lane_restart_time[lane]);
          if (check.enabled && check.in_frame && !restarted)
            fail($sformatf("port %0d frame still open %0d cycles after lane %0d stopped", 4 * lane + q,
                           STOP_FLAG_LIMIT + READ_PIPELINE + 8, lane));
        end
        if (lane_stopped[lane]) for (int q = 0; q < 4; q++) receive_checks[4 * lane + q].quiet = 1;
      end
    join_none
  endtask

  function automatic void lane_restarted(int n, real restart_time);
    lane_stopped[n] = 0;
    lane_restart_time[n] = restart_time;
    for (int q = 0; q < 4; q++) receive_checks[4 * n + q].quiet = 0;
    settle(n, restart_time, RESUME_LIMIT);
  endfunction

  task automatic expect_stopped(int n, bit lock_low, bit lock_high = 0);
    logic [31:0] status;
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (!status[8]) fail($sformatf("lane %0d LANE_RX_STATUS %08h does not show the stop", n, status));
    if (lock_low && status[9]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows lane_lock high", n, status));
    if (lock_high && !status[9]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows lane_lock low", n, status));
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
  localparam int CLOCK_STOP = 4;
  localparam int STOP_KINDS = 5;

  // Clock stops with lane_lock high, in core cycles. The status read needs a stop of about 50.
  localparam int CLOCK_STOP_MIN = 16;
  localparam int CLOCK_STOP_MAX = 400;
  localparam int CLOCK_STOP_READ = 60;

  // Last lane clock edge of the current stop of each lane, as the bench sees it
  real flag_reference [4];

  // Core cycle whose rising edge starts at or before a time
  function automatic longint cycle_at(real t);
    return longint'($floor((t - time_zero) / period + 0.001));
  endfunction

  // Wait for the capture of a frame start of port 1, 2 or 3 while port 0 is well inside a frame,
  // then for a number of lane edges. The port is -1 when no start came.
  task automatic aim_clock_stop(int n, int distance, output int port);
    far_end_port port0 = far_lanes[n].ports[0];
    int waited = 0;
    port = -1;
    while (port < 0 && waited < 4000) begin
      @(posedge lane_clock[n]);
      waited++;
      for (int q = 1; q < 4; q++)
        if (start_edge[n][q] == lane_edges[n] && port0.current != null && port0.position > 40
            && port0.position + 100 < port0.current.bytes.size()) port = q;
    end
    if (port >= 0) repeat (distance) @(posedge lane_clock[n]);
  endtask

  // Hold a clock stop until the word that the next edge captures gives the aimed port its first whole
  // group at the running disparity that its last group before the stop left. The line code then
  // shows nothing of the groups lost in the stop.
  task automatic match_disparity(int n, int q);
    int first_offset = (10 * q + far_lanes[n].shift) / 40;
    int last_offset = (10 * q + far_lanes[n].shift + 9) / 40;
    logic rd_stop = rd_history[n][q][int'((lane_captured[n] - last_offset) % HISTORY_WORDS)];
    for (int tries = 0; tries < 64; tries++) begin
      longint mark = far_lanes[n].word_index;
      while (far_lanes[n].word_index == mark) #(0.5);
      if (rd_history[n][q][int'((far_lanes[n].word_index - 2 - first_offset) % HISTORY_WORDS)] == rd_stop) break;
    end
  endtask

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
        wait_cycles(random_range(100, 700));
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
        wait_cycles(random_range(100, 700));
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
      CLOCK_STOP: begin
        int length = random_range(CLOCK_STOP_MIN, CLOCK_STOP_MAX);
        int distance = random_range(1, 6);
        int port;
        real due;
        aim_clock_stop(n, distance, port);
        lane_running[n] = 0;
        flag_reference[n] = lane_last_edge[n];
        cause_time = lane_last_edge[n];
        if (port < 0) $display("stop_restart: lane %0d clock stopped for %0d cycles at cycle %0d, no frame start to aim at", n, length, cycle);
        else $display("stop_restart: lane %0d clock stopped for %0d cycles at cycle %0d, %0d lane edges after the /S/ of port %0d",
                      n, length, cycle, distance, 4 * n + port);

        // Frames that end with rx_er may now hold bytes from both sides of the stop. The lane may keep
        // sync, so the first groups after it can count one code or disparity error on each port and
        // show data outside a frame as a false carrier.
        for (int q = 0; q < 4; q++) begin
          receive_checks[4 * n + q].splice_allowed = 1;
          receive_checks[4 * n + q].carriers_free = 1;
          counters.add_maybe(4 * n + q, RX_CODE_ERRORS);
          counters.add_maybe(4 * n + q, RX_DISPARITY_ERRORS);
        end
        watch_detection(n, cause_time, 1);
        if (length >= CLOCK_STOP_READ) begin
          wait_cycles(20);
          expect_stopped(n, 0, 1);
        end

        // Restart at a random phase with the same line shift. The far end has gone on sending.
        due = cause_time + real'(length + 1) * period;
        if (due > $realtime) #(due - $realtime);
        if (port >= 0) match_disparity(n, port);
        lane_pause[n] = real'(random_range(0, 7999)) / 1000.0;
        take_comma_snapshot(n);
        lane_running[n] = 1;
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
      wait_cycles(500);
      waited += 500;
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
    for (int p = 0; p < 16; p++) fill_traffic(p, 3000, 64, 1522);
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
      CLOCK_STOP: return "clock stop with lane_lock high";
      default: return "one-cycle lock pulse";
    endcase
  endfunction

  // Stop and restart record, one entry an event
  localparam int STOP_EVENTS = 4 * STOP_KINDS;
  int event_count = 0;
  int event_lane [STOP_EVENTS];
  int event_kind [STOP_EVENTS];
  longint event_cycle [STOP_EVENTS];
  longint event_restart [STOP_EVENTS];
  int event_phase [STOP_EVENTS];
  int event_flag [STOP_EVENTS];
  int event_resume [STOP_EVENTS][4];
  longint event_other_bytes [STOP_EVENTS];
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
      CLOCK_STOP: return "clock_stop";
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

  // Frames of 200 to 600 bytes with gaps of 12 to 20 bytes around a clock stop. A frame spliced
  // across the stop then reaches its /T/ before an underrun or a disparity error can cut it, which
  // a 1,522-byte frame seldom does.
  function automatic void splice_frames(int p, int bytes);
    int used = 0;
    while (used < bytes) begin
      int length = random_range(192, 592);
      int gap = random_range(12, 20);
      send_receive(make_frame(p, length, gap));
      used += length + 8 + gap;
    end
  endfunction

  // Follow the frames in flight with short ones, so that every port starts a frame soon after the
  // slot map returns and the first good byte measures the resumption rather than the traffic
  function automatic void shorten_frames(int n, bit clock_next);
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
      if (clock_next) splice_frames(p, 2500);
      foreach (rest[i]) far_lanes[n].ports[q].queue.push_back(rest[i]);
    end
  endfunction

  // Five stops and restarts on one lane, each mid-frame, each followed by the resumption check
  task automatic lane_events(int n, int kinds [STOP_EVENTS], int delay);
    real restart_time;
    real restart_edge;
    int number = -1;
    wait_cycles(delay);
    for (int k = STOP_KINDS * n; k < STOP_KINDS * n + STOP_KINDS; k++) begin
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
        receive_checks[4 * n + q].cut_start_last = -1;
      end
      $display("stop_restart: %s on lane %0d at cycle %0d", event_name(kinds[k]), n, cycle);
      lane_event(kinds[k], n, restart_time);

      // Resumption counts from the first lane clock edge after the restart
      while (lane_last_edge[n] <= restart_time) #(0.5);
      restart_edge = lane_last_edge[n];
      event_restart[number] = cycle_at(restart_edge);
      event_phase[number] = int'((restart_edge - time_zero - real'(cycle_at(restart_edge)) * period) * 1000.0);
      for (int q = 0; q < 4; q++) receive_checks[4 * n + q].resume_from = event_restart[number];

      // The flag of a clock stop may cut frames after the restart. Only frames open before it time the flag.
      if (kinds[k] == CLOCK_STOP) for (int q = 0; q < 4; q++) receive_checks[4 * n + q].cut_start_last = event_restart[number];
      shorten_frames(n, k + 1 < STOP_KINDS * n + STOP_KINDS && kinds[k + 1] == CLOCK_STOP);

      // A port can't be back in sync before its far end has sent three commas since the restart. A
      // clock stop with lane_lock high may leave the lane in sync.
      wait_cycles(150);
      record_flag(number);
      for (int q = 0; q < 4 && kinds[k] != CLOCK_STOP; q++) begin
        reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
        if (status[0] && far_lanes[n].ports[q].commas_sent - comma_snapshot[n][q] < 3)
          fail($sformatf("port %0d in sync %0d cycles after the restart, after %0d commas", 4 * n + q,
                         cycle - event_restart[number], far_lanes[n].ports[q].commas_sent - comma_snapshot[n][q]));
      end

      #(restart_time + real'(RESUME_LIMIT + 50) * period - $realtime);
      expect_resumed(n);
      for (int q = 0; q < 4; q++) begin
        receive_checks[4 * n + q].splice_allowed = 0;
        receive_checks[4 * n + q].carriers_free = 0;
      end
      wait_cycles(random_range(100, 400));
    end
    lane_last_event[n] = number;
  endtask

  // Twenty stops and restarts of five kinds at random phase, staggered over the lanes
  task automatic run_stop_restart();
    int kinds [STOP_EVENTS];
    longint first_event;
    lane_qusgmii = '{1, 0, 0, 1};

    // Every lane sees each kind once, in a random order
    for (int k = 0; k < STOP_EVENTS; k++) kinds[k] = k % STOP_KINDS;
    for (int n = 0; n < 4; n++) begin
      for (int k = STOP_KINDS - 1; k > 0; k--) begin
        int j = random_range(0, k);
        int swap = kinds[STOP_KINDS * n + k];
        kinds[STOP_KINDS * n + k] = kinds[STOP_KINDS * n + j];
        kinds[STOP_KINDS * n + j] = swap;
      end
    end
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);

    // Mostly maximum-length frames with minimum gaps, after shorter ones where a lane starts with a clock stop
    for (int p = 0; p < 16; p++) begin
      int used = 0;
      if (kinds[STOP_KINDS * (p / 4)] == CLOCK_STOP) splice_frames(p, 2000 + 950 * (p / 4));
      while (used < 26000) begin
        int length = random_range(0, 4) == 0 ? random_length() : 1522;
        send_receive(make_frame(p, length, 12));
        send_transmit(make_frame(p, length, 12));
        used += length + 20;
      end
    end
    wait_cycles(500);
    first_event = cycle;
    fork
      lane_events(0, kinds, 0);
      lane_events(1, kinds, 950);
      lane_events(2, kinds, 1900);
      lane_events(3, kinds, 2850);
    join
    $display("stop_restart: %0d events in %0d cycles", STOP_EVENTS, cycle - first_event);
    if (cycle - first_event >= 50000) fail($sformatf("the %0d events took 50,000 cycles or more", STOP_EVENTS));

    flush_queues();
    drain(8000);
    for (int n = 0; n < 4; n++) if (lane_last_event[n] >= 0) record_resumption(lane_last_event[n]);
    print_events();
    for (int n = 0; n < 4; n++) begin
      int cut = 0;
      for (int q = 0; q < 4; q++) begin
        $display("port %0d: %0d frames whole, %0d cut, %0d lost", 4 * n + q, receive_checks[4 * n + q].delivered,
                 receive_checks[4 * n + q].cut, receive_checks[4 * n + q].lost);
        if (receive_checks[4 * n + q].spliced > 0)
          $display("port %0d: %0d of the cut frames joined bytes from both sides of a clock stop", 4 * n + q,
                   receive_checks[4 * n + q].spliced);
        cut += receive_checks[4 * n + q].cut;
      end
      if (cut == 0) fail($sformatf("no frame of lane %0d was cut by its five stops", n));
    end
    check_entries('{counter_entry(0, TX_FRAMES), counter_entry(3, TX_FRAMES), counter_entry(6, TX_FRAMES), counter_entry(9, TX_FRAMES),
                    counter_entry(12, TX_FRAMES), counter_entry(15, TX_FRAMES), counter_entry(3, TX_OCTETS),
                    counter_entry(12, RX_CODE_ERRORS), counter_entry(6, RX_DISPARITY_ERRORS)});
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
    wait_cycles(1000);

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
    wait_cycles(1000);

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

    // Leave out the sync bit, which the port regains within the read when its idle gap falls
    // at the restart and the slot map was kept
    reg_expect(port_address(8, PORT_STATUS), 32'h10, 32'h1E);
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

    wait_cycles(500);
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
    disturb(0);
    free_lane_counters(0);
    lane_stopped[0] = 1;
    reg_write_word(lane_address(0, LANE_CONTROL), 32'h0);
    watch_detection(0, last_ack_time);
    wait_cycles(100);
    expect_stopped(0, 0);
    reg_write_word(lane_address(0, LANE_CONTROL), 32'h1);
    lane_restarted(0, last_ack_time);
    wait_cycles(300);
    reg_expect(counter_address(3, AN_RESTARTS), data);
    reg_write_word(port_address(3, PORT_CONFIG), 32'h2);
    reg_write_word(lane_address(0, LINK_TIMER), 32'd200000);
    wait_cycles(20);
    transmit_checks[3].arm();
    tx_ce_check[3] = 1;
    tx_ce_last[3] = -1;

    check_counters('{0, 5, 10, 15}, '{TX_FRAMES, TX_OCTETS, RX_FRAMES, RX_CODE_ERRORS});
    run_test_mode();
    finish_run();
  endtask

  // Outputs of the bank, for the check that they move only after a rising edge of scan_clk
  function automatic logic [916:0] output_pins();
    return {tx_word[0], tx_word[1], tx_word[2], tx_word[3], gmii_rxd, gmii_rx_dv, gmii_rx_er, gmii_rx_ts,
            gmii_tx_ce, gmii_rx_ce, reg_ack, reg_rdata, scan_out};
  endfunction

  initial begin
    logic [916:0] early;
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

    // Put every port of lane 0 inside a frame for the change
    for (int q = 0; q < 4; q++) begin
      send_receive(make_frame(q, 400, 12));
      far_lanes[0].ports[q].hold = 0;
    end
    begin
      int waited = 0;
      while (waited < 100) begin
        bit all_in_frames = 1;
        for (int q = 0; q < 4; q++)
          if (far_lanes[0].ports[q].current == null || far_lanes[0].ports[q].position < 20) all_in_frames = 0;
        if (all_in_frames) break;
        wait_cycles(1);
        waited++;
      end
    end

    // Stop the functional clocks low, then raise test_mode and start scan_clk
    $display("resets: test mode from cycle %0d", cycle);
    scan_request = 1;
    functional_clocks = 0;
    #(30.0);
    for (int p = 0; p < 16; p++) foreach (receive_checks[p].expected[i]) receive_checks[p].expected[i].west_time = -1.0;
    take_comma_snapshot(0);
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

    // The reset restarted every slot, so a port inside its frame can't be in sync yet
    wait_cycles(30);
    for (int q = 0; q < 4; q++) begin
      reg_read_word(port_address(q, PORT_STATUS), status);
      if (status[0] && far_lanes[0].ports[q].commas_sent - comma_snapshot[0][q] < 3)
        fail($sformatf("port %0d in sync in test mode after %0d commas", q, far_lanes[0].ports[q].commas_sent - comma_snapshot[0][q]));
    end
    wait_cycles(120);
    for (int q = 0; q < 4; q++) receive_checks[q].lenient = 0;
    reg_read_word(lane_address(0, LANE_RX_STATUS), status);
    if (status[8] || !status[0] || !status[1])
      fail($sformatf("lane 0 LANE_RX_STATUS %08h in test mode, its clock must run although software stopped it", status));
    reg_expect(lane_address(0, LANE_CONTROL), 32'h0);
    settle(0, $realtime, 0);

    // Traffic both ways on every port under scan_clk
    for (int p = 0; p < 16; p++) fill_traffic(p, 400, 64, 200);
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

    // Short gaps at 100 Mb/s on port 6 and at 10 Mb/s spread over ports 2, 7, 8 and 13
    fork
      for (int gap = 0; gap <= 4; gap++) gap_pair(6, gap, 0, 8);
      for (int gap = 0; gap <= 1; gap++) gap_pair(2, gap, 0, 1);
      gap_pair(7, 2, 0, 1);
      gap_pair(8, 3, 0, 1);
      gap_pair(13, 4, 0, 1);
    join_none
    progress("speeds_stamps", 30000);
    drain(4000);

    // Repeated and replicated bytes on two neighbouring ports while another port of the lane is out
    // of sync. Lanes 1 and 2 send repeated bytes at 1000 Mb/s, lane 0 at 100 and 10 Mb/s, and lane 3
    // random bytes replicated at 10 and 100 Mb/s.
    $display("speeds_stamps: boundary hold with a slot out of sync from cycle %0d", cycle);
    fork
      boundary_hold(0, 3, 1, '{-1, 'h60, -1}, '{'h08});
      boundary_hold(1, 2, 0, '{'h68, 'h00, 'h55, 'hFF, -1, 'h60}, '{'h68, 'h00, 'h55, 'hFF, -1, 'h08});
      boundary_hold(2, 3, 1, '{'h67, 'h77, -1, 'h61, -1}, '{'h67, 'h77, -1, 'h17, -1});
      boundary_hold(3, 3, 1, '{-1}, '{-1, 'h68, 'hFF});
    join
    drain(4000);
    for (int p = 0; p < 16; p++) begin
      $display("port %0d at %0d Mb/s: %0d frames received, %0d transmitted, %0d started on an odd code group",
               p, port_speed[p] == 2 ? 1000 : (port_speed[p] == 1 ? 100 : 10), receive_checks[p].delivered,
               transmit_checks[p].frames, transmit_checks[p].odd_starts);
      if (lane_qusgmii[p / 4]) odd += transmit_checks[p].odd_starts;
      if (receive_checks[p].delivered == 0) fail($sformatf("port %0d received no frame", p));
    end
    if (odd == 0) fail("no QUSGMII frame started on an odd code group");
    check_entries('{counter_entry(2, RX_FRAMES), counter_entry(2, TX_OCTETS), counter_entry(5, RX_OCTETS), counter_entry(14, TX_FRAMES)});
    finish_run();
  endtask

  // Frame of one repeated byte after the SFD, or of random bytes where the value is negative
  function automatic frame make_fill_frame(int p, int payload, int value, int gap = 12);
    frame f = make_frame(p, payload, gap);
    if (value >= 0) for (int i = 8; i < f.bytes.size(); i++) f.bytes[i] = 8'(value);
    return f;
  endfunction

  // Hold the lane's ports until every one is idle, with their queues emptied
  task automatic quiet_lane(int n);
    int waited = 0;
    for (int q = 0; q < 4; q++) begin
      far_lanes[n].ports[q].hold = 1;
      far_lanes[n].ports[q].queue.delete();
    end
    while (waited < 20000) begin
      bit busy = 0;
      for (int q = 0; q < 4; q++) if (far_lanes[n].ports[q].current != null || far_lanes[n].ports[q].gap_left > 0) busy = 1;
      if (!busy) break;
      wait_cycles(2);
      waited += 2;
    end
  endtask

  // Port late is inside a long frame when the lane restarts, so its slot syncs only at its first
  // idle. Until then the neighbouring ports first and first + 1 send frames of the byte values given
  // (random where negative) and the fourth port a long frame, so that no comma comes at the
  // boundary. The boundary must stay, and every frame of the ports in sync must arrive whole.
  task automatic boundary_hold(int n, int late, int first, int first_values [$], int second_values [$]);
    int second = (first + 1) % 4;
    int other = 6 - late - first - second;
    int lengths [3] = '{16, 40, 150};
    int long_lengths [3] = '{16, 300, 3000};
    logic [31:0] at_start;
    logic [31:0] status = 0;
    real restart_time;
    int polls = 0;
    bit moved = 0;
    string outcome;
    frame last;
    int candidates [3] = '{other, first, second};
    int flipper = -1;
    int flips_made = 0;
    quiet_lane(n);
    send_receive(make_frame(4 * n + late, long_lengths[port_speed[4 * n + late]], 12));
    far_lanes[n].ports[late].hold = 0;
    while (far_lanes[n].ports[late].current == null) wait_cycles(1);
    $display("speeds_stamps: lane %0d restarts with port %0d inside a frame at cycle %0d", n, 4 * n + late, cycle);
    lane_event(LOCK_PULSE, n, restart_time);
    wait_cycles(120);

    // Boundary, slot map and sync of the three other ports
    while (!(status[0] && status[1] && !status[8]) && polls < 100) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      polls++;
    end
    for (int q = 0; q < 4; q++) begin
      if (q == late) continue;
      polls = 0;
      status = 0;
      while (!status[0] && polls < 40) begin
        reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
        polls++;
      end
      if (!status[0]) fail($sformatf("port %0d never syncs after the restart of lane %0d", 4 * n + q, n));
    end
    reg_read_word(port_address(4 * n + late, PORT_STATUS), status);
    if (status[0]) fail($sformatf("port %0d in sync inside its frame after the restart of lane %0d", 4 * n + late, n));
    reg_read_word(lane_address(n, LANE_RX_STATUS), at_start);
    if (!at_start[0] || !at_start[1] || at_start[5:2] != 4'(far_lanes[n].shift % 10) || at_start[7:6] != 2'(far_lanes[n].shift / 10))
      fail($sformatf("lane %0d LANE_RX_STATUS %08h after the restart, line shift %0d", n, at_start, far_lanes[n].shift));
    settle(n, $realtime, 0);

    // Traffic of the neighbours and the fourth port, started together
    foreach (first_values[i]) send_receive(make_fill_frame(4 * n + first, lengths[port_speed[4 * n + first]], first_values[i]));
    foreach (second_values[i]) send_receive(make_fill_frame(4 * n + second, lengths[port_speed[4 * n + second]], second_values[i]));
    send_receive(make_frame(4 * n + other, long_lengths[port_speed[4 * n + other]], 12));
    count_false_commas[n] = 1;
    false_comma_count[n] = 0;
    for (int i = 0; i < 40; i++) begin
      comma_hits[n][i] = 0;
      comma_spaced[n][i] = 0;
      comma_last[n][i] = 0;
    end
    far_lanes[n].ports[first].hold = 0;
    far_lanes[n].ports[second].hold = 0;
    far_lanes[n].ports[other].hold = 0;
    $display("speeds_stamps: lane %0d ports %0d and %0d at %0d and %0d Mb/s send their frames while port %0d is out of sync, cycle %0d",
             n, 4 * n + first, 4 * n + second, speed_mbps(4 * n + first), speed_mbps(4 * n + second), 4 * n + late, cycle);

    // Poll the boundary until the late port's frame ends. Meanwhile flip a bit every 6 cycles
    // in a port at 1000 Mb/s that is in sync: errors in a slot in sync must not count toward a
    // slip, or the neighbours' false commas would move the boundary. Six words apart, one
    // slot's errors neither take it out of sync nor clear the map.
    foreach (candidates[i]) if (flipper < 0 && port_speed[4 * n + candidates[i]] == 2) flipper = candidates[i];
    fork
      while (far_lanes[n].ports[late].current != null) begin
        wait_cycles(16);
        reg_read_word(lane_address(n, LANE_RX_STATUS), status);
        if (status[7:0] != at_start[7:0] && !moved) begin
          moved = 1;
          fail($sformatf("lane %0d LANE_RX_STATUS %08h, was %08h: the boundary moved at cycle %0d while port %0d was out of sync, ports %0d and %0d at bytes %0d and %0d of their frames, %0d false commas so far",
                         n, status, at_start, cycle, 4 * n + late, 4 * n + first, 4 * n + second, far_lanes[n].ports[first].position,
                         far_lanes[n].ports[second].position, false_comma_count[n]));
        end
      end
      while (flipper >= 0 && far_lanes[n].ports[late].current != null) begin
        wait_cycles(6);
        foreach (candidates[i]) begin
          if (port_speed[4 * n + candidates[i]] == 2 && flip_room(n, candidates[i], 8, 16)) begin
            void'(plan_flip(n, candidates[i], 8, flips_made % 2 ? GROUP_DISPARITY_ERROR : GROUP_CODE_ERROR));
            flips_made++;
            break;
          end
        end
      end
    join
    count_false_commas[n] = 0;
    if (flipper >= 0) begin
      $display("speeds_stamps: lane %0d flipped %0d bits in ports in sync at 1000 Mb/s while port %0d was out of sync", n,
               flips_made, 4 * n + late);
      if (flips_made == 0) fail($sformatf("lane %0d: no bit flipped in a port in sync during the boundary hold", n));
    end
    for (int i = 0; i < 40; i++)
      if (comma_hits[n][i] > 0)
        $display("speeds_stamps: lane %0d commas at bit %0d (offset %0d, ports %0d and %0d): %0d, %0d of them after a word without",
                 n, i, i % 10, 4 * n + port_at(i, far_lanes[n].shift), 4 * n + port_at((i + 6) % 40, far_lanes[n].shift),
                 comma_hits[n][i], comma_spaced[n][i]);

    // The late port syncs at its idle and delivers its next frame
    last = make_frame(4 * n + late, 64, 12);
    send_receive(last);
    polls = 0;
    while (far_lanes[n].ports[late].busy() && polls < 40000) begin
      wait_cycles(10);
      polls += 10;
    end
    outcome = moved ? "moved its boundary" : "held its boundary";
    $display("speeds_stamps: lane %0d %s while port %0d was out of sync, %0d commas off the boundary, cycle %0d", n, outcome,
             4 * n + late, false_comma_count[n], cycle);
  endtask

  function automatic int speed_mbps(int p);
    return port_speed[p] == 2 ? 1000 : (port_speed[p] == 1 ? 100 : 10);
  endfunction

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

  // Far ends that complete autonegotiation first. A far end with a short link timer reaches
  // LINK_OK on this end's idles while this end still waits out LINK_TIMER in its idle detect
  // state, and sends short frames from then on.
  localparam int EARLY_ROUNDS = 2;
  localparam int EARLY_WINDOW = 16;
  localparam int EARLY_POLL_AHEAD = 200;
  localparam int EARLY_LIMIT = 40000;

  int early_timer [4];
  logic [15:0] early_words [16];
  longint link_cycle [16];
  longint complete_low [16];
  longint complete_high [16];
  frame early_frames [16][$];
  int early_total = 0;
  int early_near = 0;
  int early_dropped = 0;
  int early_whole = 0;
  int early_copies = 0;
  int early_cut = 0;
  int later_total = 0;
  int later_whole = 0;

  function automatic real west_cycle(frame f);
    return (f.west_time - time_zero) / period;
  endfunction

  // Note the cycle in which each far end reaches its link
  task automatic watch_links();
    forever begin
      wait_cycles(1);
      for (int p = 0; p < 16; p++)
        if (partner_active[p] && link_cycle[p] < 0 && partners[p].state == AN_LINK_OK) link_cycle[p] = cycle;
    end
  endtask

  // Restart port p from this end or from its far end, then queue short frames that the far
  // end holds until its link is up
  task automatic early_restart(int p, int round_number, bit local_restart);
    far_end_port port = far_lanes[p / 4].ports[p % 4];
    int timer = random_range(300, 800);
    int budget = early_timer[p / 4] + (port.replication == 100 ? 6000 : 3000);
    int used = 0;
    int waited = 0;
    if (round_number == 0) partners[p] = new(early_words[p], timer);
    else partners[p].link_timer = timer;
    if (local_restart) reg_write_word(port_address(p, PORT_CONFIG), 32'hE);
    if (round_number == 0 || !local_restart) partners[p].restart();
    partner_active[p] = 1;
    if (round_number > 0) counters.add(p, AN_RESTARTS);

    // Wait for the far end to leave its link, which takes three of this end's words after a local restart
    while (partners[p].state == AN_LINK_OK && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (partners[p].state == AN_LINK_OK)
      fail($sformatf("the far end of port %0d keeps its link %0d cycles after the restart", p, waited));
    link_cycle[p] = -1;

    // Queue the frames behind the hold
    link_hold[p] = 1;
    port.hold = 1;
    while (used < budget) begin
      frame f = make_frame(p, random_range(8, 40), random_range(12, 16));
      send_receive(f);
      early_frames[p].push_back(f);
      used += (f.bytes.size() + f.gap) * port.replication;
    end
  endtask

  // Close the bracket of port p: frames whose /S/ reaches the west pins more than 16 cycles
  // after it must arrive whole, at the negotiated speed
  function automatic void release_port(int p);
    real bound = real'(complete_high[p] + EARLY_WINDOW);
    completion_open[p] = 0;
    receive_checks[p].replication = far_lanes[p / 4].ports[p % 4].replication;
    foreach (receive_checks[p].expected[i]) begin
      frame f = receive_checks[p].expected[i];
      if (f.west_time < 0.0 || west_cycle(f) > bound) begin
        f.droppable = 0;
        f.drop_silent = 0;
      end
    end
  endfunction

  // Bracket each port's completion between the request of the last PORT_STATUS read of 0 and
  // the acknowledge of the first read of 1. Each port is read once soon after its far end's
  // link and then in turn with the others due, from shortly before its LINK_TIMER runs out.
  task automatic bracket_completions(int round_number);
    longint next_poll [16];
    bit done [16];
    bit released [16];
    int open_ports = 16;
    longint start = cycle;
    logic [31:0] status;
    for (int p = 0; p < 16; p++) begin
      next_poll[p] = -1;
      done[p] = 0;
      released[p] = 0;
      complete_low[p] = -1;
      complete_high[p] = -1;
    end
    while (open_ports > 0 && cycle - start < EARLY_LIMIT) begin
      int pick = -1;

      // Release ports whose bracket closed more than 16 cycles ago
      for (int p = 0; p < 16; p++) begin
        if (done[p] && !released[p] && cycle > complete_high[p] + EARLY_WINDOW) begin
          release_port(p);
          released[p] = 1;
          open_ports--;
        end
      end

      // Pick the port due first
      for (int p = 0; p < 16; p++) begin
        if (done[p]) continue;
        if (next_poll[p] < 0 && link_cycle[p] >= 0) next_poll[p] = link_cycle[p];
        if (next_poll[p] >= 0 && next_poll[p] <= cycle && (pick < 0 || next_poll[p] < next_poll[pick])) pick = p;
      end
      if (pick < 0) begin
        wait_cycles(1);
        continue;
      end

      reg_read_word(port_address(pick, PORT_STATUS), status);
      if (!status[1]) begin
        complete_low[pick] = last_request_cycle;
        next_poll[pick] = link_cycle[pick] + early_timer[pick / 4] - EARLY_POLL_AHEAD;
        if (next_poll[pick] <= cycle) next_poll[pick] = cycle + 1;
        continue;
      end
      complete_high[pick] = last_ack_cycle;
      done[pick] = 1;
      if (!status[2] || status[4:3] != early_words[pick][11:10])
        fail($sformatf("port %0d PORT_STATUS %08h: complete with speed code %0d and partner link %0b, the far end offers %04h",
                       pick, status, status[4:3], status[2], early_words[pick]));
      if (complete_low[pick] < 0)
        $display("autoneg_early: round %0d port %0d reads complete at its first poll, so no frame of it must be dropped",
                 round_number, pick);
      $display("autoneg_early: round %0d port %0d at %0d Mb/s complete between cycles %0d and %0d, %0d cycles after its far end's link",
               round_number, pick, speed_mbps(pick), complete_low[pick], complete_high[pick], complete_high[pick] - link_cycle[pick]);
    end
    for (int p = 0; p < 16; p++)
      if (!released[p]) fail($sformatf("port %0d autonegotiation not seen complete in round %0d (far end in state %0d)",
                                       p, round_number, partners[p].state));
  endtask

  // Sort the round's frames by where their /S/ reached the west pins against the bracket
  function automatic void tally_round(int round_number);
    for (int p = 0; p < 16; p++) begin
      int earlier = 0;
      int near_window = 0;
      int later = 0;
      int dropped = 0;
      for (int i = 0; i < early_frames[p].size(); i++) begin
        frame f = early_frames[p][i];
        real west;
        if (f.west_time < 0.0) begin
          fail($sformatf("port %0d frame %0d never reached the west pins", p, f.id));
          continue;
        end
        west = west_cycle(f);

        // Frames after completion
        if (west > real'(complete_high[p] + EARLY_WINDOW)) begin
          later++;
          later_total++;
          if (f.delivered && !f.cut_short && !f.copies) later_whole++;
          else fail($sformatf("port %0d frame %0d (%0d bytes), its /S/ at the west pins %0.1f cycles after completion was seen, did not arrive whole",
                              p, f.id, f.bytes.size(), west - real'(complete_high[p])));
          continue;
        end

        // Frames before completion or near it
        early_total++;
        if (complete_low[p] >= 0 && west < real'(complete_low[p] - EARLY_WINDOW)) earlier++;
        else begin
          near_window++;
          early_near++;
        end
        if (f.cut_short) early_cut++;
        else if (f.copies) early_copies++;
        else if (f.delivered) begin
          early_whole++;
          if (complete_low[p] >= 0 && west < real'(complete_low[p] - EARLY_WINDOW))
            fail($sformatf("port %0d frame %0d (%0d bytes at %0d Mb/s) arrives whole, its /S/ at the west pins %0.1f cycles before this end was last seen incomplete",
                           p, f.id, f.bytes.size(), speed_mbps(p), real'(complete_low[p]) - west));
        end else begin
          early_dropped++;
          dropped++;
        end
      end
      $display("autoneg_early: round %0d port %0d at %0d Mb/s, %s: %0d frames before completion, %0d near it, %0d of these dropped; %0d after",
               round_number, p, speed_mbps(p), lane_qusgmii[p / 4] ? "QUSGMII" : "QSGMII", earlier, near_window, dropped, later);
      early_frames[p].delete();
    end
  endfunction

  // One negotiation on every port, started in a random order with the restarts a little apart
  task automatic early_round(int round_number);
    int patterns [6] = '{3, 5, 6, 9, 10, 12};
    int order [16];
    int all_ports [$];
    int indices [$] = '{RX_FRAMES, RX_OCTETS, RX_FRAGMENTS, RX_FALSE_CARRIERS, RX_ERROR_FRAMES, RX_CUT_FRAMES};

    // Draw timers, and in the first round the speeds, two ports of each lane at 10 Mb/s and two
    // at 100 Mb/s. Speeds stay for the run, because the receive latency is judged at the last one.
    for (int n = 0; n < 4; n++) begin
      early_timer[n] = random_range(1500, 3000);
      reg_write_word(lane_address(n, LINK_TIMER), 32'(early_timer[n]));
      if (round_number == 0) begin
        int fast = patterns[random_range(0, 5)];
        for (int q = 0; q < 4; q++) begin
          port_speed[4 * n + q] = fast[q] ? 1 : 0;
          early_words[4 * n + q] = 16'h9001 | (fast[q] ? 16'h0400 : 16'h0000);
        end
      end
      $display("autoneg_early: round %0d lane %0d %s, LINK_TIMER %0d, far ends at %0d, %0d, %0d and %0d Mb/s", round_number, n,
               lane_qusgmii[n] ? "QUSGMII" : "QSGMII", early_timer[n], speed_mbps(4 * n), speed_mbps(4 * n + 1),
               speed_mbps(4 * n + 2), speed_mbps(4 * n + 3));
    end
    apply_speeds();
    for (int p = 0; p < 16; p++) begin
      receive_checks[p].replication = 1;
      receive_checks[p].previous_frame = null;
      completion_open[p] = 1;
      order[p] = p;
      all_ports.push_back(p);
    end

    // Shuffle the order of the restarts
    for (int k = 15; k > 0; k--) begin
      int j = random_range(0, k);
      int kept = order[k];
      order[k] = order[j];
      order[j] = kept;
    end

    // Restart, from this end in the first round and from either end after it
    foreach (order[k]) begin
      bit local_restart = round_number == 0 || random_range(0, 1) == 1;
      early_restart(order[k], round_number, local_restart);
      wait_cycles(random_range(40, 160));
    end
    $display("autoneg_early: round %0d, every port restarted by cycle %0d", round_number, cycle);

    bracket_completions(round_number);
    progress("autoneg_early", 30000);
    drain(4000);
    wait_cycles(300);
    tally_round(round_number);
    check_counters(all_ports, indices);
    if (round_number == 0) take_counter(AN_RESTARTS);
  endtask

  // Frames from far ends that complete autonegotiation before this end
  task automatic run_autoneg_early();
    lane_qusgmii[0] = random_range(0, 1) == 1;
    lane_qusgmii[1] = !lane_qusgmii[0];
    lane_qusgmii[2] = random_range(0, 1) == 1;
    lane_qusgmii[3] = random_range(0, 1) == 1;
    for (int p = 0; p < 16; p++) port_an[p] = 1;
    power_up();
    wait_sweep();
    configure();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int n = 0; n < 4; n++) wait_ready(n);
    for (int p = 0; p < 16; p++) receive_checks[p].enable();
    an_comma_check = 1;
    fork
      watch_links();
    join_none

    for (int r = 0; r < EARLY_ROUNDS; r++) begin
      $display("autoneg_early: round %0d starts at cycle %0d", r, cycle);
      early_round(r);
    end
    $display("autoneg_early: %0d frames started before this end completed (%0d near it, within %0d cycles of the bracket): %0d dropped, %0d whole, %0d with copies as bytes, %0d cut; %0d frames after completion, %0d whole",
             early_total, early_near, EARLY_WINDOW, early_dropped, early_whole, early_copies, early_cut, later_total, later_whole);
    if (early_total < 40) fail($sformatf("only %0d frames started before this end completed", early_total));
    $display("autoneg_early: reading all 512 counters at cycle %0d", cycle);
    check_all_counters();
    finish_run();
  endtask

  // Two frames from the switch, the second gap bytes after the first. At 1000 Mb/s the first starts
  // on an even position of the line, and its length puts its /T/ on an even or an odd one. A gap of
  // no bytes joins the two into one run of tx_en.
  task automatic gap_pair(int p, int gap, int odd_end, int payload);
    frame first = make_frame(p, payload, gap);
    frame second = make_frame(p, payload, 1);
    int dropped = sources[p].frames_dropped;
    int waited = 0;
    longint start;
    string alignment;
    string outcome;
    while ((sources[p].busy() || transmit_checks[p].mode != 3) && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    if (port_speed[p] == 2 && first.bytes.size() % 2 != odd_end) begin
      first.bytes.push_back(8'(random32()));
      first.error.push_back(0);
    end
    start = cycle + 4;
    if (port_speed[p] == 2 && int'(start % 2) != transmit_checks[p].even_phase) start++;
    sources[p].first_start = start;
    send_transmit(first);
    send_transmit(second);
    waited = 0;
    while (sources[p].busy() && waited < 40000) begin
      wait_cycles(1);
      waited++;
    end
    sources[p].first_start = -1;
    alignment = odd_end ? "odd" : "even";
    outcome = gap == 0 ? "joined" : (sources[p].frames_dropped > dropped ? "dropped" : "sent");
    $display("%s: port %0d frame %0d, %0d bytes, then frame %0d after a gap of %0d bytes, /T/ in an %s position, %s by the model, cycle %0d",
             test, p, first.id, first.bytes.size(), second.id, gap, alignment, outcome, cycle);
  endtask

  // Code and disparity errors, sync loss, fragments, false carrier and a false comma
  task automatic run_errors();
    logic [31:0] status_before;
    logic [31:0] status_after;
    real restart_time;
    int error_ports [5] = '{2, 5, 9, 12, 15};
    int carriers_before;
    lane_qusgmii = '{0, 0, 0, 0};
    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);

    // Errors inside frames, one bad group among five at most. Ports 12 and 15 share lane 3,
    // where errors in two slots within four words clear the slot map, so port 15 sends its
    // frames once port 12's are through.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        progress("errors", 20000);
        drain(4000);
      end
      foreach (error_ports[i]) begin
        int p = error_ports[i];
        if ((p == 15) != (round == 1)) continue;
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
    end
    progress("errors", 20000);
    drain(4000);

    // Bursts denser than one bad group in five on every port. Two in a row, three two apart and
    // three in a row keep sync. Four three apart and four in a row lose it, which ends the frame
    // with rx_er. Errors in two slots of a lane within four words clear the slot map, so the ports
    // of a lane send their frames in step, each padded to the longest of the lane, and each port
    // has its bursts 24 bytes after those of the port before.
    $display("errors: bursts of bad code groups on every port at cycle %0d", cycle);
    begin
      int bursts [5][4] = '{'{0, 1, -1, -1}, '{0, 2, 4, -1}, '{0, 1, 2, -1}, '{0, 3, 6, 9}, '{0, 1, 2, 3}};
      frame burst_frames [16][5];
      frame last_frames [16];
      for (int p = 0; p < 16; p++) begin
        for (int b = 0; b < 5; b++) burst_frames[p][b] = make_frame(p, random_range(70, 120), b >= 3 ? 40 : 12);
        last_frames[p] = make_frame(p, 64, 12);
      end
      for (int n = 0; n < 4; n++) begin
        for (int b = 0; b < 5; b++) begin
          int longest = 112;
          for (int q = 0; q < 4; q++) if (burst_frames[4 * n + q][b].bytes.size() > longest) longest = burst_frames[4 * n + q][b].bytes.size();
          for (int q = 0; q < 4; q++) begin
            frame f = burst_frames[4 * n + q][b];
            for (int i = 8; f.bytes.size() < longest; i++) begin
              f.bytes.push_back(f.bytes[i]);
              f.error.push_back(0);
            end
            for (int k = 0; k < 4; k++) if (bursts[b][k] >= 0) inject(f, 20 + 24 * q + bursts[b][k], INJECT_CODE_ERROR);
            f.sync_loss = b >= 3;
          end
        end
      end
      for (int p = 0; p < 16; p++) begin
        for (int b = 0; b < 5; b++) send_receive(burst_frames[p][b]);
        send_receive(last_frames[p]);
      end
    end
    drain(4000);
    for (int p = 0; p < 16; p++)
      if (receive_checks[p].sync_cut != 2)
        fail($sformatf("port %0d: %0d frames ended by a loss of sync, 2 expected", p, receive_checks[p].sync_cut));

    // Symbol errors on all eight ports of the first counter bank
    $display("errors: symbol error burst on ports 0 to 7 at cycle %0d", cycle);
    // Frames of 60 bytes in a period of 84 cycles, the slots started 21 cycles apart, so that one
    // port of each lane is always between frames and commas keep flowing at the boundary. Each port
    // errs only in bytes 10 to 20 of its frames, which no other slot of the lane shares, to keep
    // the slot map.
    for (int p = 0; p < 8; p++) far_lanes[p / 4].ports[p % 4].hold = 1;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 12; k++) begin
        frame f = make_frame(p, 52, 24);
        for (int position = 10 + k % 5; position <= 20; position += 5)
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
    // drops a frame that starts before the K28.5 that follows the previous frame's /T/ and /R/
    $display("errors: short gaps on port 13 at cycle %0d", cycle);
    send_receive(make_runt(13, 2));
    send_receive(make_runt(13, 4));
    send_receive(make_frame(13, 64, 3));
    send_receive(make_frame(13, 64, 12));
    send_receive(make_frame(13, 64, 12));
    drain(4000);
    begin
      int dropped = 0;
      for (int odd_end = 0; odd_end < 2; odd_end++)
        for (int gap = 0; gap <= 4; gap++) begin
          gap_pair(13, gap, odd_end, random_range(64, 80));
          dropped += short_gap_drop(gap, odd_end);
        end
      if (sources[13].frames_dropped != dropped)
        fail($sformatf("%0d transmit frames dropped after short gaps, %0d by the rule", sources[13].frames_dropped, dropped));
    end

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
      foreach (fast_ports[i]) begin
        reg_read_word(counter_address(fast_ports[i], RX_IDLE_DELETES), deletes_before[i]);
        net_before[i] = receive_checks[fast_ports[i]].idle_net;
      end
      lane_high[0] = 3.96;
      lane_low[0] = 3.96;
      lane_high[3] = 3.96;
      lane_low[3] = 3.96;
      for (int p = 0; p < 4; p++) fill_traffic(p, 2000, 64, 200);
      for (int p = 12; p < 16; p++) fill_traffic(p, 2000, 64, 200);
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
        longint removed = -(receive_checks[p].idle_net - net_before[i]);
        reg_read_word(counter_address(p, RX_IDLE_DELETES), deletes);
        $display("errors: port %0d removed %0d /I2/ pairs net between frames, counted %0d removals", p, removed,
                 deletes - deletes_before[i]);
        if (longint'(deletes - deletes_before[i]) < removed)
          fail($sformatf("port %0d counted %0d idle removals where %0d /I2/ pairs were removed between frames",
                         p, deletes - deletes_before[i], removed));
      end
    end

    // Restart of a clean stream counts no error
    $display("errors: lane 3 restarts on a clean stream at cycle %0d", cycle);
    lane_event(LOCK_PULSE, 3, restart_time);
    wait_ready(3);
    for (int p = 12; p < 16; p++) send_receive(make_frame(p, 100, 12));
    drain(4000);

    // Counters
    begin
      int bank_ports [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
      int bank_indices [$] = '{RX_OCTETS, TX_OCTETS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, TX_FRAGMENTS, RX_FRAMES, RX_FRAGMENTS};
      check_counters(bank_ports, bank_indices);
    end
    // The counters no longer move, so they are read in the order of the sweep
    begin
      int entries [$] = '{counter_entry(0, RX_ERROR_FRAMES), counter_entry(5, RX_ERROR_FRAMES), counter_entry(3, RX_FRAMES_64),
                          counter_entry(6, RX_SYNC_LOSSES), counter_entry(6, RX_CODE_ERRORS), counter_entry(10, RX_FALSE_CARRIERS),
                          counter_entry(4, RX_FALSE_CARRIERS), counter_entry(6, RX_FRAMES), counter_entry(8, RX_SYNC_LOSSES),
                          counter_entry(9, RX_OCTETS), counter_entry(13, RX_CODE_ERRORS), counter_entry(13, RX_FALSE_CARRIERS),
                          counter_entry(13, RX_FRAMES), counter_entry(13, TX_FRAMES), counter_entry(13, TX_OCTETS),
                          counter_entry(14, RX_DISPARITY_ERRORS)};
      foreach (error_ports[i]) begin
        int indices [4] = '{RX_CODE_ERRORS, RX_DISPARITY_ERRORS, RX_ERROR_FRAMES, TX_ERROR_FRAMES};
        foreach (indices[k]) entries.push_back(counter_entry(error_ports[i], indices[k]));
      end
      for (int p = 0; p < 16; p++) begin
        int indices [4] = '{RX_SYNC_LOSSES, RX_ERROR_FRAMES, RX_CODE_ERRORS, RX_FRAGMENTS};
        foreach (indices[k]) entries.push_back(counter_entry(p, indices[k]));
      end
      check_entries(entries);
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
        // Stagger the code error over the slots of a lane, which errors in two slots within four
        // words would clear
        inject(f, 40, INJECT_VIOLATION);
        inject(f, 90 + 8 * (p % 4), INJECT_CODE_ERROR);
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
    fill_traffic(9, 2000, 64, 300);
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

  function automatic void single_port_frames(int n, int idle_port);
    far_lanes[n].ports[idle_port].hold = 1;
    for (int q = 0; q < 4; q++) if (q != idle_port) send_receive(make_frame(4 * n + q, 800, 12));
  endfunction

  // Once the lane is out of reset, the idles of one port alone must give the boundary. When that
  // port is port 0 they also give its sync and the slot map, so its next frame must be delivered.
  task automatic single_port_lock(int n, int idle_port);
    logic [31:0] status = 32'h100;
    int polls = 0;
    bit others_busy = 1;
    while (status[8] && polls < 60) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      polls++;
    end
    if (status[8]) fail($sformatf("lane %0d stays stopped after the relock", n));
    wait_cycles(40);
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (!status[0] || status[5:2] != 4'(far_lanes[n].shift % 10))
      fail($sformatf("lane %0d LANE_RX_STATUS %08h with only port %0d sending idles at offset %0d", n, status,
                     4 * n + idle_port, far_lanes[n].shift % 10));
    settle(n, $realtime, 0);
    if (idle_port == 0) send_receive(make_frame(4 * n, 64, 12));
    far_lanes[n].ports[idle_port].hold = 0;
    polls = 0;
    while (others_busy && polls < 4000) begin
      others_busy = 0;
      for (int q = 0; q < 4; q++) if (q != idle_port && far_lanes[n].ports[q].busy()) others_busy = 1;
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
      // One port sends idles through the relock while the others of its lane are inside long
      // frames: port 12 at bit position 1 of lane 3, port 5 at position 6 and port 4 at
      // position 18 of lane 1
      if (k == 1) single_port_frames(3, 0);
      if (k == 6) single_port_frames(1, 1);
      if (k == 8) single_port_frames(1, 0);
      wait_cycles(2);

      // Lane 0 at slot 0 loses its K28.1 marker for this relock
      if (k == 4) far_lanes[0].ports[0].pcs.marker_budget = 0;
      for (int n = 0; n < 4; n++) begin
        #(real'(random_range(0, 3000)) / 1000.0);
        lane_lock[n] = 1'b1;
      end
      if (k == 4) single_marker(0);
      if (k == 1) single_port_lock(3, 0);
      if (k == 6) single_port_lock(1, 1);
      if (k == 8) single_port_lock(1, 0);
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

  // Line slip record, one entry a slip
  localparam int SLIP_LIMIT = 280;
  localparam int SLIP_ROUNDS = 15;
  localparam int GROUP_SLIPS = 25;
  localparam int ROUND_BUSY = 0;
  localparam int ROUND_IDLE = 1;
  localparam int ROUND_MIXED = 2;
  localparam int ROUND_LONG = 3;
  localparam int SLIP_RUNNING = 0;
  localparam int SLIP_STOPPED = 1;
  localparam int SLIP_AUTONEG = 2;
  localparam int AUTONEG_TIMER = 100;
  localparam int AUTONEG_LIMIT = 12000;

  int slip_count = 0;
  int slip_lane [SLIP_LIMIT];
  int slip_round [SLIP_LIMIT];
  int slip_bits [SLIP_LIMIT];
  int slip_shift_from [SLIP_LIMIT];
  int slip_shift_to [SLIP_LIMIT];
  int slip_kind [SLIP_LIMIT];
  int slip_traffic [SLIP_LIMIT];
  real slip_time [SLIP_LIMIT];
  longint slip_cycle [SLIP_LIMIT];
  longint slip_origin [SLIP_LIMIT];
  int slip_phase [SLIP_LIMIT];
  int slip_resume [SLIP_LIMIT][4];
  int slip_sync [SLIP_LIMIT][4];
  int slip_error_frames [SLIP_LIMIT];
  int slip_first_kind [SLIP_LIMIT];
  int slip_second_kind [SLIP_LIMIT];
  bit slip_map_cleared [SLIP_LIMIT];
  bit slip_map_checked [SLIP_LIMIT];
  bit slip_replayed [SLIP_LIMIT];
  int slip_steer [SLIP_LIMIT];
  int slip_steer_words [SLIP_LIMIT];
  int slip_cut_base [SLIP_LIMIT][4];
  int slip_cut_frames [SLIP_LIMIT][4];
  frame slip_open [SLIP_LIMIT][4];
  int slip_position [SLIP_LIMIT][4];
  longint slip_groups [SLIP_LIMIT][4];
  longint slip_word [SLIP_LIMIT];
  int port_slip [16];
  bit round_idle [SLIP_ROUNDS + 2][16];
  int round_kind [SLIP_ROUNDS + 2];
  frame filler_frames [16][$];
  int exceptions_first = 0;
  int exceptions_second = 0;
  int splices_with_error = 0;
  int target_slip = -1;
  bit slip_negotiating = 0;
  int slip_autoneg_cycles = -1;

  function automatic string slip_kind_key(int kind);
    case (kind)
      SLIP_STOPPED: return "stopped";
      SLIP_AUTONEG: return "autoneg";
      default: return "running";
    endcase
  endfunction

  function automatic string traffic_key(int traffic);
    case (traffic)
      ROUND_IDLE: return "idle";
      ROUND_MIXED: return "mixed";
      ROUND_LONG: return "long";
      default: return "busy";
    endcase
  endfunction

  function automatic string slip_name(int s);
    return $sformatf("slip %0d (round %0d, lane %0d, %0d bits, shift %0d to %0d, cycle %0d, %s, %s)", s, slip_round[s],
                     slip_lane[s], slip_bits[s], slip_shift_from[s], slip_shift_to[s], slip_cycle[s],
                     slip_kind_key(slip_kind[s]), traffic_key(slip_traffic[s]));
  endfunction

  // Port of the lane whose code groups reach the old slot of port q after a slip by whole code groups
  function automatic int source_port(int s, int q);
    return (q + slip_shift_from[s] / 10 - slip_shift_to[s] / 10 + 8) % 4;
  endfunction

  function automatic int prefix_length(received_frame r, frame f);
    int k = 0;
    while (k < r.bytes.size() && k < f.bytes.size() && !r.error[k] && r.bytes[k] === f.bytes[k]) k++;
    return k;
  endfunction

  function automatic string received_text(received_frame r);
    string text = "";
    for (int i = 0; i < r.bytes.size() && i < 16; i++) text = {text, $sformatf(" %02h%s", r.bytes[i], r.error[i] ? "!" : "")};
    if (r.bytes.size() > 16) text = {text, " ..."};
    return text;
  endfunction

  // What the frame has in common with the frames that were open at the slip
  function automatic void explain_frame(received_frame r, int s);
    int n = slip_lane[s];
    string errors = "";
    foreach (r.error[i]) if (r.error[i]) errors = {errors, $sformatf(" %0d", i)};
    $display("line_slip:   rx_er at bytes%s", errors == "" ? " none" : errors);
    for (int u = 0; u < 4; u++) begin
      frame g = slip_open[s][u];
      int head = 0;
      int tail = 0;
      if (g == null) begin
        $display("line_slip:   port %0d was idle at the slip", 4 * n + u);
        continue;
      end
      head = prefix_length(r, g);
      while (tail < r.bytes.size() && tail < g.bytes.size() && r.bytes[r.bytes.size() - 1 - tail] === g.bytes[g.bytes.size() - 1 - tail]) tail++;
      $display("line_slip:   port %0d was at byte %0d of frame %0d (%0d bytes): first %0d bytes equal, last %0d bytes equal",
               4 * n + u, slip_position[s][u], g.id, g.bytes.size(), head, tail);
    end
    foreach (recent_frames[n][i]) begin
      frame g = recent_frames[n][i];
      int tail = 0;
      if (g.start_group <= slip_groups[s][g.port % 4]) continue;
      while (tail < r.bytes.size() && tail < g.bytes.size() && r.bytes[r.bytes.size() - 1 - tail] === g.bytes[g.bytes.size() - 1 - tail]) tail++;
      if (tail >= 8) $display("line_slip:   frame %0d of port %0d (%0d bytes), started after the slip: last %0d bytes equal",
                              g.id, g.port, g.bytes.size(), tail);
    end
  endfunction

  // Code group at bit start of word j and the next, as the words were at the pins
  function automatic logic [9:0] pin_group(int n, longint j, int start);
    logic [79:0] both = {word_history[n][int'((j + 1) % HISTORY_WORDS)], word_history[n][int'(j % HISTORY_WORDS)]};
    return both[start +: 10];
  endfunction

  // Synchronization of one slot as in Clause 36 figure 36-9, except that a slot in sync whose parity
  // is known leaves it on a comma at an odd position. After a new slot map the slot takes the parity
  // of its next comma wherever it comes.
  localparam int LOSS_OF_SYNC = 0;
  localparam int COMMA_DETECT_1 = 1;
  localparam int ACQUIRE_SYNC_1 = 2;
  localparam int COMMA_DETECT_2 = 3;
  localparam int ACQUIRE_SYNC_2 = 4;
  localparam int COMMA_DETECT_3 = 5;
  localparam int SYNC_ACQUIRED_1 = 8;
  localparam int SYNC_ACQUIRED_2 = 9;
  localparam int SYNC_ACQUIRED_2A = 10;
  localparam int SYNC_ACQUIRED_3 = 11;
  localparam int SYNC_ACQUIRED_3A = 12;
  localparam int SYNC_ACQUIRED_4 = 13;
  localparam int SYNC_ACQUIRED_4A = 14;

  class slot_decoder;
    int state;
    bit rx_even;
    int good;
    logic rd;
    bit rd_known;
    bit parity_unknown;
    bit left;
    bit valid;

    function new(logic disparity, bit last_even);
      state = SYNC_ACQUIRED_1;
      rx_even = last_even;
      good = 0;
      rd = disparity;
      rd_known = 1;
      parity_unknown = 0;
      left = 0;
      valid = 1;
    endfunction

    function bit in_sync();
      return state >= SYNC_ACQUIRED_1;
    endfunction

    // Before the group after a bad one until four good groups in a row, and before the group
    // after the one on which the slot left sync
    function bit erring();
      return state > SYNC_ACQUIRED_1 || left;
    endfunction

    // Take one group; the result is the error seen while in sync. The pulse of a new slot map
    // leaves the disparity unknown until a group valid at one disparity only or a comma, and the
    // parity unknown until the next comma, from the group that it comes with.
    function int step(logic [9:0] group, bit reseed = 0);
      decoded_t entry = decode_table[group];
      bit checked = rd_known && !reseed;
      bit one_column = entry.valid_minus != entry.valid_plus;
      int result = checked ? classify(group, rd) : (entry.valid_minus || entry.valid_plus ? GROUP_GOOD : GROUP_CODE_ERROR);
      bit comma = is_comma(group);
      bit synced = in_sync();
      bit parity_open = synced && (parity_unknown || reseed);
      bit wrong_parity = comma && rx_even && !parity_open;
      bit data = result == GROUP_GOOD && !decode_table[group].k;
      bit bad = result != GROUP_GOOD || wrong_parity;
      int next;
      valid = result == GROUP_GOOD;
      case (state)
        LOSS_OF_SYNC: next = comma ? COMMA_DETECT_1 : LOSS_OF_SYNC;
        COMMA_DETECT_1: next = data ? ACQUIRE_SYNC_1 : LOSS_OF_SYNC;
        ACQUIRE_SYNC_1: next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_2 : ACQUIRE_SYNC_1);
        COMMA_DETECT_2: next = data ? ACQUIRE_SYNC_2 : LOSS_OF_SYNC;
        ACQUIRE_SYNC_2: next = bad ? LOSS_OF_SYNC : (comma ? COMMA_DETECT_3 : ACQUIRE_SYNC_2);
        COMMA_DETECT_3: next = data ? SYNC_ACQUIRED_1 : LOSS_OF_SYNC;
        SYNC_ACQUIRED_1: next = bad ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_1;
        SYNC_ACQUIRED_2: next = bad ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_2A;
        SYNC_ACQUIRED_2A: next = bad ? SYNC_ACQUIRED_3 : (good == 3 ? SYNC_ACQUIRED_1 : SYNC_ACQUIRED_2A);
        SYNC_ACQUIRED_3: next = bad ? SYNC_ACQUIRED_4 : SYNC_ACQUIRED_3A;
        SYNC_ACQUIRED_3A: next = bad ? SYNC_ACQUIRED_4 : (good == 3 ? SYNC_ACQUIRED_2 : SYNC_ACQUIRED_3A);
        SYNC_ACQUIRED_4: next = bad ? LOSS_OF_SYNC : SYNC_ACQUIRED_4A;
        default: next = bad ? LOSS_OF_SYNC : (good == 3 ? SYNC_ACQUIRED_3 : SYNC_ACQUIRED_4A);
      endcase

      // A comma at the wrong parity in sync starts acquisition from that comma
      if (synced && wrong_parity) begin
        next = COMMA_DETECT_1;
        result = GROUP_GOOD;
      end
      rx_even = (next == COMMA_DETECT_1 || next == COMMA_DETECT_2 || next == COMMA_DETECT_3) ? 1'b1 : !rx_even;
      if (parity_open && comma) rx_even = 1'b1;
      if (comma) parity_unknown = 0;
      else if (reseed) parity_unknown = 1;
      if (next == SYNC_ACQUIRED_2 || next == SYNC_ACQUIRED_3 || next == SYNC_ACQUIRED_4) good = 0;
      else if (next == SYNC_ACQUIRED_2A || next == SYNC_ACQUIRED_3A || next == SYNC_ACQUIRED_4A) good++;

      // Groups valid at one disparity only set it from their own sub-blocks
      rd = group_rd(group, rd_known || !one_column ? rd : entry.valid_plus);
      if (comma || one_column) rd_known = 1;
      else if (reseed) rd_known = 0;
      state = next;
      left = synced && !in_sync();
      return synced ? result : GROUP_GOOD;
    endfunction
  endclass

  // Port whose groups lie at bit start of the word under a line shift
  function automatic int port_at(int start, int shift);
    return ((start - shift + 40) % 40) / 10;
  endfunction

  // Replay the four slot decoders of the lane from the words at the pins after slip s by whole code
  // groups, as far as the line has been sent. Each slot starts in sync with the running disparity and
  // parity of its old port's last group before the slip. Words count from the first slipped word. A
  // slot errs from its bad group through the next three, or on the group on which it leaves sync,
  // and the map is cleared for the word after the one in which two slots err. That word is the
  // clear word here, and a /T/ there or later is cut. The map is also cleared for the word after a
  // K28.5 or a /S/ in port 0's slot that follows a K28.5 there by at most four words.
  localparam int NO_WORD = 1 << 30;
  localparam int REPLAY_WORDS = 400;
  int slip_error_word [SLIP_LIMIT][4];
  int slip_error_kind [SLIP_LIMIT][4];
  int slip_lost_word [SLIP_LIMIT][4];
  int slip_clear_word [SLIP_LIMIT];
  int slip_stray_word [SLIP_LIMIT];
  slot_decoder slip_slots [SLIP_LIMIT][4];
  longint slip_slot_begin [SLIP_LIMIT][4];
  bit slip_map_valid [SLIP_LIMIT];
  int slip_map_slot [SLIP_LIMIT];
  int slip_marker_slot [SLIP_LIMIT];
  int slip_set_word [SLIP_LIMIT];
  longint slip_reseed_word [SLIP_LIMIT];
  logic [3:0] slip_marks [SLIP_LIMIT];
  longint slip_replay_next [SLIP_LIMIT];
  longint slip_replay_last [SLIP_LIMIT];

  function automatic void start_replay(int s);
    int n = slip_lane[s];
    int from = slip_shift_from[s];
    slip_clear_word[s] = NO_WORD;
    slip_stray_word[s] = NO_WORD;
    slip_replay_next[s] = slip_word[s] - 1;
    slip_replay_last[s] = slip_word[s] + REPLAY_WORDS - 1;
    slip_map_valid[s] = 1;
    slip_map_slot[s] = from / 10;
    slip_marker_slot[s] = from / 10;
    slip_set_word[s] = NO_WORD;
    slip_reseed_word[s] = -1;
    slip_marks[s] = 4'h0;
    for (int k = 0; k < 4; k++) begin
      int start = from % 10 + 10 * k;
      int old_port = port_at(start, from);
      longint last = (start > 30 ? slip_word[s] - 1 : slip_word[s]) - 1;
      int index = int'((last - (10 * old_port + from) / 40) % HISTORY_WORDS);
      slip_slots[s][k] = new(rd_history[n][old_port][index], even_history[n][old_port][index]);
      slip_slot_begin[s][k] = last + 1;
      slip_error_word[s][k] = NO_WORD;
      slip_error_kind[s][k] = GROUP_GOOD;
      slip_lost_word[s][k] = NO_WORD;
    end
  endfunction

  function automatic bit k28_5_bits(logic [9:0] group);
    return group == encode(K28_5, 1, 1'b0).code || group == encode(K28_5, 1, 1'b1).code;
  endfunction

  // Carry the replay on to the newest word whose groups are all at the pins, and no further than the
  // end of the slip's resumption
  function automatic void replay_slots(int s);
    int n = slip_lane[s];
    int offset = slip_shift_from[s] % 10;
    longint newest = far_lanes[n].word_index - 2;
    if (!slip_replayed[s]) return;
    for (longint j = slip_replay_next[s]; j <= newest && j <= slip_replay_last[s]; j++) begin
      int erring = 0;
      int marker = -1;
      bit mark = 0;
      bit start = 0;
      bit was_valid = slip_map_valid[s];
      bit reseed = j == slip_reseed_word[s];
      for (int k = 0; k < 4; k++) begin
        bit synced;
        int result;
        logic [9:0] group = pin_group(n, j, offset + 10 * k);
        if (j < slip_slot_begin[s][k]) continue;
        synced = slip_slots[s][k].in_sync();
        result = slip_slots[s][k].step(group, reseed);
        if (result != GROUP_GOOD && slip_error_word[s][k] == NO_WORD) begin
          slip_error_word[s][k] = int'(j - slip_word[s]);
          slip_error_kind[s][k] = result;
        end
        if (synced && !slip_slots[s][k].in_sync() && slip_lost_word[s][k] == NO_WORD) slip_lost_word[s][k] = int'(j - slip_word[s]);
        if (slip_slots[s][k].erring()) erring++;

        // A K28.1 in sync marks a slot for the map
        if (slip_slots[s][k].in_sync() && is_special(group, K28_1) && marker < 0) marker = k;

        // Port 0's slot: K28.5 by its bits alone, and a /S/ that decodes
        if (k == slip_map_slot[s]) begin
          mark = was_valid && k28_5_bits(group);
          start = was_valid && slip_slots[s][k].valid && decode_table[group].k && decode_table[group].value == K27_7;
        end
      end

      // A second K28.5, or a /S/, within four words of a K28.5 clears the map
      if ((mark || start) && slip_marks[s] != 0) begin
        slip_map_valid[s] = 0;
        if (slip_stray_word[s] == NO_WORD) slip_stray_word[s] = int'(j + 1 - slip_word[s]);
      end
      slip_marks[s] = {slip_marks[s][2:0], mark};

      // Two K28.1 in a row in one slot set the map in a word in which at most one slot errs. A new
      // slot drops the marks and leaves every slot's disparity and parity unknown from the second
      // word after.
      if (marker >= 0 && erring < 2 && marker == slip_marker_slot[s]) begin
        if (!(was_valid && slip_map_slot[s] == marker)) begin
          slip_reseed_word[s] = j + 2;
          slip_marks[s] = 4'h0;
          if (slip_set_word[s] == NO_WORD) slip_set_word[s] = int'(j - slip_word[s]);
        end
        slip_map_valid[s] = 1;
        slip_map_slot[s] = marker;
      end
      if (marker >= 0) slip_marker_slot[s] = marker;
      if (erring >= 2) begin
        slip_map_valid[s] = 0;
        if (slip_clear_word[s] == NO_WORD) slip_clear_word[s] = int'(j + 1 - slip_word[s]);
      end
      slip_replay_next[s] = j + 1;
    end
  endfunction

  // Word after slip s from which its disparity errors or the K28.5 in port 0's slot clear the map, or NO_WORD
  function automatic int clear_word(int s);
    replay_slots(s);
    if (!slip_replayed[s]) return NO_WORD;
    return slip_clear_word[s] < slip_stray_word[s] ? slip_clear_word[s] : slip_stray_word[s];
  endfunction

  // First /T/ that the old slot of port q decodes after slip s, in words after the slip
  function automatic int end_word(int s, int q);
    int n = slip_lane[s];
    int start = (10 * q + slip_shift_from[s]) % 40;
    for (longint j = slip_word[s] - 1; j <= far_lanes[n].word_index - 2; j++)
      if (is_special(pin_group(n, j, start), K29_7)) return int'(j - slip_word[s]);
    return NO_WORD;
  endfunction

  function automatic string word_text(int word);
    return word == NO_WORD ? "-" : $sformatf("%0d", word);
  endfunction

  // Slots of the lane with the word of each one's first error after slip s
  function automatic string error_text(int s);
    string text = "";
    for (int k = 0; k < 4; k++) begin
      int start = slip_shift_from[s] % 10 + 10 * k;
      string kind = slip_error_kind[s][k] == GROUP_CODE_ERROR ? "C" : "D";
      text = {text, k > 0 ? "," : "", $sformatf("%0d>%0d:", port_at(start, slip_shift_from[s]), port_at(start, slip_shift_to[s]))};
      text = {text, slip_error_word[s][k] == NO_WORD ? "-" : $sformatf("%s%0d", kind, slip_error_word[s][k])};
      if (slip_lost_word[s][k] != NO_WORD) text = {text, $sformatf("/lost%0d", slip_lost_word[s][k])};
    end
    return text;
  endfunction

  // Slots of lane n that will flag an error when the next word is sent at shift to: those whose
  // groups already sent decode with an error, and those whose running disparity differs from that of
  // the port whose new groups they will carry
  function automatic int flagged_slots(int n, int to);
    int from = far_lanes[n].shift;
    longint next = far_lanes[n].word_index;
    logic [39:0] head = far_lanes[n].previous >> (40 - to);
    int count = 0;
    for (int k = 0; k < 4; k++) begin
      int start = from % 10 + 10 * k;
      int old_port = port_at(start, from);
      longint j = start > 30 ? next - 1 : next;
      int index = int'((j - 1 - (10 * old_port + from) / 40) % HISTORY_WORDS);
      logic rd = rd_history[n][old_port][index];
      bit flagged = 0;
      while (40 * j + start + 9 < 40 * next + to) begin
        logic [39:0] low = j < next ? word_history[n][int'(j % HISTORY_WORDS)] : head;
        logic [39:0] high = j + 1 < next ? word_history[n][int'((j + 1) % HISTORY_WORDS)] : (j + 1 == next ? head : 40'h0);
        logic [79:0] both = {high, low};
        logic [9:0] group = both[start +: 10];
        if (classify(group, rd) != GROUP_GOOD) flagged = 1;
        rd = group_rd(group, rd);
        j++;
      end
      if (rd !== far_lanes[n].ports[port_at(start, to)].pcs.rd) flagged = 1;
      count += flagged;
    end
    return count;
  endfunction

  // Decode the slot of port q at the boundary it had before slip s, from the words at the pins, and
  // tell whether r is what that slot delivers: its own bytes up to the slip, then valid data groups,
  // then a valid /T/. With errors allowed, a bad group may stand where r carries rx_er. Garbage is the
  // number of bytes of r decoded after the slip.
  function automatic bit old_boundary_frame(received_frame r, int s, int q, bit errors, output string note, output int garbage);
    int n = slip_lane[s];
    int start = (10 * q + slip_shift_from[s]) % 40;
    longint first = slip_word[s] - 24;
    longint newest = far_lanes[n].word_index - 2;
    longint end_word = -1;
    logic rd = 1'b0;
    bit clean = 0;
    bit restarted = 0;
    int i;
    int anchored = 0;
    garbage = 0;

    // Running disparity from the words before the slip, which decode without error
    for (int trial = 0; trial < 2 && !clean; trial++) begin
      rd = trial[0];
      clean = 1;
      for (longint j = first; j < slip_word[s] - 1; j++) begin
        logic [9:0] group = pin_group(n, j, start);
        if (classify(group, rd) != GROUP_GOOD) clean = 0;
        rd = group_rd(group, rd);
      end
    end
    if (!clean) begin
      note = "the groups before the slip do not decode";
      return 0;
    end

    // Valid data groups from the slip on, up to a /T/
    for (longint j = slip_word[s] - 1; j <= newest && end_word < 0; j++) begin
      logic [9:0] group = pin_group(n, j, start);
      decoded_t entry = decode_table[group];
      int kind = classify(group, rd);
      rd = group_rd(group, rd);
      if (kind != GROUP_GOOD) begin
        note = $sformatf("word %0d after the slip holds %s, %s", j - slip_word[s], symbol_name(group),
                         kind == GROUP_CODE_ERROR ? "a code error" : "a disparity error");
        if (!errors) return 0;
      end
      else if (entry.k && entry.value == K29_7) end_word = j;
      else if (entry.k && !errors) begin
        note = $sformatf("word %0d after the slip holds %s", j - slip_word[s], symbol_name(group));
        return 0;
      end
    end
    if (end_word < 0) begin
      note = "no /T/ follows the slip";
      return 0;
    end

    // Walk back from the /T/ over the bytes of r into the groups before the slip. The disparity is
    // not known there, so a bad group shows as one outside both columns or as a control group.
    i = r.bytes.size() - 1;
    for (longint j = end_word - 1; j >= first && i >= 0; j--) begin
      logic [9:0] group = pin_group(n, j, start);
      decoded_t entry = decode_table[group];
      bit header = lane_qusgmii[n] && i >= 1 && i <= 4;
      bit bad = j >= slip_word[s] - 1 && (entry.k || !(entry.valid_minus || entry.valid_plus) || r.error[i]);

      // In QUSGMII the stamp after a /S/ inside the frame may be delivered as preamble as well
      if (errors && lane_qusgmii[n] && r.bytes[i] === PREAMBLE)
        for (int back = 1; back <= 4; back++) if (is_special(pin_group(n, j - back, start), K27_7)) header = 1;
      if (errors && entry.k && entry.value == K27_7 && i > 0) restarted = 1;
      if (entry.k && i == 0 && entry.value == K27_7) break;
      if (errors && bad && r.error[i]) begin
        garbage++;
        i--;
        continue;
      end

      // A /S/ inside the frame, delivered as preamble
      if (errors && entry.k && entry.value == K27_7 && r.bytes[i] === PREAMBLE) begin
        garbage++;
        i--;
        continue;
      end
      if (entry.k) begin
        note = $sformatf("the frame differs from the decoded groups at byte %0d", i);
        return 0;
      end
      if (r.error[i] || (!header && r.bytes[i] !== entry.value)) begin
        note = $sformatf("the frame differs from the decoded groups at byte %0d", i);
        return 0;
      end
      if (j >= slip_word[s] - 1) garbage++;
      else anchored++;
      i--;
      if (anchored >= 6) break;
    end
    if (prefix_length(r, slip_open[s][q]) < i + 1) begin
      note = $sformatf("the frame differs from its own frame before byte %0d", i + 1);
      return 0;
    end
    if (restarted) note = {note, "; the frame runs on through the /S/ of the next frame of the other port, with no gap in gmii_rx_dv"};
    return 1;
  endfunction

  // A frame without rx_er at its end is allowed after a slip by whole code groups only where its /T/
  // came before the word from which the slip's errors or the K28.5 in port 0's slot clear the slot map
  function automatic void cleared_before_end(received_frame r, int s, int ending, int clear);
    if (r.failed || clear == NO_WORD || ending < clear) return;
    fail($sformatf("port %0d frame from cycle %0d (%0d bytes) ends without rx_er at word %0d after %s, whose errors (%s) or K28.5 in port 0's slot clear the slot map at word %0d",
                   r.port, r.start_cycle, r.bytes.size(), ending, slip_name(s), error_text(s), clear));
  endfunction

  // Judge a frame that matched nothing sent on its port after a slip. A frame ending with rx_er may
  // carry anything. A frame that carries rx_er only inside must be exactly what the old boundary or
  // the old slot decodes, and a frame without rx_er must be one of the two cases left to the frame
  // check sequence. Anything else fails.
  function automatic void judge_slip_frame(received_frame r);
    int p = r.port;
    int n = p / 4;
    int q = p % 4;
    int s = port_slip[p];
    bit any_error = 0;
    frame f;
    int position;
    int clear;
    string note = "no frame was open on the port at the slip";
    foreach (r.error[i]) if (r.error[i]) any_error = 1;
    if (s < 0) begin
      fail($sformatf("port %0d frame at cycle %0d matches no frame sent, and its lane never slipped", p, r.start_cycle));
      return;
    end
    if (r.error[r.error.size() - 1]) begin
      slip_error_frames[s]++;
      slip_cut_frames[s][q]++;
      return;
    end
    f = slip_open[s][q];
    position = slip_position[s][q];
    clear = clear_word(s);

    // Frame open at the slip, ended by a /T/ decoded at the old boundary
    if (f != null) begin
      int garbage;
      if (old_boundary_frame(r, s, q, 0, note, garbage)) begin
        exceptions_first++;
        slip_first_kind[s]++;
        $display("line_slip: port %0d frame from cycle %0d, %0d bytes, the first %0d of frame %0d (open at the slip at byte %0d), then %0d bytes and a /T/ decoded at the old boundary, no rx_er, after %s",
                 p, r.start_cycle, r.bytes.size(), r.bytes.size() - garbage, f.id, position, garbage, slip_name(s));
        cleared_before_end(r, s, end_word(s, q), clear);
        return;
      end
    end

    // Whole frame of another port, delivered while the slot map still points to the old slots
    if (slip_bits[s] % 10 == 0) begin
      int source = source_port(s, q);
      foreach (recent_frames[n][i]) begin
        frame g = recent_frames[n][i];
        bit same = g.port == 4 * n + source && g.start_group > slip_groups[s][source] && g.bytes.size() == r.bytes.size();
        int ending = int'(g.end_group + (10 * source + slip_shift_to[s]) / 40 - slip_word[s]);
        for (int b = 0; same && b < r.bytes.size(); b++) if (!r.error[b] && r.bytes[b] !== g.bytes[b]) same = 0;
        if (same && !any_error) begin
          exceptions_second++;
          slip_second_kind[s]++;
          $display("line_slip: port %0d frame from cycle %0d is frame %0d of port %0d (%0d bytes), whole, after %s",
                   p, r.start_cycle, g.id, g.port, r.bytes.size(), slip_name(s));
          cleared_before_end(r, s, ending, clear);
          return;
        end
        if (same) begin
          splices_with_error++;
          $display("line_slip: port %0d frame from cycle %0d is frame %0d of port %0d with rx_er inside, ended by its /T/, after %s",
                   p, r.start_cycle, g.id, g.port, slip_name(s));
          cleared_before_end(r, s, ending, clear);
          return;
        end
      end
    end

    // Exactly what the old boundary decodes, with rx_er inside and none at the end
    if (f != null && any_error) begin
      string more;
      int garbage;
      if (old_boundary_frame(r, s, q, 1, more, garbage)) begin
        splices_with_error++;
        $display("line_slip: port %0d frame from cycle %0d, %0d bytes, is what the old boundary decodes after %s: the first %0d bytes of frame %0d, then %0d bytes with rx_er inside and a /T/ (%s)",
                 p, r.start_cycle, r.bytes.size(), slip_name(s), r.bytes.size() - garbage, f.id, garbage, more);
        if (slip_bits[s] % 10 == 0) cleared_before_end(r, s, end_word(s, q), clear);
        return;
      end
    end
    if (r.failed) return;
    fail($sformatf("port %0d frame from cycle %0d ends without rx_er and carries bytes not sent on the port%s, after %s: %0d bytes%s; at the old boundary %s",
                   p, r.start_cycle, any_error ? ", with rx_er inside" : "", slip_name(s), r.bytes.size(), received_text(r), note));
    explain_frame(r, s);
  endfunction

  initial begin
    wait (set_up);
    if (test == "line_slip") begin
      forever begin
        @(posedge bench_core_clock);
        for (int p = 0; p < 16; p++)
          while (receive_checks[p].unmatched.size() > 0) judge_slip_frame(receive_checks[p].unmatched.pop_front());
      end
    end
  end

  function automatic int queued_cycles(int p);
    int total = 0;
    foreach (far_lanes[p / 4].ports[p % 4].queue[i]) total += far_lanes[p / 4].ports[p % 4].queue[i].bytes.size() + 12;
    return total;
  endfunction

  // Frames of 64 to 400 bytes, or of 64 to 1,522 bytes with one in four of 1,522 in a round of long frames
  function automatic void queue_random(int p, int cycles, int kind);
    int used = 0;
    while (used < cycles) begin
      int length = random_range(64, 400);
      if (kind == ROUND_LONG) length = random_range(0, 3) == 0 ? 1522 : random_range(64, 1522);
      send_receive(make_frame(p, length, 12));
      used += length + 20;
    end
  endfunction

  // Traffic that a port carries into the next round once it has resumed
  function automatic void queue_next_round(int p, int next_round);
    far_lanes[p / 4].ports[p % 4].queue.delete();
    if (!round_idle[next_round][p]) queue_random(p, 3000, p / 4 == next_round % 4 ? ROUND_BUSY : round_kind[next_round]);
  endfunction

  // Short frames ahead of the queue after a slip, so that the first whole frame shows when the port is
  // ready again rather than when its traffic allows
  int filler_longest = 200;

  function automatic void queue_fillers(int p);
    frame rest [$] = far_lanes[p / 4].ports[p % 4].queue;
    int used = 0;
    far_lanes[p / 4].ports[p % 4].queue.delete();
    filler_frames[p].delete();
    while (used < RESUME_LIMIT) begin
      int length = random_range(64, filler_longest);
      frame f = make_frame(p, length, 12);
      send_receive(f);
      filler_frames[p].push_back(f);
      used += length + 20;
    end
    foreach (rest[i]) far_lanes[p / 4].ports[p % 4].queue.push_back(rest[i]);
  endfunction

  function automatic void drop_fillers(int p);
    frame kept [$];
    foreach (far_lanes[p / 4].ports[p % 4].queue[i]) begin
      frame f = far_lanes[p / 4].ports[p % 4].queue[i];
      bit filler = 0;
      foreach (filler_frames[p][k]) if (filler_frames[p][k] == f) filler = 1;
      if (!filler) kept.push_back(f);
    end
    far_lanes[p / 4].ports[p % 4].queue = kept;
    filler_frames[p].delete();
  endfunction

  function automatic void free_receive_counters(int p);
    int indices [$] = '{RX_OCTETS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, RX_FALSE_CARRIERS, RX_FRAMES, RX_FRAGMENTS,
                        RX_ERROR_FRAMES, RX_CUT_FRAMES, RX_BROADCAST, RX_MULTICAST};
    foreach (indices[i]) counters.free(p, indices[i]);
    for (int i = RX_FRAMES_64; i < RX_FRAMES_64 + 7; i++) counters.free(p, i);
  endfunction

  // Note the frames in flight and start the slip handling of the lane's receive checks
  function automatic int open_slip(int round_number, int n, int bits, int kind, int traffic);
    int s = slip_count++;
    slip_round[s] = round_number;
    slip_lane[s] = n;
    slip_bits[s] = bits;
    slip_kind[s] = kind;
    slip_traffic[s] = traffic;
    slip_shift_from[s] = far_lanes[n].shift;
    slip_shift_to[s] = (far_lanes[n].shift + bits) % 40;
    slip_error_frames[s] = 0;
    slip_first_kind[s] = 0;
    slip_second_kind[s] = 0;
    slip_map_cleared[s] = 0;
    slip_map_checked[s] = 0;
    slip_replayed[s] = bits % 10 == 0 && kind == SLIP_RUNNING;
    slip_steer[s] = -1;
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      slip_cut_base[s][q] = receive_checks[p].cut;
      slip_cut_frames[s][q] = 0;
      slip_open[s][q] = far_lanes[n].ports[q].current;
      slip_position[s][q] = far_lanes[n].ports[q].position;
      slip_groups[s][q] = far_lanes[n].ports[q].group_count;
      slip_resume[s][q] = -1;
      slip_sync[s][q] = -1;
      port_slip[p] = s;
      receive_checks[p].resumed = 0;
      receive_checks[p].resume_cycle = -1;
      receive_checks[p].resume_from = -1;
      receive_checks[p].slip_mode = 1;
      receive_checks[p].carriers_free = 1;
      receive_checks[p].resume_strict = 1;
      free_receive_counters(p);
      if (kind == SLIP_RUNNING) begin
        // At least one loss on every port, one more if the port syncs again before the slot map is set
        counters.add(p, RX_SYNC_LOSSES);
        counters.add_maybe(p, RX_SYNC_LOSSES);
      end else counters.free(p, RX_SYNC_LOSSES);
    end
    return s;
  endfunction

  // Shift the line after a rising edge. The next word carries the slip, and the edge that captures
  // it is the slip time. A steered slip waits up to STEER_LIMIT words for two or more flagging slots
  // (steer 1) or for one or none (steer 0).
  localparam int STEER_LIMIT = 12;
  localparam int CLEAR_LATENCY = 48;
  localparam int CLEAR_READ_MARGIN = 4;

  task automatic apply_slip(int s, int steer = -1);
    int n = slip_lane[s];
    int waited = 0;
    @(posedge lane_clock[n]);
    #(0.5);
    while (steer >= 0 && waited < STEER_LIMIT && int'(flagged_slots(n, slip_shift_to[s]) >= 2) != steer) begin
      @(posedge lane_clock[n]);
      #(0.5);
      waited++;
    end
    slip_steer[s] = steer;
    slip_steer_words[s] = waited;
    for (int q = 0; q < 4; q++) begin
      slip_open[s][q] = far_lanes[n].ports[q].current;
      slip_position[s][q] = far_lanes[n].ports[q].position;
      slip_groups[s][q] = far_lanes[n].ports[q].group_count;

      // A frame whose last byte went out in the last word sends its /T/ after the slip
      if (slip_open[s][q] == null && far_lanes[n].ports[q].ended != null) begin
        slip_open[s][q] = far_lanes[n].ports[q].ended;
        slip_position[s][q] = slip_open[s][q].bytes.size();
      end

      // A port whose groups begin in the next word at the old shift reaches the pins a word late,
      // so a frame whose last byte went out a word earlier still has its /T/ in the word of the slip
      if (slip_open[s][q] == null && 10 * q + slip_shift_from[s] >= 40 && far_lanes[n].ports[q].ended_before != null) begin
        slip_open[s][q] = far_lanes[n].ports[q].ended_before;
        slip_position[s][q] = slip_open[s][q].bytes.size();
      end
    end
    slip_word[s] = far_lanes[n].word_index;
    far_lanes[n].shift = slip_shift_to[s];
    @(negedge lane_clock[n]);
    if (slip_replayed[s]) start_replay(s);
    @(posedge lane_clock[n]);
    slip_time[s] = $realtime;
    slip_cycle[s] = cycle_at($realtime);
    slip_phase[s] = int'((slip_time[s] - time_zero - real'(slip_cycle[s]) * period) * 1000.0);
  endtask

  // Resumption R of a port is counted, as for a lane restart, from the slip (the rising edge of the
  // lane clock that captures the first slipped word, or the first edge after the restart write for a
  // slip during a software stop) to the first byte at the east pins of the first frame that the port
  // delivers whole and whose /S/ reached the west pins after that edge. Every frame sent after that one
  // must arrive whole as well. A port that is idle at the slip stays idle until LANE_RX_STATUS shows the
  // new boundary and slot map and PORT_STATUS shows the port in sync, so that the resumption of an idle
  // lane can't come from the traffic that follows.
  task automatic follow_resumption(int s, int next_round, bit idle [4], bit port_reads = 1, logic [3:0] keep = 4'h0,
                                  int extra = 300);
    int n = slip_lane[s];
    longint origin = slip_origin[s];
    longint deadline = origin + RESUME_LIMIT + extra;
    longint next_poll = cycle + 20;
    bit held [4];
    logic [31:0] status;
    logic [31:0] port_status;
    for (int q = 0; q < 4; q++) begin
      held[q] = idle[q];
      if (keep[q]) filler_frames[4 * n + q].delete();
      else if (!idle[q]) queue_fillers(4 * n + q);
    end
    while (cycle < deadline) begin
      bit all = 1;
      bit waiting = held[0] || held[1] || held[2] || held[3];
      int clear = clear_word(s);
      for (int q = 0; q < 4; q++) begin
        int p = 4 * n + q;
        if (receive_checks[p].resumed && filler_frames[p].size() > 0) queue_next_round(p, next_round);
        if (!receive_checks[p].resumed) all = 0;

        // Every frame that reaches the east pins from here on without rx_er at its end has its /T/
        // after the clear
        if (clear != NO_WORD && far_lanes[n].word_index > slip_word[s] + clear + CLEAR_LATENCY && receive_checks[p].slip_mode)
          receive_checks[p].slip_cleared = 1;
      end
      if (all) break;

      // Boundary locked and not stopped throughout, because the lane clock keeps running
      if (cycle >= next_poll && !lane_stopped[n]) begin
        reg_read_word(lane_address(n, LANE_RX_STATUS), status);
        if (!status[0] || status[8] || !status[9])
          fail($sformatf("lane %0d LANE_RX_STATUS %08h %0d cycles after %s", n, status, cycle - slip_cycle[s], slip_name(s)));
        if (!status[1]) slip_map_cleared[s] = 1;

        // Port 0 has sent no idle since the slip, so a map cleared after the slip is not set again
        clear = clear_word(s);
        if (clear != NO_WORD && last_request_cycle >= slip_cycle[s] + clear + CLEAR_READ_MARGIN && slip_open[s][0] != null &&
            far_lanes[n].ports[0].current == slip_open[s][0]) begin
          slip_map_checked[s] = 1;
          if (status[1])
            fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map valid %0d cycles after %s, whose errors (%s) or K28.5 in port 0's slot clear it at word %0d",
                           n, status, cycle - slip_cycle[s], slip_name(s), error_text(s), clear));
        end
        if (waiting && cycle <= origin + RESUME_LIMIT && status[1] && status[5:2] == 4'(far_lanes[n].shift % 10) &&
            status[7:6] == 2'(far_lanes[n].shift / 10)) begin
          for (int q = 0; q < 4; q++) begin
            if (!held[q]) continue;
            reg_read_word(port_address(4 * n + q, PORT_STATUS), port_status);
            if (port_status[0]) begin
              held[q] = 0;
              slip_sync[s][q] = int'(cycle - origin);
              queue_fillers(4 * n + q);
            end
          end
        end
        next_poll = cycle + (waiting ? 20 : 250);
      end
      wait_cycles(4);
    end

    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      frame f = slip_open[s][q];
      string inflight = f == null ? "idle" : $sformatf("byte %0d of a %0d-byte frame", slip_position[s][q], f.bytes.size());
      if (receive_checks[p].resumed) slip_resume[s][q] = int'(receive_checks[p].resume_cycle - origin);
      if (held[q])
        fail($sformatf("port %0d, idle, not in sync at the new boundary and slot map within %0d cycles of %s, phase %0d ps",
                       p, RESUME_LIMIT, slip_name(s), slip_phase[s]));
      else if (slip_resume[s][q] < 0)
        fail($sformatf("port %0d delivers no whole frame within %0d cycles of %s, phase %0d ps, port at %s", p,
                       RESUME_LIMIT + extra, slip_name(s), slip_phase[s], inflight));
      else if (slip_resume[s][q] > RESUME_LIMIT)
        fail($sformatf("port %0d resumes %0d cycles after %s, phase %0d ps, port at %s", p, slip_resume[s][q],
                       slip_name(s), slip_phase[s], inflight));
      if (held[q] || filler_frames[p].size() > 0) queue_next_round(p, next_round);
      receive_checks[p].slip_mode = 0;
      receive_checks[p].slip_cleared = 0;
      receive_checks[p].carriers_free = 0;
      receive_checks[p].resume_strict = 0;
    end
    replay_slots(s);
    if (slip_replay_next[s] - 1 < slip_replay_last[s]) slip_replay_last[s] = slip_replay_next[s] - 1;

    // Where the disparity errors or the K28.5 clear the map, every frame still open then ends with rx_er
    if (clear_word(s) != NO_WORD) begin
      for (int q = 0; q < 4; q++) begin
        int p = 4 * n + q;
        int cuts = receive_checks[p].cut - slip_cut_base[s][q] + slip_cut_frames[s][q];
        if (slip_open[s][q] != null && end_word(s, q) >= clear_word(s) && cuts == 0)
          fail($sformatf("port %0d frame %0d, open at %s, did not end with rx_er although the slot map is cleared at word %0d (errors %s, K28.5 at %s)",
                         p, slip_open[s][q].id, slip_name(s), clear_word(s), error_text(s), word_text(slip_stray_word[s])));
      end
    end

    // Boundary and slot map at the new shift, every port in sync
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (status[8] || !status[0] || !status[1] || !status[9] || status[5:2] != 4'(far_lanes[n].shift % 10) ||
        status[7:6] != 2'(far_lanes[n].shift / 10))
      fail($sformatf("lane %0d LANE_RX_STATUS %08h after the resumption from %s", n, status, slip_name(s)));
    for (int q = 0; q < 4; q++) begin
      if (slip_sync[s][q] >= 0 || !port_reads) continue;
      reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
      if (!status[0]) fail($sformatf("port %0d PORT_STATUS %08h out of sync after the resumption from %s", 4 * n + q, status, slip_name(s)));
    end
  endtask

  // Port 0 and the port whose groups will reach port 0's slot carry 1,522-byte frames through a
  // slip by whole code groups, so that no comma can move the slot map while the other two ports
  // send short frames. Those can then arrive whole on another port.
  function automatic int marker_source(int n, int bits);
    int from = far_lanes[n].shift;
    int to = (from + bits) % 40;
    return (from / 10 - to / 10 + 8) % 4;
  endfunction

  function automatic void queue_target(int n, int bits);
    int source = marker_source(n, bits);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      far_lanes[n].ports[q].queue.delete();
      if (q == 0 || q == source) repeat (2) send_receive(make_frame(p, 1522, 12));
      queue_random(p, 3000, ROUND_BUSY);
    end
  endfunction

  task automatic wait_target(int n, int bits);
    int source = marker_source(n, bits);
    int waited = 0;
    while (waited < 1500) begin
      bit ready = 1;
      foreach (far_lanes[n].ports[q]) begin
        far_end_port port = far_lanes[n].ports[q];
        if ((q == 0 || q == source) && !(port.current != null && port.current.bytes.size() == 1530 && port.position > 100 && port.position < 400))
          ready = 0;
      end
      if (ready) break;
      wait_cycles(1);
      waited++;
    end
  endtask

  // Slip of a running lane
  task automatic running_slip(int round_number, int n, int bits, int traffic, int next_round, bit idle [4], bit targeted = 0);
    int s;
    if (targeted) wait_target(n, bits);
    wait_cycles(random_range(0, 20));
    s = open_slip(round_number, n, bits, SLIP_RUNNING, traffic);
    if (targeted) target_slip = s;
    disturb(n);
    apply_slip(s);
    settle(n, slip_time[s], RESUME_LIMIT);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d", n, bits, slip_shift_from[s],
             slip_shift_to[s], slip_cycle[s]);
    follow_resumption(s, next_round, idle);
  endtask

  // Slip while software has stopped the lane. The boundary and slot map are kept through the stop,
  // so the lane restarts on a stale boundary.
  task automatic stopped_slip(int round_number, int n, int bits, int next_round);
    int s;
    real restart_time;
    bit idle [4] = '{0, 0, 0, 0};
    wait_cycles(random_range(0, 20));
    s = open_slip(round_number, n, bits, SLIP_STOPPED, ROUND_BUSY);
    disturb(n);
    free_lane_counters(n);
    lane_stopped[n] = 1;
    reg_write_word(lane_address(n, LANE_CONTROL), 32'h0);
    watch_detection(n, last_ack_time);
    wait_cycles(random_range(50, 200));
    expect_stopped(n, 0);
    apply_slip(s);
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d while stopped", n, bits,
             slip_shift_from[s], slip_shift_to[s], slip_cycle[s]);
    wait_cycles(random_range(50, 200));
    reg_write_word(lane_address(n, LANE_CONTROL), 32'h1);
    restart_time = last_ack_time;
    lane_restarted(n, restart_time);
    while (lane_last_edge[n] <= restart_time) #(0.5);
    slip_origin[s] = cycle_at(lane_last_edge[n]);
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = restart_time;
    end
    follow_resumption(s, next_round, idle);
  endtask

  // Slip while every port of the lane negotiates. The bound of 2,000 cycles holds with autonegotiation
  // complete, so this slip is checked for completion, boundary, slot map and the frames that follow.
  task automatic autoneg_slip(int round_number, int n, int bits, int next_round);
    int s;
    int waited = 0;
    bit done = 0;
    logic [31:0] status;
    bit idle [4] = '{0, 0, 0, 0};

    // Quiet the lane both ways. The previous round left its receive side idle.
    for (int q = 0; q < 4; q++) begin
      far_lanes[n].ports[q].queue.delete();
      sources[4 * n + q].queue.delete();
    end
    while (waited < 2000) begin
      bit busy = 0;
      for (int q = 0; q < 4; q++) if (far_lanes[n].ports[q].busy() || sources[4 * n + q].busy()) busy = 1;
      if (!busy) break;
      wait_cycles(10);
      waited += 10;
    end
    wait_cycles(60);
    stop_checks(n);
    free_lane_counters(n);

    // Negotiate 1000 Mb/s with a short link timer
    reg_write_word(lane_address(n, LINK_TIMER), AUTONEG_TIMER);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      partners[p] = new(16'h9801, AUTONEG_TIMER);
      partners[p].restart();
      partner_active[p] = 1;
      reg_write_word(port_address(p, PORT_CONFIG), 32'hE);
    end
    wait_cycles(random_range(50, 250));
    s = open_slip(round_number, n, bits, SLIP_AUTONEG, ROUND_BUSY);
    disturb(n);
    apply_slip(s);
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d during autonegotiation", n, bits,
             slip_shift_from[s], slip_shift_to[s], slip_cycle[s]);

    // Both ends complete
    waited = 0;
    while (!done && waited < AUTONEG_LIMIT) begin
      done = 1;
      for (int q = 0; q < 4; q++) if (partners[4 * n + q].state != AN_LINK_OK) done = 0;
      if (done) for (int q = 0; q < 4; q++) begin
        reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
        if (!status[1]) done = 0;
      end
      if (!done) begin
        wait_cycles(50);
        waited += 50;
      end
    end
    if (!done) fail($sformatf("lane %0d autonegotiation incomplete %0d cycles after %s", n, cycle - slip_cycle[s], slip_name(s)));
    slip_autoneg_cycles = int'(cycle - slip_cycle[s]);
    $display("line_slip: lane %0d autonegotiation complete %0d cycles after the slip", n, slip_autoneg_cycles);
    for (int q = 0; q < 4; q++) begin
      reg_write_word(port_address(4 * n + q, PORT_CONFIG), 32'h2);
      partner_active[4 * n + q] = 0;
    end
    reg_write_word(lane_address(n, LINK_TIMER), 32'd200000);
    wait_cycles(20);
    wait_ready(n);
    start_checks(n);
    settle(n, $realtime, 0);
    slip_origin[s] = cycle;
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = $realtime;
    end
    follow_resumption(s, next_round, idle);
  endtask

  // One round: three lanes slip at once, the fourth is the witness
  task automatic run_slip_round(int number, int bits [3 * SLIP_ROUNDS], int autoneg_round, int stop_round, int target_round);
    int witness = number % 4;
    int slipped [$];
    longint first_cycle;
    longint witness_bytes;
    int witness_frames = 0;
    for (int n = 0; n < 4; n++) if (n != witness) slipped.push_back(n);

    // Traffic of the round, with the idle ports of the slipping lanes emptied
    for (int p = 0; p < 16; p++) begin
      if (round_idle[number][p]) far_lanes[p / 4].ports[p % 4].queue.delete();
      else if (queued_cycles(p) < 2000) queue_random(p, 3000, p / 4 == witness ? ROUND_BUSY : round_kind[number]);
      if (sources[p].queue.size() < 3 && !(number == autoneg_round && p / 4 == slipped[0])) fill_traffic(p, 3000, 64, 600, 0, 1);
    end
    if (number == target_round) queue_target(slipped[2], bits[3 * number + 2]);
    $display("line_slip: round %0d at cycle %0d, %s, lanes %0d, %0d and %0d slip by %0d, %0d and %0d bits, lane %0d is the witness",
             number, cycle, traffic_key(round_kind[number]), slipped[0], slipped[1], slipped[2], bits[3 * number],
             bits[3 * number + 1], bits[3 * number + 2], witness);
    for (int q = 0; q < 4; q++) witness_frames -= receive_checks[4 * witness + q].delivered;
    first_cycle = cycle;

    // Let the idle ports finish their frames, then slip at a random point of the traffic. The lane that
    // negotiates starts at once.
    slip_negotiating = number == autoneg_round;
    fork
      if (number == autoneg_round) begin
        autoneg_slip(number, slipped[0], bits[3 * number], number + 1);
        slip_negotiating = 0;
      end
    join_none
    begin
      int waited = 0;
      while (waited < 2000) begin
        bit busy = 0;
        for (int p = 0; p < 16; p++) if (round_idle[number][p] && far_lanes[p / 4].ports[p % 4].current != null) busy = 1;
        if (!busy) break;
        wait_cycles(10);
        waited += 10;
      end
    end
    wait_cycles(random_range(30, 150));
    fork
      begin
        automatic int k = 0;
        automatic bit idle [4];
        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
        if (number != autoneg_round) running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle);
      end
      begin
        automatic int k = 1;
        automatic bit idle [4];
        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
        if (number == stop_round) stopped_slip(number, slipped[k], bits[3 * number + k], number + 1);
        else running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle);
      end
      begin
        automatic int k = 2;
        automatic bit idle [4];
        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
        running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle, number == target_round);
      end
    join
    wait (!slip_negotiating);

    // The witness ran untouched, its bytes checked exactly
    for (int q = 0; q < 4; q++) witness_frames += receive_checks[4 * witness + q].delivered;
    witness_bytes = lane_byte_log[witness][cycle] - lane_byte_log[witness][first_cycle];
    $display("line_slip: round %0d done at cycle %0d, witness lane %0d delivered %0d frames and %0d bytes, %0d failures",
             number, cycle, witness, witness_frames, witness_bytes, failures);
    if (witness_frames == 0) fail($sformatf("witness lane %0d delivered no frame in round %0d", witness, number));
  endtask

  // Slip of a running lane by whole code groups. The lane's four ports start frames in one word,
  // 120 bytes on port 0, 144 on the port whose groups will reach port 0's slot and 16 on the other
  // two, each followed by frames of 72 bytes. The other two ports' second frames start after the
  // slip and end before port 0's frame, so that they arrive whole on another port where the map
  // stays. No port but port 0 starts a frame from 8 words before to 25 words after port 0's
  // frame ends, because a frame cut there by the new map would carry little more than its
  // preamble. The stamp slips cover the frames that start just after the new map.
  task automatic group_slip(int round_number, int n, int bits, int steer);
    int lengths [4] = '{8, 8, 8, 8};
    int s;
    string aim = steer ? "two or more flagging slots" : "one or none";
    bit idle [4] = '{0, 0, 0, 0};
    lengths[0] = 112;
    lengths[marker_source(n, bits)] = 136;
    start_frames(n, lengths, 8);
    wait_cycles(12);

    s = open_slip(round_number, n, bits, SLIP_RUNNING, ROUND_BUSY);
    disturb(n);
    apply_slip(s, steer);
    settle(n, slip_time[s], RESUME_LIMIT);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d, steered to %s in %0d words", n, bits,
             slip_shift_from[s], slip_shift_to[s], slip_cycle[s], aim, slip_steer_words[s]);
    follow_resumption(s, SLIP_ROUNDS + 1, idle, 0);
  endtask

  // Slips of one lane by 10, 20 and 30 bits in turn, steered in turn to each disparity case. The
  // lanes run on their own, so that their register reads spread out.
  task automatic group_slips(int n);
    for (int k = 0; k < GROUP_SLIPS; k++) group_slip(SLIP_ROUNDS + k, n, 10 * (1 + (k + n) % 3), (k + n) % 2);
    $display("line_slip: lane %0d done with %0d slips by whole code groups at cycle %0d, %0d failures", n, GROUP_SLIPS, cycle, failures);
  endtask

  // 1 where port q's group of a word reaches the pins in the next word
  function automatic int port_wrap(int n, int q);
    return (10 * q + far_lanes[n].shift) / 40;
  endfunction

  // Hold the lane's ports until every one is idle, queue a first frame of each payload given, and
  // start them in one word, with frames of 72 bytes behind
  task automatic start_frames(int n, int lengths [4], int count);
    int waited = 0;
    for (int q = 0; q < 4; q++) begin
      far_lanes[n].ports[q].hold = 1;
      far_lanes[n].ports[q].queue.delete();
    end
    while (waited < 2000) begin
      bit busy = 0;
      for (int q = 0; q < 4; q++) if (far_lanes[n].ports[q].current != null || far_lanes[n].ports[q].gap_left > 0) busy = 1;
      if (!busy) break;
      wait_cycles(2);
      waited += 2;
    end
    for (int q = 0; q < 4; q++) begin
      send_receive(make_frame(4 * n + q, lengths[q], 12));
      repeat (count) send_receive(make_frame(4 * n + q, 64, 12));
    end
    for (int q = 0; q < 4; q++) far_lanes[n].ports[q].hold = 0;
  endtask

  // Poll the slot map of a lane while single errors arrive
  bit map_watch [4];

  task automatic watch_map(int n);
    logic [31:0] status;
    while (map_watch[n]) begin
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      if (!status[1]) fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map cleared during single errors, cycle %0d", n, status, cycle));
      wait_cycles(random_range(8, 16));
    end
  endtask

  // Eight single errors on one lane, every slot in turn, each well beyond the four words in which
  // its slot errs. Every fourth is followed by one in another slot four or six words later. The slot
  // map stays valid and every frame of the lane arrives whole, with rx_er only on its flipped byte.
  task automatic single_errors(int n);
    int kinds [3] = '{0, 0, 0};
    map_watch[n] = 1;
    fork
      watch_map(n);
    join_none
    for (int k = 0; k < 8; k++) begin
      int q = k % 4;
      int other = (q + 1 + (k / 4) % 3) % 4;
      int apart = k % 4 == 3 ? 4 + 2 * ((k / 4) % 2) : -1;
      int waited = 0;
      int distance;
      line_flip first;
      line_flip second;
      while (waited < 2000) begin
        distance = 8 + apart + port_wrap(n, q) - port_wrap(n, other);
        if (flip_room(n, q, 8, 16) && (apart < 0 || flip_room(n, other, distance, 16))) break;
        wait_cycles(1);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("lane %0d: no frame with room for a flip on port %0d", n, 4 * n + q));
        continue;
      end
      first = plan_flip(n, q, 8, k % 2 ? GROUP_DISPARITY_ERROR : GROUP_CODE_ERROR);
      second = apart >= 0 ? plan_flip(n, other, distance, k % 2 ? GROUP_CODE_ERROR : GROUP_DISPARITY_ERROR) : null;
      while (!first.done || (second != null && !second.done)) wait_cycles(1);
      kinds[first.result]++;
      if (second != null) begin
        kinds[second.result]++;
        if (second.window - first.window != apart)
          fail($sformatf("lane %0d flips landed %0d words apart, %0d planned", n, second.window - first.window, apart));
        $display("line_slip: lane %0d errors in slots %0d and %0d, %0d words apart, at cycle %0d", n, first.slot, second.slot,
                 second.window - first.window, cycle);
      end
      wait_cycles(random_range(24, 48));
    end
    wait_cycles(60);
    map_watch[n] = 0;
    $display("line_slip: lane %0d took %0d code errors and %0d disparity errors one slot at a time, map kept, %0d failures",
             n, kinds[GROUP_CODE_ERROR], kinds[GROUP_DISPARITY_ERROR], failures);
  endtask

  // Two errors in different slots, the second one apart words after the first. Port 0 sends a
  // 600-byte frame and the others 100 bytes, all started together. Port 0's frame outlasts a status
  // read that waits behind the other lanes' reads. The map is cleared one word after
  // the second error and stays cleared while port 0 is inside its frame. Every port ends its open
  // frame with rx_er and delivers no frame that starts before port 0's idle gap, then delivers again.
  task automatic error_pair(int n, int first_port, int second_port, int apart);
    int lengths [4] = '{592, 92, 92, 92};
    frame open [4];
    int cut_before [4];
    frame lost [$];
    line_flip first;
    line_flip second;
    longint clear;
    longint quiet_end;
    logic [31:0] status;
    int waited = 0;
    bit all;
    start_frames(n, lengths, 12);
    wait_cycles(16);

    disturb(n);
    free_lane_counters(n);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      free_receive_counters(p);
      receive_checks[p].carriers_free = 1;
      receive_checks[p].resumed = 0;
      open[q] = far_lanes[n].ports[q].current;
      cut_before[q] = receive_checks[p].cut;
    end
    first = plan_flip(n, first_port, 8, GROUP_CODE_ERROR);
    second = plan_flip(n, second_port, 8 + apart + port_wrap(n, first_port) - port_wrap(n, second_port), GROUP_DISPARITY_ERROR);
    while (!first.done || !second.done) wait_cycles(1);
    if (second.window - first.window != apart)
      fail($sformatf("lane %0d flips landed %0d words apart, %0d planned", n, second.window - first.window, apart));
    clear = second.window + 1;
    $display("line_slip: lane %0d errors in slots %0d and %0d, %0d words apart, at cycle %0d: the map is due to clear", n,
             first.slot, second.slot, second.window - first.window, cycle);

    // Map cleared while port 0 is still inside its frame
    while (far_lanes[n].word_index < clear + 6) wait_cycles(1);
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (far_lanes[n].ports[0].current != open[0]) fail($sformatf("lane %0d port 0 left its frame before the status read", n));
    else if (status[1])
      fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map valid after errors in slots %0d and %0d %0d words apart",
                     n, status, first.slot, second.slot, apart));

    // Frames that start before port 0's /T/ are lost
    while (far_lanes[n].ports[0].current == open[0]) wait_cycles(1);
    quiet_end = open[0].end_group;
    for (int q = 0; q < 4; q++)
      foreach (receive_checks[4 * n + q].expected[i]) begin
        frame f = receive_checks[4 * n + q].expected[i];
        longint window = f.start_group - 1 + port_wrap(n, q);
        if (f != open[q] && window > clear && f.start_group <= quiet_end) lost.push_back(f);
      end

    // Every frame that starts well after the idle gap arrives whole
    wait_cycles(32);
    settle(n, $realtime, 0);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      receive_checks[p].resume_from = cycle;
      receive_checks[p].resume_west = $realtime;
      receive_checks[p].resume_cycle = -1;
      receive_checks[p].resume_strict = 1;
    end
    do begin
      wait_cycles(4);
      waited += 4;
      all = 1;
      for (int q = 0; q < 4; q++) if (!receive_checks[4 * n + q].resumed) all = 0;
    end while (!all && waited < RESUME_LIMIT);
    for (int q = 0; q < 4; q++) begin
      int p = 4 * n + q;
      if (!receive_checks[p].resumed) fail($sformatf("port %0d delivers no whole frame within %0d cycles of port 0's idle gap after the map was cleared", p, RESUME_LIMIT));
      else if (open[q] != null && (!open[q].delivered || receive_checks[p].cut == cut_before[q]))
        fail($sformatf("port %0d frame %0d, open when the map was cleared, did not end with rx_er", p, open[q].id));
      receive_checks[p].carriers_free = 0;
      receive_checks[p].resume_strict = 0;
    end
    foreach (lost[i]) if (lost[i].delivered)
      fail($sformatf("port %0d frame %0d started while the map was cleared and was delivered", lost[i].port, lost[i].id));
    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
    if (status[8] || !status[0] || !status[1] || status[5:2] != 4'(far_lanes[n].shift % 10) || status[7:6] != 2'(far_lanes[n].shift / 10))
      fail($sformatf("lane %0d LANE_RX_STATUS %08h after the resumption from the error pair", n, status));
    $display("line_slip: lane %0d resumed at cycle %0d, %0d frames lost while the map was cleared, %0d failures", n, cycle,
             lost.size(), failures);
  endtask

  // Single errors on one lane, two pairs that clear the map, then a K28.5 from one bit error
  task automatic error_clears(int n);
    single_errors(n);
    error_pair(n, n, (n + 1) % 4, n);
    error_pair(n, n, (n + 2) % 4, 3 - n);
    comma_error(n);
  endtask

  // Single errors never clear the slot map, two in different slots at most three words apart do
  task automatic run_error_clears();
    $display("line_slip: single errors and error pairs on every lane from cycle %0d", cycle);
    for (int p = 0; p < 16; p++) begin
      far_lanes[p / 4].ports[p % 4].queue.delete();
      fill_traffic(p, 1000, 64, 160, 1, 0);
    end
    fork
      error_clears(0);
      error_clears(1);
      error_clears(2);
      error_clears(3);
    join
  endtask

  // One bit error turns a data group of port 0 into a valid K28.5 in port 0's slot. Port 0's frame
  // carries 0x43 and 0xAC there, D3.2 and D12.5, whose codes keep the disparity, so one of them is
  // sent at the disparity that gives the K28.5. The slot map stays valid, port 0's frame ends with
  // rx_er at that byte, and the other ports' frames arrive whole.
  task automatic comma_error(int n);
    frame open [4];
    line_flip request;
    far_end_port port0 = far_lanes[n].ports[0];
    int waited = 0;
    int failures_before = failures;
    quiet_lane(n);
    for (int q = 0; q < 4; q++) begin
      open[q] = make_frame(4 * n + q, 152, q == 0 ? 40 : 12);
      send_receive(open[q]);
      repeat (4) send_receive(make_frame(4 * n + q, 64, 12));
    end
    open[0].bytes[60] = 8'h43;
    open[0].bytes[61] = 8'hAC;
    free_receive_counters(4 * n);
    counters.free(4 * n, RX_SYNC_LOSSES);
    receive_checks[4 * n].carriers_free = 1;
    for (int q = 0; q < 4; q++) far_lanes[n].ports[q].hold = 0;
    while (port0.current != open[0] && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    open[0].droppable = 1;
    request = plan_flip(n, 0, 60 - port0.position, GROUP_COMMA);
    while (!request.done && port0.current == open[0]) wait_cycles(1);
    if (!request.done) fail($sformatf("lane %0d: no byte of port %0d's frame %0d turned into a K28.5", n, 4 * n, open[0].id));
    else begin
      logic [31:0] status;
      $display("line_slip: lane %0d K28.5 in port %0d's slot from byte %0d of frame %0d, slot %0d, cycle %0d", n, 4 * n,
               request.position, open[0].id, request.slot, cycle);

      // Read the map 8 and 40 words after the K28.5, while port 0 is still inside its frame
      for (int k = 0; k < 2; k++) begin
        while (far_lanes[n].word_index < request.window + (k ? 40 : 8)) wait_cycles(1);
        reg_read_word(lane_address(n, LANE_RX_STATUS), status);
        if (!status[1])
          fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map cleared by one K28.5 in port %0d's slot, cycle %0d", n, status,
                         4 * n, cycle));
      end
    end
    while (port0.current == open[0]) wait_cycles(1);
    wait_cycles(120);
    receive_checks[4 * n].carriers_free = 0;
    for (int q = 1; q < 4; q++)
      if (!open[q].delivered) fail($sformatf("port %0d frame %0d was not delivered whole around the K28.5 in port %0d's slot", 4 * n + q, open[q].id, 4 * n));

    // Once a failure is reported, let the frames lost with it go, so that they don't fail every later frame
    if (failures > failures_before)
      for (int q = 0; q < 4; q++) begin
        foreach (receive_checks[4 * n + q].expected[i]) receive_checks[4 * n + q].expected[i].droppable = 1;
        receive_checks[4 * n + q].previous_frame = null;
      end
  endtask

  // Slip by whole code groups while port 0 is inside a 1,522-byte frame and the port whose groups
  // reach port 0's slot sends idles or configuration sets. Their K28.5 must clear the slot map
  // within a few words, long before port 0's frame ends.
  task automatic comma_slip(int round_number, int n, int bits, bit configuration);
    int source = marker_source(n, bits);
    int s;
    int waited = 0;
    string sets;
    bit idle [4] = '{0, 0, 0, 0};
    far_end_port port0 = far_lanes[n].ports[0];
    quiet_lane(n);
    idle[source] = 1;
    send_receive(make_frame(4 * n, 1522, 12));
    for (int q = 0; q < 4; q++) if (q != source) queue_random(4 * n + q, 2000, ROUND_BUSY);
    if (configuration) begin
      far_lanes[n].ports[source].pcs.config_word = 16'h4001;
      far_lanes[n].ports[source].pcs.send_config = 1;
    end
    for (int q = 0; q < 4; q++) far_lanes[n].ports[q].hold = 0;
    while (!(port0.current != null && port0.position > 100) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    s = open_slip(round_number, n, bits, SLIP_RUNNING, ROUND_BUSY);
    disturb(n);
    apply_slip(s);
    settle(n, slip_time[s], RESUME_LIMIT);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end
    sets = configuration ? "configuration sets" : "idles";
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d, port %0d sends %s into port %0d's slot", n, bits,
             slip_shift_from[s], slip_shift_to[s], slip_cycle[s], 4 * n + source, sets, 4 * n);
    fork
      begin
        automatic int lane = n;
        automatic int slip = s;
        automatic frame open = slip_open[s][0];
        automatic logic [31:0] read;
        while (far_lanes[lane].word_index < slip_word[slip] + 24) wait_cycles(1);
        reg_read_word(lane_address(lane, LANE_RX_STATUS), read);
        if (far_lanes[lane].ports[0].current != open) fail($sformatf("lane %0d port 0 left its frame before the status read", lane));
        else if (read[1])
          fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map valid %0d cycles after %s, with K28.5 in port 0's slot", lane,
                         read, cycle - slip_cycle[slip], slip_name(slip)));
        else slip_map_cleared[slip] = 1;
        for (int q = 0; q < 4; q++) far_lanes[lane].ports[q].pcs.send_config = 0;
      end
    join_none
    follow_resumption(s, SLIP_ROUNDS + 1, idle, 0);
  endtask

  // Slip by 10 bits while ports 1 to 3 send 1,300-byte frames whose payload has codes that don't
  // depend on the running disparity, ports 1 and 3 at positive disparity and port 2 at negative, so
  // that the slots of ports 2 and 3 kept the other disparity of their new ports. Port 0 is idle at
  // the slip and starts a 1,522-byte frame shortly before the others end. The map is set at the new
  // slot soon after the slip, and every port must resume within the slip bound. With late set, port
  // 3 stays idle and port 0 starts its frame 1,150 words after the slip, after the others' /T/, so
  // that a late error there would keep the map cleared until port 0's gap after its long frame.
  task automatic stale_disparity_slip(int round_number, int n, bit late = 0);
    frame long_frames [4];
    int s;
    int waited = 0;
    int last = late ? 2 : 3;
    bit idle [4] = '{0, 0, 0, 0};
    far_end_port port1 = far_lanes[n].ports[1];
    quiet_lane(n);
    idle[3] = late;
    for (int q = 1; q <= last; q++) begin
      long_frames[q] = neutral_frame(4 * n + q, 1292, q != 2);
      send_receive(long_frames[q]);
      repeat (12) send_receive(make_frame(4 * n + q, random_range(64, 200), 12));
    end
    for (int q = 1; q < 4; q++) far_lanes[n].ports[q].hold = 0;
    while (!(port1.current == long_frames[1] && port1.position >= 300) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    s = open_slip(round_number, n, 10, SLIP_RUNNING, ROUND_BUSY);
    disturb(n);
    apply_slip(s);

    // Frames may be lost for as long as the resumption takes, which the bound then judges
    settle(n, slip_time[s], RESUME_LIMIT + 3000);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end
    $display("line_slip: lane %0d slips by 10 bits (shift %0d to %0d) at cycle %0d, ports %0d to %0d at byte %0d of frames whose codes keep the disparity",
             n, slip_shift_from[s], slip_shift_to[s], slip_cycle[s], 4 * n + 1, 4 * n + last, port1.position);
    fork
      begin
        automatic int lane = n;
        automatic int slip = s;
        automatic bit wait_words = late;
        automatic frame end_frame = long_frames[1];
        if (wait_words) while (far_lanes[lane].word_index < slip_word[slip] + 1150) wait_cycles(1);
        else
          while (far_lanes[lane].ports[1].current == end_frame && far_lanes[lane].ports[1].position < end_frame.bytes.size() - 40)
            wait_cycles(1);
        send_receive(make_frame(4 * lane, 1522, 12));
        repeat (12) send_receive(make_frame(4 * lane, random_range(64, 200), 12));
        far_lanes[lane].ports[0].hold = 0;
        $display("line_slip: lane %0d port %0d starts a 1,522-byte frame at cycle %0d, %0d words after the slip", lane, 4 * lane, cycle,
                 far_lanes[lane].word_index - slip_word[slip]);
      end
    join_none
    follow_resumption(s, SLIP_ROUNDS + 1, idle, 0, late ? 4'h7 : 4'hF, 3000);
  endtask

  // Frame whose payload codes don't depend on the running disparity, after one byte that leaves it
  // positive where asked. The QUSGMII stamp bytes are chosen the same way.
  function automatic frame neutral_frame(int p, int payload, bit positive);
    frame f = make_frame(p, payload, 12);
    logic [7:0] neutral [$];
    for (int v = 0; v < 256; v++) if (encode(8'(v), 0, 1'b0).code == encode(8'(v), 0, 1'b1).code) neutral.push_back(8'(v));
    for (int i = 8; i < f.bytes.size(); i++) f.bytes[i] = neutral[random_range(0, neutral.size() - 1)];
    for (int i = 0; i < 4; i++) f.stamp[8 * i +: 8] = neutral[random_range(0, neutral.size() - 1)];
    if (positive) begin
      int v = 0;
      while (encode(8'(v), 0, 1'b0).rd != 1'b1) v++;
      f.bytes[8] = 8'(v);
    end
    return f;
  endfunction

  int stamp_offsets_seen [2][4][7];

  // Slip by whole code groups, steered to two erring slots so that the map is cleared, after which
  // every port starts a frame 11 to 17 words after port 0's /T/, just after the new slot map. Ports 1
  // to 3 send a /S/ and one byte 12 words before that, around the set of the map, so that a slot
  // still read by another port carries a start while the map is cleared. Offsets share the parity
  // of port 0's length, odd slips taking 11, 13, 15 and 17 and even ones 12, 14 and 16.
  task automatic stamp_slip(int round_number, int n, int bits, int k);
    int odd_offsets [4] = '{11, 13, 15, 17};
    int even_offsets [3] = '{12, 14, 16};
    int offset [4];
    int length = 120 + (k + 1) % 2;
    frame first [4];
    frame runt [4];
    frame next [4];
    int s;
    string text = "";
    string format;
    bit idle [4] = '{0, 0, 0, 0};
    quiet_lane(n);
    for (int q = 0; q < 4; q++) begin
      offset[q] = length % 2 ? odd_offsets[(k / 2 + q) % 4] : even_offsets[(k / 2 + q) % 3];
      next[q] = make_frame(4 * n + q, 64, 12);
      if (q == 0) begin
        first[q] = make_frame(4 * n, length - 8, offset[q]);
        send_receive(first[q]);
      end else begin
        first[q] = make_frame(4 * n + q, length + offset[q] - 12 - 12 - 8, 12);
        runt[q] = make_runt(4 * n + q, 10);
        send_receive(first[q]);
        send_receive(runt[q]);
      end
      send_receive(next[q]);
      repeat (8) send_receive(make_frame(4 * n + q, 64, 12));
    end
    for (int q = 0; q < 4; q++) far_lanes[n].ports[q].hold = 0;
    wait_cycles(12);
    s = open_slip(round_number, n, bits, SLIP_RUNNING, ROUND_BUSY);
    disturb(n);
    apply_slip(s, 1);
    settle(n, slip_time[s], RESUME_LIMIT);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end
    follow_resumption(s, SLIP_ROUNDS + 1, idle, 0, 4'hF);
    for (int q = 0; q < 4; q++) begin
      int start = int'(next[q].start_group - first[0].end_group - 1);
      text = {text, q > 0 ? "," : "", $sformatf("%0d", start)};
      if (start >= 11 && start <= 17) stamp_offsets_seen[lane_qusgmii[n]][q][start - 11]++;
    end
    format = lane_qusgmii[n] ? "QUSGMII" : "QSGMII";
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d, ports 0 to 3 start %s words after port 0's /T/, %s",
             n, bits, slip_shift_from[s], slip_shift_to[s], slip_cycle[s], text, format);
  endtask

  task automatic stamp_slips(int n);
    for (int k = 0; k < 7; k++) stamp_slip(SLIP_ROUNDS + GROUP_SLIPS + k, n, 10 * (1 + (k + n) % 3), k);
  endtask

  task automatic comma_slips(int n);
    comma_slip(SLIP_ROUNDS + GROUP_SLIPS + 7, n, 10 * (1 + n % 3), 0);
    comma_slip(SLIP_ROUNDS + GROUP_SLIPS + 8, n, 10 * (1 + (n + 1) % 3), 1);
  endtask

  // Slip by whole code groups distance words before the /S/ of the port whose groups then reach port
  // 0's slot, so that the slot takes the last K28.5 of that port's 12-byte idle gap, or none, before
  // its /S/. Port 0 is inside a 400-byte frame and the other two ports are idle. The slip is chosen so
  // that the port's groups come at the slot's parity or at the other one. No frame of the port may
  // arrive whole on another port, and where the slot takes a K28.5 the map must be cleared 8 words
  // after the /S/.
  int gap_slips_seen [2][16];

  task automatic gap_slip(int round_number, int n, int distance, bit other_parity);
    int from = far_lanes[n].shift;
    int bits = 0;
    int source;
    int s;
    int waited = 0;
    int commas = 0;
    int measured;
    bit parity;
    bit idle [4] = '{0, 1, 1, 1};
    frame first;
    frame second;
    frame open;
    longint start_word;
    longint target;
    logic [31:0] status;
    far_end_port sender;

    // Take the first slip that puts the port's groups at the parity asked for
    for (int b = 10; b <= 30 && bits == 0; b += 10)
      if (((10 * marker_source(n, b) + (from + b) % 40) >= 40) == other_parity) bits = b;
    if (bits == 0) bits = 10;
    source = marker_source(n, bits);
    parity = (10 * source + (from + bits) % 40) >= 40;
    sender = far_lanes[n].ports[source];
    idle[source] = 0;

    // Port 0's long frame and the port's two frames start in one word
    quiet_lane(n);
    open = make_frame(4 * n, 392, 12);
    send_receive(open);
    first = make_frame(4 * n + source, 100, 12);
    second = make_frame(4 * n + source, 56, 12);
    send_receive(first);
    send_receive(second);
    repeat (24) send_receive(make_frame(4 * n + source, 64, 12));
    for (int q = 0; q < 4; q++) far_lanes[n].ports[q].hold = 0;
    while (sender.current != first && waited < 200) begin
      wait_cycles(1);
      waited++;
    end

    // The /S/ of the second frame follows the /T/, one or two /R/ and the idle gap, at an even group
    start_word = first.start_group + first.bytes.size() + 12 + first.bytes.size() % 2 - 1 + parity;
    target = start_word - distance;
    forever begin
      @(posedge lane_clock[n]);
      #(0.5);
      if (far_lanes[n].word_index >= target - 1) break;
    end
    s = open_slip(round_number, n, bits, SLIP_RUNNING, ROUND_MIXED);
    disturb(n);
    apply_slip(s);
    settle(n, slip_time[s], RESUME_LIMIT);
    slip_origin[s] = slip_cycle[s];
    for (int q = 0; q < 4; q++) begin
      receive_checks[4 * n + q].resume_from = slip_origin[s];
      receive_checks[4 * n + q].resume_west = slip_time[s];
    end

    // Count the K28.5 that port 0's slot takes before the /S/, from the pins
    while (far_lanes[n].word_index < slip_word[s] + distance + 4) wait_cycles(1);
    measured = -1;
    for (longint j = slip_word[s]; j <= slip_word[s] + distance + 2 && measured < 0; j++) begin
      logic [9:0] group = pin_group(n, j, from);
      if (decode_table[group].k && decode_table[group].value == K27_7) measured = int'(j - slip_word[s]);
      else if (k28_5_bits(group)) commas++;
    end
    if (measured != distance)
      fail($sformatf("lane %0d: the /S/ of port %0d came %0d words after %s, %0d planned", n, 4 * n + source, measured,
                     slip_name(s), distance));
    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d, %0d words before the /S/ of port %0d at the %s parity, %0d K28.5 before it in port %0d's slot",
             n, bits, slip_shift_from[s], slip_shift_to[s], slip_cycle[s], distance, 4 * n + source, parity ? "other" : "same",
             commas, 4 * n);
    if (measured == distance) gap_slips_seen[parity][distance]++;

    // From two words ahead, the K28.5 and the /S/ clear the map while port 0 is still inside its frame
    if (measured >= 2) begin
      while (far_lanes[n].word_index < slip_word[s] + measured + 8 + CLEAR_READ_MARGIN) wait_cycles(1);
      reg_read_word(lane_address(n, LANE_RX_STATUS), status);
      if (far_lanes[n].ports[0].current != open) fail($sformatf("lane %0d port 0 left its frame before the status read", n));
      else if (status[1])
        fail($sformatf("lane %0d LANE_RX_STATUS %08h shows the slot map valid %0d cycles after %s, %0d K28.5 of port %0d before its /S/ in port %0d's slot",
                       n, status, cycle - slip_cycle[s], slip_name(s), commas, 4 * n + source, 4 * n));
      else slip_map_cleared[s] = 1;
    end
    follow_resumption(s, SLIP_ROUNDS + 1, idle, 0, 4'h1 << source);
    if (slip_second_kind[s] > 0)
      fail($sformatf("%0d whole frames of another port delivered after %s, %0d words before the /S/ of port %0d", slip_second_kind[s],
                     slip_name(s), distance, 4 * n + source));
  endtask

  // Eight slips a lane, over 1 to 15 words before the /S/ at both parities
  task automatic gap_slips(int n);
    for (int i = 0; i < 8; i++) begin
      int c = 8 * n + i;
      gap_slip(SLIP_ROUNDS + GROUP_SLIPS + 10 + i, n, 1 + c % 15, (c / 15) % 2);
    end
  endtask

  function automatic void print_slips();
    int worst = 0;
    int errors = 0;
    bit seen [40];
    for (int s = 0; s < slip_count; s++) begin
      string resumes = "";
      string syncs = "";
      string inflight = "";
      for (int q = 0; q < 4; q++) begin
        if (q > 0) resumes = {resumes, ","};
        resumes = {resumes, slip_resume[s][q] < 0 ? "-" : $sformatf("%0d", slip_resume[s][q])};
        if (slip_kind[s] != SLIP_AUTONEG && slip_resume[s][q] > worst) worst = slip_resume[s][q];
      end
      seen[slip_bits[s]] = 1;
      errors += slip_error_frames[s];
      for (int q = 0; q < 4; q++) begin
        syncs = {syncs, q > 0 ? "," : "", slip_sync[s][q] < 0 ? "-" : $sformatf("%0d", slip_sync[s][q])};
        inflight = {inflight, q > 0 ? "," : "", slip_open[s][q] == null ? "idle" :
                    $sformatf("%0d/%0d", slip_position[s][q], slip_open[s][q].bytes.size())};
      end
      $display("line_slip: slip %0d round %0d lane %0d bits %0d shift %0d to %0d cycle %0d phase_ps %0d kind %s traffic %s at_slip %s map_cleared %0d idle_sync_cycles %s resume_cycles %s error_frames %0d exceptions %0d,%0d",
               s, slip_round[s], slip_lane[s], slip_bits[s], slip_shift_from[s], slip_shift_to[s], slip_cycle[s],
               slip_phase[s], slip_kind_key(slip_kind[s]), traffic_key(slip_traffic[s]), inflight, slip_map_cleared[s],
               syncs, resumes, slip_error_frames[s], slip_first_kind[s], slip_second_kind[s]);
    end
    for (int bits = 1; bits < 40; bits++) if (!seen[bits]) fail($sformatf("no slip by %0d bits", bits));
    $display("line_slip: %0d slips, %0d frames ended with rx_er, %0d frames open at a slip ended by a /T/ at the old boundary, %0d whole frames of another port, %0d decoded frames that carry rx_er inside and end with a /T/",
             slip_count, errors, exceptions_first, exceptions_second, splices_with_error);
    print_group_slips();
    if (target_slip >= 0 && slip_second_kind[target_slip] == 0)
      $display("line_slip: no whole frame of another port after %s, which was set up for one", slip_name(target_slip));
    $display("FIGURE slip_resync_max_cycles %0d", worst);
    if (slip_autoneg_cycles >= 0) $display("FIGURE slip_autoneg_cycles %0d", slip_autoneg_cycles);
    if (worst > RESUME_LIMIT) fail($sformatf("resumption %0d cycles after a slip, limit %0d", worst, RESUME_LIMIT));
  endfunction

  // Slips by whole code groups: the first error of each slot (old port > new port, C or D and the
  // word after the slip), the word in which two erring slots clear the map, and the frames of
  // another port delivered whole
  function automatic void print_group_slips();
    int total = 0;
    int cleared = 0;
    int exposed = 0;
    int cleared_exposed = 0;
    int steered [2] = '{0, 0};
    int bits_seen [3] = '{0, 0, 0};
    for (int s = 0; s < slip_count; s++) begin
      if (!slip_replayed[s]) continue;
      replay_slots(s);
      total++;
      bits_seen[slip_bits[s] / 10 - 1]++;
      if (slip_steer[s] >= 0) steered[slip_steer[s]]++;
      if (slip_second_kind[s] > 0) exposed++;
      if (slip_clear_word[s] != NO_WORD) begin
        cleared++;
        if (slip_second_kind[s] > 0) cleared_exposed++;
      end
      $display("line_slip: slip %0d by %0d bits on lane %0d, steer %0d, errors %s, clear %s, K28.5 clear %s, set %s, rule %0d, map_cleared %0d (read while due %0d), foreign_frames %0d",
               s, slip_bits[s], slip_lane[s], slip_steer[s], error_text(s), word_text(slip_clear_word[s]), word_text(slip_stray_word[s]),
               word_text(slip_set_word[s]),
               slip_clear_word[s] != NO_WORD, slip_map_cleared[s], slip_map_checked[s], slip_second_kind[s]);
    end
    $display("line_slip: %0d slips by whole code groups (%0d, %0d and %0d by 10, 20 and 30 bits), %0d with two erring slots that clear the map and %0d with one or none; %0d and %0d steered to each",
             total, bits_seen[0], bits_seen[1], bits_seen[2], cleared, total - cleared, steered[1], steered[0]);
    $display("line_slip: %0d of %0d slips by whole code groups expose a whole frame of another port (%0.3f), %0d of %0d where the errors clear the map (%0.3f), %0d of %0d where they do not (%0.3f)",
             exposed, total, total > 0 ? real'(exposed) / real'(total) : 0.0, cleared_exposed, cleared,
             cleared > 0 ? real'(cleared_exposed) / real'(cleared) : 0.0, exposed - cleared_exposed, total - cleared,
             total > cleared ? real'(exposed - cleared_exposed) / real'(total - cleared) : 0.0);
    $display("FIGURE slip_foreign_frames %0d", exceptions_second);
    if (total < 100) fail($sformatf("%0d slips by whole code groups, at least 100 are due", total));
    if (cleared == 0 || cleared == total) fail("the slips by whole code groups do not cover both disparity cases");
  endfunction

  // Slips of running lanes by every bit position, at random points of the traffic
  task automatic run_line_slip();
    int bits [3 * SLIP_ROUNDS];
    int autoneg_round = 4;
    int stop_round = 7;
    int target_round = 3;
    lane_qusgmii = '{0, 1, 1, 0};
    for (int i = 0; i < 39; i++) bits[i] = i + 1;

    // Two more idle rounds slip every lane once by 36 bits, after which three slots of an
    // idle lane can go on decoding valid groups at the old boundary. Only the slip rule
    // moves the boundary then.
    for (int i = 39; i < 3 * SLIP_ROUNDS; i++) bits[i] = 36;
    for (int i = 38; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = bits[i];
      bits[i] = bits[j];
      bits[j] = swap;
    end
    foreach (bits[i]) if (bits[i] == 20) begin
      bits[i] = bits[3 * target_round + 2];
      bits[3 * target_round + 2] = 20;
    end
    for (int p = 0; p < 16; p++) port_slip[p] = -1;

    // Rounds of long frames, idle, mixed and short frames in turn. A mixed round leaves one to three
    // ports of each slipping lane idle. The lane that negotiates is left idle by the round before.
    for (int r = 0; r <= SLIP_ROUNDS; r++) for (int p = 0; p < 16; p++) round_idle[r][p] = 0;
    round_kind[SLIP_ROUNDS] = ROUND_BUSY;

    // Slips by whole code groups leave their lanes idle once resumed
    for (int p = 0; p < 16; p++) round_idle[SLIP_ROUNDS + 1][p] = 1;
    round_kind[SLIP_ROUNDS + 1] = ROUND_IDLE;
    for (int r = 0; r < SLIP_ROUNDS; r++) begin
      round_kind[r] = r == 0 ? ROUND_LONG : (r >= 13 || r % 4 == 1 ? ROUND_IDLE : (r % 4 == 2 ? ROUND_MIXED : ROUND_BUSY));
      for (int n = 0; n < 4; n++) begin
        int idle_count = random_range(1, 3);
        if (n == r % 4) continue;
        for (int q = 0; q < 4; q++) begin
          if (round_kind[r] == ROUND_IDLE) round_idle[r][4 * n + q] = 1;
          if (round_kind[r] == ROUND_MIXED) round_idle[r][4 * n + q] = random_range(0, 3) < idle_count;
        end
      end
    end

    for (int q = 0; q < 4; q++) round_idle[autoneg_round][4 * ((autoneg_round + 1) % 4) + q] = 1;

    bring_up();
    free_counter(RX_IDLE_INSERTS);
    free_counter(RX_IDLE_DELETES);
    free_counter(AN_RESTARTS);
    for (int r = 0; r < SLIP_ROUNDS; r++) run_slip_round(r, bits, autoneg_round, stop_round, target_round);
    // Slips by whole code groups, with fillers of 72 bytes
    filler_longest = 64;
    $display("line_slip: slips by whole code groups on every lane from cycle %0d", cycle);
    fork
      group_slips(0);
      group_slips(1);
      group_slips(2);
      group_slips(3);
    join

    // First frames just after a new slot map, in both formats
    $display("line_slip: first frames after a new slot map on every lane from cycle %0d", cycle);
    fork
      stamp_slips(0);
      stamp_slips(1);
      stamp_slips(2);
      stamp_slips(3);
    join
    for (int format = 0; format < 2; format++) begin
      string name = format ? "QUSGMII" : "QSGMII";
      for (int q = 0; q < 4; q++)
        for (int offset = 0; offset < 7; offset++)
          if (stamp_offsets_seen[format][q][offset] == 0)
            $display("line_slip: no %s frame of port %0d of a lane started %0d words after port 0's /T/", name, q, offset + 11);
    end

    // K28.5 of idles and configuration sets in port 0's slot after a slip
    $display("line_slip: slips into K28.5 on every lane from cycle %0d", cycle);
    fork
      comma_slips(0);
      comma_slips(1);
      comma_slips(2);
      comma_slips(3);
    join

    // Slips that leave port 0's slot the end of another port's idle gap before its /S/
    $display("line_slip: slips before a /S/ of the port reaching port 0's slot on every lane from cycle %0d", cycle);
    fork
      gap_slips(0);
      gap_slips(1);
      gap_slips(2);
      gap_slips(3);
    join
    for (int parity = 0; parity < 2; parity++) begin
      string missed = "";
      for (int distance = 1; distance <= 15; distance++)
        if (gap_slips_seen[parity][distance] == 0) missed = {missed, $sformatf(" %0d", distance)};
      $display("line_slip: slips before a /S/ at the %s parity, words before it not covered:%s", parity ? "other" : "same",
               missed == "" ? " none" : missed);
    end

    // Payload whose codes keep the disparity across a slip by 10 bits
    $display("line_slip: slips under payload that keeps the disparity on lanes 0 and 3 from cycle %0d", cycle);
    fork
      stale_disparity_slip(SLIP_ROUNDS + GROUP_SLIPS + 9, 0);
      stale_disparity_slip(SLIP_ROUNDS + GROUP_SLIPS + 9, 3, 1);
    join
    run_error_clears();

    // No slip is left, so the sync losses are read while the last frames drain
    flush_queues();
    begin
      int entries [$];
      for (int p = 0; p < 16; p++) entries.push_back(counter_entry(p, RX_SYNC_LOSSES));
      check_entries(entries);
    end
    drain(4000);
    print_slips();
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
    if ($value$plusargs("failure_limit=%d", failure_limit)) ;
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
      completion_open[p] = 0;
      link_hold[p] = 0;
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
            test == "autoneg" || test == "errors" || test == "counters" || test == "latency" || test == "pauses" ||
            test == "line_slip" || test == "autoneg_early";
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
  initial begin wait (set_up); if (test == "line_slip") run_line_slip(); end
  initial begin wait (set_up); if (test == "autoneg_early") run_autoneg_early(); end

  initial begin
    // Record the time origin when the receive checkers need it
    wait (cycle == 1);
    for (int p = 0; p < 16; p++) receive_checks[p].time_zero = time_zero;
  end

endmodule
