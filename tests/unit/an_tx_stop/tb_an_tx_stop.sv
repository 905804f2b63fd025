// Configuration stop unit test
`timescale 1ns / 1ps

module tb_an_tx_stop;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  gmii_txd = '0;
  logic [3:0]   gmii_tx_en = '0;
  logic [3:0]   gmii_tx_er = '0;
  logic [127:0] gmii_tx_ts = '0;
  logic [7:0]   port_speed = 8'hAA;
  logic [3:0]   an_send_config = '0;
  logic [63:0]  an_config_word = '0;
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
    .an_send_config(an_send_config),
    .an_config_word(an_config_word),
    .tx_word(tx_word),
    .gmii_tx_ce(gmii_tx_ce),
    .tx_stat_event(tx_stat_event)
  );

  always #4 clk = ~clk;

  // Code groups as bytes
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] D5_6 = 8'hC5;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] D2_2 = 8'h42;

  // Counter indices
  localparam int TX_OCTETS = 1;
  localparam int TX_FRAMES = 7;
  localparam int TX_FRAGMENTS = 9;

  localparam int RING = 8192;
  localparam int FRAME_LENGTH = 32;

  // 5b/6b and 3b/4b codes at negative disparity, bits a and f on the left
  localparam logic [5:0] SIX_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR_MINUS [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [7:0] SPECIALS [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  typedef enum int {
    EXPECT_COMMA,
    EXPECT_IDLE_END,
    EXPECT_CONTROL,
    EXPECT_DATA
  } expect_t;

  // Decode tables by running disparity and code group
  bit         code_valid [2][1024];
  bit         code_control [2][1024];
  logic [7:0] code_value [2][1024];
  bit         code_rd [2][1024];

  // History of the pins and of the decoded line, by edge
  int         cycle = 0;
  bit         sample_en [4][RING];
  bit         sample_ce [4][RING];
  bit         sample_config [4][RING];
  logic [7:0] sample_data [4][RING];
  bit         line_valid [4][RING];
  bit         line_control [4][RING];
  logic [7:0] line_value [4][RING];
  bit         line_rd [4][RING];
  bit         tracking [4];
  bit         running_rd [4];
  int         line_errors = 0;
  int         frame_events [4];
  int         octet_events [4];
  int         fragment_events [4];

  // Stimulus of the present trial
  int         config_from [4] = '{-1, -1, -1, -1};
  int         config_to [4] = '{-1, -1, -1, -1};
  int         frame_at [4] = '{-1, -1, -1, -1};
  int         frame_index [4];
  int         speed_at [4] = '{-1, -1, -1, -1};
  logic [7:0] frame_bytes [4][FRAME_LENGTH];

  int checks = 0;
  int failures = 0;
  int notes = 0;
  int even_parity = 0;
  int latency = 0;
  int checked_upto = 0;

  // Results of the last trial
  bit trial_expect_sent;
  int trial_stop_group;
  int trial_idle_delay;
  int trial_stop_line;
  int trial_request_line;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (notes < 100) $display("an_tx_stop: FAIL %s", what);
      notes++;
    end
  endfunction

  // Encode one symbol at running disparity rd; bit 10 is the disparity after it, bit 0 is a
  function automatic logic [10:0] encode(bit control, logic [7:0] value, bit rd);
    int x;
    int y;
    logic [5:0] six;
    logic [3:0] four;
    bit rd_middle;
    bit rd_end;
    bit alternate;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = (control && x == 28) ? 6'b001111 : SIX_MINUS[x];
    if (rd && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
    rd_middle = ($countones(six) == 3) ? rd : ($countones(six) > 3);
    alternate = control || (rd_middle ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20));
    four = (y == 7 && alternate) ? 4'b0111 : FOUR_MINUS[y];
    if (rd_middle && ($countones(four) != 2 || y == 3)) begin
      four = ~four;
    end else if (control && !rd_middle && $countones(four) == 2 && y != 3) begin
      four = ~four;
    end
    rd_end = ($countones(four) == 2) ? rd_middle : ($countones(four) > 2);
    return {rd_end, four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Turn a group written abcdei fghj into line order, a on bit 0
  function automatic logic [9:0] line_order(logic [9:0] written);
    return {<<{written}};
  endfunction

  function automatic string symbol_name(bit control, logic [7:0] value);
    return $sformatf("%s%0d.%0d", control ? "K" : "D", value[4:0], value[7:5]);
  endfunction

  // Fill the decode tables from the encoder and check it against known groups
  function automatic void build_tables();
    int clashes;
    clashes = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int n = 0; n < 268; n++) begin
        bit control;
        logic [7:0] value;
        logic [10:0] code;
        control = n >= 256;
        value = control ? SPECIALS[n - 256] : 8'(n);
        code = encode(control, value, rd[0]);
        if (code_valid[rd][code[9:0]]) clashes++;
        if ($countones(code[9:0]) < 4 || $countones(code[9:0]) > 6) clashes++;
        code_valid[rd][code[9:0]] = 1'b1;
        code_control[rd][code[9:0]] = control;
        code_value[rd][code[9:0]] = value;
        code_rd[rd][code[9:0]] = code[10];
      end
    end
    check(clashes == 0, "decoder: groups clash or are unbalanced");
    check(encode(1, K28_5, 0) == {1'b1, line_order(10'b001111_1010)}, "decoder: K28.5-");
    check(encode(1, K28_5, 1) == {1'b0, line_order(10'b110000_0101)}, "decoder: K28.5+");
    check(encode(1, K28_1, 0) == {1'b1, line_order(10'b001111_1001)}, "decoder: K28.1-");
    check(encode(1, K28_1, 1) == {1'b0, line_order(10'b110000_0110)}, "decoder: K28.1+");
    check(encode(0, D21_5, 1) == {1'b1, line_order(10'b101010_1010)}, "decoder: D21.5");
    check(encode(0, D5_6, 0) == {1'b0, line_order(10'b101001_0110)}, "decoder: D5.6");
    check(encode(0, D16_2, 1) == {1'b0, line_order(10'b100100_0101)}, "decoder: D16.2+");
    check(encode(0, D2_2, 0) == {1'b1, line_order(10'b101101_0101)}, "decoder: D2.2-");
    check(encode(1, K27_7, 0) == {1'b0, 10'b0001_011011}, "decoder: K27.7-");
    check(encode(1, K29_7, 1) == {1'b1, line_order(10'b010001_0111)}, "decoder: K29.7+");
    check(encode(1, K23_7, 0) == {1'b0, line_order(10'b111010_1000)}, "decoder: K23.7-");
    check(encode(0, 8'hF1, 0) == {1'b1, line_order(10'b100011_0111)}, "decoder: D17.7- alternate");
    check(encode(0, 8'hEB, 1) == {1'b0, line_order(10'b110100_1000)}, "decoder: D11.7+ alternate");
  endfunction

  // Record the pins sampled at this edge and decode the groups on the line
  always @(posedge clk) begin
    int slot;
    logic [9:0] group;
    bit rd;
    slot = cycle % RING;
    for (int p = 0; p < 4; p++) begin
      sample_en[p][slot] = gmii_tx_en[p];
      sample_ce[p][slot] = gmii_tx_ce[p];
      sample_config[p][slot] = an_send_config[p];
      sample_data[p][slot] = gmii_txd[8*p +: 8];
      group = tx_word[10*p +: 10];
      if (!tracking[p] && rst_n && group != '0) begin
        tracking[p] = 1'b1;
        running_rd[p] = 1'b0;
      end
      line_valid[p][slot] = 1'b0;
      line_control[p][slot] = 1'b0;
      line_value[p][slot] = '0;
      if (tracking[p]) begin
        rd = running_rd[p];
        line_valid[p][slot] = code_valid[rd][group];
        line_control[p][slot] = code_control[rd][group];
        line_value[p][slot] = code_value[rd][group];
        if (code_valid[rd][group]) begin
          running_rd[p] = code_rd[rd][group];
        end else begin
          line_errors++;
          if ($countones(group) != 5) running_rd[p] = $countones(group) > 5;
        end
        line_rd[p][slot] = running_rd[p];
      end
      frame_events[p] += int'(tx_stat_event[32*p + TX_FRAMES]);
      octet_events[p] += int'(tx_stat_event[32*p + TX_OCTETS]);
      fragment_events[p] += int'(tx_stat_event[32*p + TX_FRAGMENTS]);
    end
    cycle++;
  end

  // Drive the next edge's pins: configuration by schedule, frame bytes at the strobes
  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      an_send_config[p] <= cycle >= config_from[p] && cycle < config_to[p];
      if (cycle == speed_at[p]) port_speed[2*p +: 2] = 2'b10;
      if (gmii_tx_ce[p]) begin
        if (frame_at[p] >= 0 && cycle >= frame_at[p] && frame_index[p] < FRAME_LENGTH) begin
          gmii_tx_en[p] <= 1'b1;
          gmii_txd[8*p +: 8] <= frame_bytes[p][frame_index[p]];
          frame_index[p]++;
        end else begin
          gmii_tx_en[p] <= 1'b0;
          gmii_txd[8*p +: 8] <= 8'h00;
        end
      end
    end
  end

  function automatic bit even_at(int position);
    return (position % 2) == even_parity;
  endfunction

  function automatic int even_from(int position);
    return even_at(position) ? position : position + 1;
  endfunction

  function automatic bit group_matches(int port, int slot, expect_t kind, logic [7:0] value);
    if (!line_valid[port][slot]) return 1'b0;
    case (kind)
      EXPECT_COMMA: return line_control[port][slot] && line_value[port][slot] == (port == 0 ? K28_1 : K28_5);
      EXPECT_IDLE_END: return !line_control[port][slot] && !line_rd[port][slot]
                              && (line_value[port][slot] == D5_6 || line_value[port][slot] == D16_2);
      EXPECT_CONTROL: return line_control[port][slot] && line_value[port][slot] == value;
      default: return !line_control[port][slot] && line_value[port][slot] == value;
    endcase
  endfunction

  function automatic string expect_name(int port, expect_t kind, logic [7:0] value);
    case (kind)
      EXPECT_COMMA: return port == 0 ? "K28.1" : "K28.5";
      EXPECT_IDLE_END: return "D5.6 or D16.2 ending at negative disparity";
      EXPECT_CONTROL: return symbol_name(1'b1, value);
      default: return symbol_name(1'b0, value);
    endcase
  endfunction

  function automatic string seen_name(int port, int slot);
    if (!line_valid[port][slot]) return "a code or disparity error";
    return symbol_name(line_control[port][slot], line_value[port][slot]);
  endfunction

  // Work out from the recorded pins what the line must carry, and compare it with the line
  function automatic void check_trial(int port, int first_edge, int last_edge, logic [15:0] word,
                                      int frames, int octets, int fragments, string label);
    int config_start;
    int config_stop;
    int first;
    int edges [$];
    logic [7:0] bytes [$];
    int length;
    int start;
    int end_group;
    int idle_after_frame;
    int sets_begin;
    int idle_at;
    bit sent_before;
    bit expect_sent;
    bit seen_sent;
    int from;
    int to;
    expect_t kind [];
    logic [7:0] value [];
    string port_miss;
    string other_miss;

    // Pins of the trial
    config_start = -1;
    config_stop = -1;
    first = -1;
    for (int k = first_edge; k <= last_edge; k++) begin
      int slot;
      slot = k % RING;
      if (config_start < 0 && sample_config[port][slot]) begin
        config_start = k;
      end else if (config_start >= 0 && config_stop < 0 && !sample_config[port][slot]) begin
        config_stop = k;
      end
      if (sample_ce[port][slot]) begin
        if (first < 0 && sample_en[port][slot]) first = k;
        if (first >= 0 && edges.size() == bytes.size()) begin
          edges.push_back(k);
          if (sample_en[port][slot]) bytes.push_back(sample_data[port][slot]);
        end
      end
    end
    length = bytes.size();
    check(config_start < 0 || config_stop > 0, $sformatf("%s: configuration still requested at the end", label));
    check(first < 0 || edges.size() == length + 1, $sformatf("%s: frame still running at the end", label));
    if (first >= 0 && edges[1] - edges[0] > 1) begin
      check(even_at(first + latency), $sformatf("%s: first byte of a frame at a lower speed in an odd position", label));
    end

    // Where the frame, the sets and the idle must fall. The request travels with the bytes.
    start = first + latency;
    end_group = (first >= 0) ? edges[length] + latency : -1;
    idle_after_frame = even_from(end_group + 2);
    sent_before = first >= 0 && (config_start < 0 || first < config_start);
    sets_begin = -1;
    idle_at = -1;
    if (config_start >= 0) begin
      sets_begin = config_start + latency;
      if (sent_before && sets_begin < idle_after_frame) sets_begin = idle_after_frame;
      sets_begin = even_from(sets_begin);
      idle_at = sets_begin;
      while (idle_at < config_stop + latency) idle_at += 4;
    end
    expect_sent = sent_before || (first >= 0 && config_start >= 0 && first >= config_stop && start > idle_at);

    // Expected groups, idles by default
    from = checked_upto;
    to = last_edge + latency;
    check(cycle - from < RING - 8, $sformatf("%s: history too short", label));
    kind = new[to - from];
    value = new[to - from];
    for (int pos = from; pos < to; pos++) begin
      kind[pos - from] = even_at(pos) ? EXPECT_COMMA : EXPECT_IDLE_END;
      value[pos - from] = 8'h00;
    end
    if (config_start >= 0) begin
      for (int pos = sets_begin; pos < idle_at; pos++) begin
        int set;
        set = (pos - sets_begin) / 4;
        case ((pos - sets_begin) % 4)
          0: kind[pos - from] = EXPECT_COMMA;
          1: begin
            kind[pos - from] = EXPECT_DATA;
            value[pos - from] = (set % 2 == 0) ? D21_5 : D2_2;
          end
          2: begin
            kind[pos - from] = EXPECT_DATA;
            value[pos - from] = word[7:0];
          end
          default: begin
            kind[pos - from] = EXPECT_DATA;
            value[pos - from] = word[15:8];
          end
        endcase
      end
    end
    if (expect_sent) begin
      for (int i = 0; i < length; i++) begin
        for (int pos = edges[i] + latency; pos < edges[i + 1] + latency; pos++) begin
          kind[pos - from] = EXPECT_DATA;
          value[pos - from] = bytes[i];
        end
      end
      if (even_at(start)) begin
        kind[start - from] = EXPECT_CONTROL;
        value[start - from] = K27_7;
      end else begin
        kind[start - from] = EXPECT_IDLE_END;
        kind[start + 1 - from] = EXPECT_CONTROL;
        value[start + 1 - from] = K27_7;
      end
      kind[end_group - from] = EXPECT_CONTROL;
      value[end_group - from] = K29_7;
      for (int pos = end_group + 1; pos < idle_after_frame; pos++) begin
        kind[pos - from] = EXPECT_CONTROL;
        value[pos - from] = K23_7;
      end
    end

    // Compare every slot of the window
    seen_sent = 1'b0;
    port_miss = "";
    other_miss = "";
    for (int pos = from; pos < to; pos++) begin
      int slot;
      slot = pos % RING;
      if (line_valid[port][slot] && line_control[port][slot] && line_value[port][slot] == K27_7) seen_sent = 1'b1;
      for (int q = 0; q < 4; q++) begin
        expect_t want;
        logic [7:0] want_value;
        want = (q == port) ? kind[pos - from] : (even_at(pos) ? EXPECT_COMMA : EXPECT_IDLE_END);
        want_value = (q == port) ? value[pos - from] : 8'h00;
        if (!group_matches(q, slot, want, want_value)) begin
          string miss;
          miss = $sformatf("port %0d at line position %0d (%0d from the stop's, %0d from the first byte's): expected %s, seen %s",
                           q, pos, pos - (config_stop + latency), pos - start,
                           expect_name(q, want, want_value), seen_name(q, slot));
          if (q == port && port_miss == "") port_miss = miss;
          if (q != port && other_miss == "") other_miss = miss;
        end
      end
    end

    check(seen_sent == expect_sent, $sformatf("%s: frame %s, expected %s", label,
                                              outcome_name(seen_sent), outcome_name(expect_sent)));
    check(port_miss == "", $sformatf("%s: %s", label, port_miss));
    check(other_miss == "", $sformatf("%s: %s", label, other_miss));
    check(frames == int'(expect_sent) && fragments == int'(expect_sent) && octets == length,
          $sformatf("%s: counted %0d frames, %0d fragments and %0d octets, expected %0d, %0d and %0d", label,
                    frames, fragments, octets, int'(expect_sent), int'(expect_sent), length));

    trial_expect_sent = expect_sent;
    trial_stop_group = (config_start >= 0) ? (config_stop + latency - sets_begin) % 8 : -1;
    trial_idle_delay = (config_start >= 0) ? idle_at - (config_stop + latency) : -1;
    trial_stop_line = config_stop + latency;
    trial_request_line = config_start + latency;
    checked_upto = to;
  endfunction

  function automatic string outcome_name(bit sent);
    if (sent) return "sent";
    return "dropped";
  endfunction

  function automatic string parity_name(int position);
    if (even_at(position)) return "an even";
    return "an odd";
  endfunction

  // Name the first offset whose frame was sent
  function automatic string sent_from(string marks, int first_offset);
    for (int i = 0; i < marks.len(); i++) begin
      if (marks[i] == "s" && i + first_offset > 0) return $sformatf("sent from +%0d", i + first_offset);
      if (marks[i] == "s") return $sformatf("sent from %0d", i + first_offset);
    end
    return "none sent";
  endfunction

  function automatic int next_base();
    return ((cycle + 4 + 39) / 40) * 40;
  endfunction

  // Run one trial on a port and mark its outcome: s sent, d dropped, X wrong
  task automatic run_trial(input int port, input int config_start, input int config_stop, input int first_at,
                           input string label, output byte mark);
    int rate;
    int first_edge;
    int last_edge;
    int frames;
    int octets;
    int fragments;
    int failures_before;
    logic [15:0] word;
    rate = port_speed[2*port + 1] ? 1 : (port_speed[2*port] ? 10 : 100);
    first_edge = cycle + 1;
    word = 16'(16'h4001 + checks * 16'h0139);
    an_config_word[16*port +: 16] = word;
    for (int i = 0; i < FRAME_LENGTH; i++) begin
      frame_bytes[port][i] = (i < 7) ? 8'h55 : (i == 7 ? 8'hD5 : 8'(i * 29 + checks));
    end
    frame_index[port] = 0;
    frame_at[port] = first_at;
    config_from[port] = config_start;
    config_to[port] = config_stop;
    last_edge = config_stop;
    if (first_at + rate * (FRAME_LENGTH + 1) > last_edge) last_edge = first_at + rate * (FRAME_LENGTH + 1);
    last_edge += 24;
    frames = frame_events[port];
    octets = octet_events[port];
    fragments = fragment_events[port];
    while (cycle <= last_edge + latency + 8) @(posedge clk);
    failures_before = failures;
    check_trial(port, first_edge, last_edge, word, frame_events[port] - frames, octet_events[port] - octets,
                fragment_events[port] - fragments, label);
    frame_at[port] = -1;
    config_from[port] = -1;
    config_to[port] = -1;
    if (failures != failures_before) mark = "X";
    else mark = trial_expect_sent ? "s" : "d";
  endtask

  // Count the bytes of the frame sampled from first_at whose strobe is not rate cycles after the last
  function automatic int off_pace(int port, int first_at, int last_edge, int rate);
    int last;
    int count;
    last = -1;
    count = 0;
    for (int k = first_at; k <= last_edge; k++) begin
      if (sample_ce[port][k % RING] && sample_en[port][k % RING]) begin
        if (last >= 0 && k - last != rate) count++;
        last = k;
      end
    end
    return count;
  endfunction

  // Send one frame on a port and return the line position of its /S/ and its first edge
  task automatic measure_start(input int port, input int first_at, output int start, output int first);
    frame_index[port] = 0;
    for (int i = 0; i < FRAME_LENGTH; i++) frame_bytes[port][i] = (i < 7) ? 8'h55 : (i == 7 ? 8'hD5 : 8'(i));
    frame_at[port] = first_at;
    while (cycle <= first_at + FRAME_LENGTH + 40) @(posedge clk);
    frame_at[port] = -1;
    start = -1;
    first = -1;
    for (int k = first_at - 2; k < cycle - 1; k++) begin
      if (first < 0 && sample_en[port][k % RING]) first = k;
      if (start < 0 && line_valid[port][k % RING] && line_control[port][k % RING] && line_value[port][k % RING] == K27_7)
        start = k;
    end
  endtask

  initial begin
    int start_a;
    int start_b;
    int first_a;
    int first_b;
    int sweep_trials;
    int sweep_sent;
    int sweep_failed;
    byte mark;
    string marks;
    string label;

    $display("an_tx_stop: frames offered around the end of configuration sets, ports 0 to 3");
    build_tables();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge clk);

    // Code group parity from the idles' commas
    for (int k = cycle - 8; k < cycle - 1; k++) begin
      if (line_valid[1][k % RING] && line_control[1][k % RING]) even_parity = k % 2;
    end
    begin
      bit commas_even;
      commas_even = 1'b1;
      for (int k = cycle - 40; k < cycle - 1; k++) begin
        for (int p = 0; p < 4; p++) begin
          if (line_control[p][k % RING] != even_at(k)) commas_even = 1'b0;
        end
      end
      check(commas_even, "idles: commas not every second group on every port");
    end

    // Latency from two frames on port 1, one at each parity
    measure_start(1, next_base() + 6, start_a, first_a);
    measure_start(1, next_base() + 7, start_b, first_b);
    latency = (start_a - first_a < start_b - first_b) ? start_a - first_a : start_b - first_b;
    check(start_a >= 0 && start_b >= 0 && even_at(start_a) && even_at(start_b)
          && (start_a - first_a) + (start_b - first_b) == 2 * latency + 1,
          $sformatf("latency: frames sampled at %0d and %0d start at %0d and %0d", first_a, first_b, start_a, start_b));
    $display("an_tx_stop: a byte sampled at edge n is launched on tx_word at edge n + %0d, the /S/ of an odd start one edge later",
             latency - 1);
    checked_upto = cycle - 1;

    // Reference frames without configuration
    marks = "";
    for (int port = 0; port < 4; port++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int base;
        base = next_base();
        label = $sformatf("reference port %0d", port);
        run_trial(port, -1, -1, base + 6 + parity, label, mark);
        marks = $sformatf("%s%c", marks, mark);
      end
    end
    $display("an_tx_stop: reference frames at both parities on ports 0 to 3: %s", marks);

    // Stop of configuration at 1000 Mb/s, first byte from 6 cycles before to 16 after the stop
    sweep_trials = 0;
    sweep_sent = 0;
    sweep_failed = 0;
    for (int port = 0; port < 4; port++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int step = 0; step < 8; step++) begin
          marks = "";
          for (int offset = -6; offset <= 16; offset++) begin
            int base;
            int config_start;
            int config_stop;
            base = next_base();
            config_start = base + 6 + parity;
            config_stop = config_start + 20 + step;
            label = $sformatf("1000 Mb/s port %0d, sets from %0d, stop %0d, first byte %0d from the stop",
                              port, config_start, config_stop, offset);
            run_trial(port, config_start, config_stop, config_stop + offset, label, mark);
            marks = $sformatf("%s%c", marks, mark);
            sweep_trials++;
            sweep_sent += int'(mark == "s");
            sweep_failed += int'(mark == "X");
          end
          $display("an_tx_stop: 1000 Mb/s port %0d, request at %s position, stop at group %0d of a /C%0d/, idle at stop +%0d, first byte -6..+16 cycles from the stop, -6 at %s position: %s, %s",
                   port, parity_name(trial_request_line), trial_stop_group % 4, trial_stop_group / 4 + 1, trial_idle_delay,
                   parity_name(trial_stop_line - 6), marks, sent_from(marks, -6));
        end
      end
    end
    $display("an_tx_stop: stop at 1000 Mb/s: %0d trials, %0d sent, %0d dropped, %0d wrong",
             sweep_trials, sweep_sent, sweep_trials - sweep_sent - sweep_failed, sweep_failed);

    // Frame already running when configuration is requested
    sweep_trials = 0;
    sweep_sent = 0;
    sweep_failed = 0;
    for (int port = 0; port < 4; port++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int first_line;
        marks = "";
        for (int delay = 0; delay <= FRAME_LENGTH + 4; delay++) begin
          int base;
          int first_at;
          int config_stop;
          base = next_base();
          first_at = base + 6 + parity;
          config_stop = (delay > FRAME_LENGTH ? first_at + delay : first_at + FRAME_LENGTH) + 24;
          label = $sformatf("1000 Mb/s port %0d, first byte at %0d, sets requested %0d later", port, first_at, delay);
          run_trial(port, first_at + delay, config_stop, first_at, label, mark);
          first_line = first_at + latency;
          marks = $sformatf("%s%c", marks, mark);
          sweep_trials++;
          sweep_sent += int'(mark == "s");
          sweep_failed += int'(mark == "X");
        end
        $display("an_tx_stop: 1000 Mb/s port %0d, frame from %s position, sets requested 0..%0d cycles after its first byte: %s, %s",
                 port, parity_name(first_line), FRAME_LENGTH + 4, marks, sent_from(marks, 0));
      end
    end
    $display("an_tx_stop: running frames: %0d trials, %0d sent, %0d dropped, %0d wrong",
             sweep_trials, sweep_sent, sweep_trials - sweep_sent - sweep_failed, sweep_failed);

    // Stop of configuration at 100 Mb/s, first byte at the strobes from two before to two after the stop
    @(negedge clk);
    port_speed = 8'h55;
    repeat (300) @(posedge clk);
    sweep_trials = 0;
    sweep_sent = 0;
    sweep_failed = 0;
    for (int port = 0; port < 4; port++) begin
      for (int step = 0; step < 40; step++) begin
        marks = "";
        for (int strobe = -2; strobe <= 2; strobe++) begin
          int base;
          int config_start;
          int config_stop;
          base = next_base();
          config_start = base + 6;
          config_stop = config_start + 20 + step;
          label = $sformatf("100 Mb/s port %0d, sets from %0d, stop %0d, first byte at strobe %0d from the stop",
                            port, config_start, config_stop, strobe);
          run_trial(port, config_start, config_stop, config_stop + 10 * strobe, label, mark);
          marks = $sformatf("%s%c", marks, mark);
          sweep_trials++;
          sweep_sent += int'(mark == "s");
          sweep_failed += int'(mark == "X");
        end
        $display("an_tx_stop: 100 Mb/s port %0d, stop %0d cycles after the request, at group %0d of a /C%0d/, idle at stop +%0d, first byte at strobes -2..+2 from the stop: %s, %s",
                 port, 20 + step, trial_stop_group % 4, trial_stop_group / 4 + 1, trial_idle_delay, marks,
                 sent_from(marks, -2));
      end
    end
    $display("an_tx_stop: stop at 100 Mb/s: %0d trials, %0d sent, %0d dropped, %0d wrong",
             sweep_trials, sweep_sent, sweep_trials - sweep_sent - sweep_failed, sweep_failed);

    // Autonegotiation restart inside a running 100 Mb/s frame: the speed goes to 1000 Mb/s with the
    // request, and the frame must still leave at 100 Mb/s before the sets
    sweep_trials = 0;
    sweep_failed = 0;
    for (int port = 0; port < 4; port++) begin
      for (int step = 0; step < 8; step++) begin
        int base;
        int first_at;
        int restart_at;
        int late;
        base = next_base();
        first_at = base + 6;
        restart_at = first_at + 10 * (3 + 3 * step) + port;
        speed_at[port] = restart_at;
        label = $sformatf("100 Mb/s port %0d, restart %0d cycles after the first byte", port, restart_at - first_at);
        run_trial(port, restart_at, first_at + 10 * FRAME_LENGTH + 40, first_at, label, mark);
        late = off_pace(port, first_at, first_at + 10 * FRAME_LENGTH + 40, 10);
        check(late == 0, $sformatf("%s: %0d of %0d bytes not 10 cycles after the one before", label, late, FRAME_LENGTH - 1));
        sweep_trials++;
        sweep_failed += int'(mark == "X" || late != 0);
        speed_at[port] = -1;
        @(negedge clk);
        port_speed[2*port +: 2] = 2'b01;
        repeat (40) @(posedge clk);
      end
    end
    $display("an_tx_stop: restart inside 100 Mb/s frames: %0d trials, %0d wrong", sweep_trials, sweep_failed);

    check(line_errors == 0, $sformatf("line: %0d code or disparity errors", line_errors));
    $display("an_tx_stop: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $fatal(1, "an_tx_stop: FAIL");
    $display("an_tx_stop: PASS");
    $finish;
  end

endmodule
