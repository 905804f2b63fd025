// Lane transmit unit testbench
`timescale 1ns/1ps

module pcs_lane_tx_tb;

  localparam int LATENCY = 4;
  localparam int RING = 64;
  localparam int MAX_BYTES = 2048;
  localparam int MAX_FRAMES = 4096;

  localparam int PH_1000 = 0;
  localparam int PH_STAMP = 1;
  localparam int PH_SPEEDS = 2;
  localparam int PH_CONFIG = 3;
  localparam int PH_RESET = 4;
  localparam int PH_AFTER = 5;

  logic         clk;
  logic         rst_n;
  logic [31:0]  gmii_txd;
  logic [3:0]   gmii_tx_en;
  logic [3:0]   gmii_tx_er;
  logic [127:0] gmii_tx_ts;
  logic         qusgmii;
  logic [7:0]   port_speed;
  logic [3:0]   an_send_config;
  logic [63:0]  an_config_word;
  logic [39:0]  tx_word;
  logic [3:0]   gmii_tx_ce;
  logic [127:0] tx_stat_event;

  pcs_lane_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // 8b/10b tables of the bench, both columns written out (abcdei, fghj)

  logic [5:0] six_minus [32];
  logic [5:0] six_plus [32];
  logic [3:0] four_minus [8];
  logic [3:0] four_plus [8];
  logic [9:0] k_minus [6];
  logic [9:0] k_plus [6];
  logic [7:0] k_byte [6];

  initial begin
    six_minus[0] = 6'b100111;  six_plus[0] = 6'b011000;
    six_minus[1] = 6'b011101;  six_plus[1] = 6'b100010;
    six_minus[2] = 6'b101101;  six_plus[2] = 6'b010010;
    six_minus[3] = 6'b110001;  six_plus[3] = 6'b110001;
    six_minus[4] = 6'b110101;  six_plus[4] = 6'b001010;
    six_minus[5] = 6'b101001;  six_plus[5] = 6'b101001;
    six_minus[6] = 6'b011001;  six_plus[6] = 6'b011001;
    six_minus[7] = 6'b111000;  six_plus[7] = 6'b000111;
    six_minus[8] = 6'b111001;  six_plus[8] = 6'b000110;
    six_minus[9] = 6'b100101;  six_plus[9] = 6'b100101;
    six_minus[10] = 6'b010101; six_plus[10] = 6'b010101;
    six_minus[11] = 6'b110100; six_plus[11] = 6'b110100;
    six_minus[12] = 6'b001101; six_plus[12] = 6'b001101;
    six_minus[13] = 6'b101100; six_plus[13] = 6'b101100;
    six_minus[14] = 6'b011100; six_plus[14] = 6'b011100;
    six_minus[15] = 6'b010111; six_plus[15] = 6'b101000;
    six_minus[16] = 6'b011011; six_plus[16] = 6'b100100;
    six_minus[17] = 6'b100011; six_plus[17] = 6'b100011;
    six_minus[18] = 6'b010011; six_plus[18] = 6'b010011;
    six_minus[19] = 6'b110010; six_plus[19] = 6'b110010;
    six_minus[20] = 6'b001011; six_plus[20] = 6'b001011;
    six_minus[21] = 6'b101010; six_plus[21] = 6'b101010;
    six_minus[22] = 6'b011010; six_plus[22] = 6'b011010;
    six_minus[23] = 6'b111010; six_plus[23] = 6'b000101;
    six_minus[24] = 6'b110011; six_plus[24] = 6'b001100;
    six_minus[25] = 6'b100110; six_plus[25] = 6'b100110;
    six_minus[26] = 6'b010110; six_plus[26] = 6'b010110;
    six_minus[27] = 6'b110110; six_plus[27] = 6'b001001;
    six_minus[28] = 6'b001110; six_plus[28] = 6'b001110;
    six_minus[29] = 6'b101110; six_plus[29] = 6'b010001;
    six_minus[30] = 6'b011110; six_plus[30] = 6'b100001;
    six_minus[31] = 6'b101011; six_plus[31] = 6'b010100;

    four_minus[0] = 4'b1011; four_plus[0] = 4'b0100;
    four_minus[1] = 4'b1001; four_plus[1] = 4'b1001;
    four_minus[2] = 4'b0101; four_plus[2] = 4'b0101;
    four_minus[3] = 4'b1100; four_plus[3] = 4'b0011;
    four_minus[4] = 4'b1101; four_plus[4] = 4'b0010;
    four_minus[5] = 4'b1010; four_plus[5] = 4'b1010;
    four_minus[6] = 4'b0110; four_plus[6] = 4'b0110;
    four_minus[7] = 4'b1110; four_plus[7] = 4'b0001;

    k_byte[0] = 8'h3C; k_minus[0] = 10'b001111_1001; k_plus[0] = 10'b110000_0110;
    k_byte[1] = 8'hBC; k_minus[1] = 10'b001111_1010; k_plus[1] = 10'b110000_0101;
    k_byte[2] = 8'hF7; k_minus[2] = 10'b111010_1000; k_plus[2] = 10'b000101_0111;
    k_byte[3] = 8'hFB; k_minus[3] = 10'b110110_1000; k_plus[3] = 10'b001001_0111;
    k_byte[4] = 8'hFD; k_minus[4] = 10'b101110_1000; k_plus[4] = 10'b010001_0111;
    k_byte[5] = 8'hFE; k_minus[5] = 10'b011110_1000; k_plus[5] = 10'b100001_0111;
  end

  function automatic int ones(input logic [9:0] v, input int width);
    int n;
    n = 0;
    for (int i = 0; i < width; i++) begin
      n += int'(v[i]);
    end
    return n;
  endfunction

  // Decode one code group at running disparity rd. Returns 0 for a code or disparity error.
  function automatic bit decode(input logic [9:0] slot, inout bit rd, output bit control,
                                output logic [7:0] value);
    logic [9:0] g;
    logic [5:0] six;
    logic [3:0] four;
    int x;
    int y;
    bit rd_mid;
    bit alternate;
    for (int i = 0; i < 10; i++) begin
      g[9 - i] = slot[i];
    end
    six = g[9:4];
    four = g[3:0];
    control = 1'b0;
    value = 8'h00;

    // Specials
    for (int k = 0; k < 6; k++) begin
      if (g == (rd ? k_plus[k] : k_minus[k])) begin
        control = 1'b1;
        value = k_byte[k];
      end
    end

    // Sub-blocks against the column of the present disparity
    if (!control) begin
      x = -1;
      for (int i = 0; i < 32; i++) begin
        if (six == (rd ? six_plus[i] : six_minus[i])) begin
          x = i;
        end
      end
      if (x < 0) begin
        return 1'b0;
      end
    end else begin
      x = 0;
    end
    if (ones({4'b0, six}, 6) > 3) begin
      rd_mid = 1'b1;
    end else if (ones({4'b0, six}, 6) < 3) begin
      rd_mid = 1'b0;
    end else begin
      rd_mid = rd;
    end
    if (!control) begin
      alternate = rd_mid ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20);
      y = -1;
      for (int i = 0; i < 7; i++) begin
        if (four == (rd_mid ? four_plus[i] : four_minus[i])) begin
          y = i;
        end
      end
      if (alternate && four == (rd_mid ? 4'b1000 : 4'b0111)) begin
        y = 7;
      end
      if (!alternate && four == (rd_mid ? four_plus[7] : four_minus[7])) begin
        y = 7;
      end
      if (y < 0) begin
        return 1'b0;
      end
      value = {y[2:0], x[4:0]};
    end
    if (ones({6'b0, four}, 4) > 2) begin
      rd = 1'b1;
    end else if (ones({6'b0, four}, 4) < 2) begin
      rd = 1'b0;
    end else begin
      rd = rd_mid;
    end
    return 1'b1;
  endfunction

  // Settings of the present phase

  int  phase;
  bit  generate_frames;
  bit  short_gaps;
  int  max_payload [4];
  bit  start_errors;
  int  max_errors = 20;
  int  errors;
  longint edge_count;

  // Frames with gmii_tx_er on a start byte: speed (1000, 100, 10 Mb/s), format, and case
  // (first byte at an even start, second byte at an odd start, first byte at an odd start)
  int  start_frames [3][2][3];
  int  start_marked [3][2][3];

  function automatic string format_name(input int f);
    if (f != 0) return "QUSGMII";
    return "QSGMII";
  endfunction

  task automatic report_start_errors();
    string speed_names [3] = '{"1000 Mb/s", "100 Mb/s", "10 Mb/s"};
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < 2; f++) begin
        if (start_frames[s][f][0] + start_frames[s][f][1] + start_frames[s][f][2] == 0) continue;
        $display("START_ERRORS %s %s: first byte at an even start %0d of %0d, second byte at an odd start %0d of %0d, first byte at an odd start %0d of %0d frames with /V/ after /S/",
                 speed_names[s], format_name(f), start_marked[s][f][0], start_frames[s][f][0],
                 start_marked[s][f][1], start_frames[s][f][1], start_marked[s][f][2], start_frames[s][f][2]);
      end
    end
  endtask

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_count, text);
    if (errors > max_errors) begin
      report_start_errors();
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Switch side: frames on GMII, taken when gmii_tx_ce is 1

  logic [7:0] frame_data [4][MAX_BYTES];
  bit         frame_error [4][MAX_BYTES];
  int         frame_length [4];
  int         frame_position [4];
  int         gap_left [4];
  bit         sending [4];
  int         frame_id [4];

  // Expected figures of each generated frame
  int         frame_octets [4][MAX_FRAMES];
  int         frame_error_at [4][MAX_FRAMES];
  int         frame_after_sfd [4][MAX_FRAMES];
  bit         frame_has_error [4][MAX_FRAMES];
  logic [31:0] frame_stamp [4][MAX_FRAMES];
  longint     frame_rise_edge [4][MAX_FRAMES];
  longint     frame_end_edge [4][MAX_FRAMES];

  task automatic build_frame(input int p);
    int preamble;
    int payload;
    int choice;
    bit with_sfd;
    int n;
    int after;
    bit sfd_found;
    preamble = 7 + $urandom_range(0, 1);
    with_sfd = ($urandom_range(0, 9) != 0);
    choice = $urandom_range(0, 19);
    if (choice < 8) begin
      payload = $urandom_range(1, 63);
    end else if (choice < 10) begin
      payload = 64;
    end else if (choice < 12) begin
      payload = $urandom_range(65, 127);
    end else if (choice < 14) begin
      payload = $urandom_range(128, 255);
    end else if (choice < 15) begin
      payload = $urandom_range(256, 511);
    end else if (choice < 16) begin
      payload = $urandom_range(512, 1023);
    end else if (choice < 17) begin
      payload = $urandom_range(1024, 1518);
    end else if (choice < 18) begin
      payload = 1518;
    end else if (choice < 19) begin
      payload = 1519;
    end else begin
      payload = $urandom_range(1520, 1700);
    end
    if (payload > max_payload[p]) begin
      payload = $urandom_range(1, max_payload[p]);
    end
    n = 0;
    for (int i = 0; i < preamble; i++) begin
      frame_data[p][n] = 8'h55;
      frame_error[p][n] = 1'b0;
      n++;
    end
    frame_data[p][n] = with_sfd ? 8'hD5 : 8'h55;
    frame_error[p][n] = 1'b0;
    n++;
    for (int i = 0; i < payload; i++) begin
      frame_data[p][n] = 8'($urandom());
      frame_error[p][n] = 1'b0;
      n++;
    end
    if (start_errors) begin
      frame_error[p][$urandom_range(0, 1)] = 1'b1;
    end else if ($urandom_range(0, 9) == 0) begin
      frame_error[p][$urandom_range(0, n - 1)] = 1'b1;
    end
    frame_length[p] = n;

    // Length after the first 0xD5
    after = 0;
    sfd_found = 1'b0;
    for (int i = 0; i < n; i++) begin
      if (sfd_found) begin
        after++;
      end
      if (frame_data[p][i] == 8'hD5) begin
        sfd_found = 1'b1;
      end
    end
    frame_id[p]++;
    frame_octets[p][frame_id[p] % MAX_FRAMES] = n;
    frame_after_sfd[p][frame_id[p] % MAX_FRAMES] = after;
    frame_has_error[p][frame_id[p] % MAX_FRAMES] = 1'b0;
    frame_error_at[p][frame_id[p] % MAX_FRAMES] = -1;
    for (int i = n - 1; i >= 0; i--) begin
      if (frame_error[p][i]) begin
        frame_has_error[p][frame_id[p] % MAX_FRAMES] = 1'b1;
        frame_error_at[p][frame_id[p] % MAX_FRAMES] = i;
      end
    end
  endtask

  function automatic int pick_gap();
    if (short_gaps && $urandom_range(0, 5) == 0) begin
      return $urandom_range(1, 6);
    end
    return $urandom_range(12, 24);
  endfunction

  // Present the next byte after a taken one
  task automatic advance(input int p);
    if (sending[p]) begin
      frame_position[p]++;
      if (frame_position[p] >= frame_length[p]) begin
        sending[p] = 1'b0;
        gap_left[p] = pick_gap();
      end
    end else if (gap_left[p] > 0) begin
      gap_left[p]--;
    end
    if (!sending[p] && gap_left[p] == 0 && generate_frames) begin
      build_frame(p);
      sending[p] = 1'b1;
      frame_position[p] = 0;
    end
    if (sending[p]) begin
      gmii_tx_en[p] <= 1'b1;
      gmii_tx_er[p] <= frame_error[p][frame_position[p]];
      gmii_txd[8*p +: 8] <= frame_data[p][frame_position[p]];
    end else begin
      gmii_tx_en[p] <= 1'b0;
      gmii_tx_er[p] <= !start_errors && ($urandom_range(0, 15) == 0);
      gmii_txd[8*p +: 8] <= 8'($urandom());
    end
  endtask

  // Records of what was sampled at each edge, for the model

  bit         record_taken [4][RING];
  bit         record_en [4][RING];
  bit         record_er [4][RING];
  logic [7:0] record_data [4][RING];
  bit         record_rise [4][RING];
  int         record_index [4][RING];
  int         record_frame [4][RING];
  bit         record_qusgmii [4][RING];
  bit         record_config [4][RING];
  logic [15:0] record_word [4][RING];
  bit         last_en [4];
  int         byte_index [4];

  // Counter events seen and expected

  int seen_events [4][32];
  int expected_events [4][32];

  function automatic bit driven_event(input int i);
    return (i == 1) || (i == 7) || (i == 8) || (i == 9) || (i >= 25);
  endfunction

  task automatic expect_frame_end(input int p, input int id);
    int after;
    after = frame_after_sfd[p][id % MAX_FRAMES];
    if (frame_has_error[p][id % MAX_FRAMES]) begin
      expected_events[p][8]++;
    end
    if (after < 64) begin
      expected_events[p][9]++;
    end
    if (!frame_has_error[p][id % MAX_FRAMES]) begin
      if (after == 64) expected_events[p][25]++;
      else if (after >= 65 && after <= 127) expected_events[p][26]++;
      else if (after >= 128 && after <= 255) expected_events[p][27]++;
      else if (after >= 256 && after <= 511) expected_events[p][28]++;
      else if (after >= 512 && after <= 1023) expected_events[p][29]++;
      else if (after >= 1024 && after <= 1518) expected_events[p][30]++;
      else if (after > 1518) expected_events[p][31]++;
    end
  endtask

  // Line model of each port

  localparam int M_IDLE = 0;
  localparam int M_CONFIG = 1;
  localparam int M_FRAME = 2;
  localparam int M_END = 3;

  bit         synced [4];
  longint     even_edge [4];
  bit         rd [4];
  bit         rd_before_comma [4];
  int         mode [4];
  bit         idle_done [4];
  bit         pending [4];
  int         config_step [4];
  bit         held_en [4];
  bit         held_er [4];
  logic [7:0] held_data [4];
  int         held_index [4];
  int         held_frame [4];
  bit         held_qusgmii [4];
  longint     held_edge [4];
  int         start_index [4];
  int         current_frame [4];
  bit         start_odd [4];
  bit         start_error [4];
  bit         after_start [4];

  // Byte strobe history
  longint ce_last [4];
  bit     ce_running [4];
  longint speed_change_edge [4];
  logic [1:0] speed_before [4];

  // Tallies for the report
  int         frames_even [4];
  int         frames_odd [4];
  int         frames_dropped_config [4];
  int         frames_dropped_gap [4];
  int         config_sets [4];
  int         groups_checked;
  bit         data_seen [512];
  int         control_seen [2][6];
  int         latency_start_min;
  int         latency_start_max;
  int         latency_end_min;
  int         latency_end_max;

  task automatic note_latency(input bit at_end, input longint value);
    if (at_end) begin
      if (value < latency_end_min) latency_end_min = int'(value);
      if (value > latency_end_max) latency_end_max = int'(value);
    end else begin
      if (value < latency_start_min) latency_start_min = int'(value);
      if (value > latency_start_max) latency_start_max = int'(value);
    end
  endtask

  task automatic model_reset();
    for (int p = 0; p < 4; p++) begin
      synced[p] = 1'b0;
      rd[p] = 1'b0;
      mode[p] = M_IDLE;
      idle_done[p] = 1'b0;
      pending[p] = 1'b0;
      start_error[p] = 1'b0;
      after_start[p] = 1'b0;
      config_step[p] = 0;
      held_en[p] = 1'b0;
      held_er[p] = 1'b0;
      held_data[p] = 8'h00;
      held_index[p] = 0;
      held_frame[p] = 0;
      last_en[p] = 1'b0;
      ce_running[p] = 1'b0;
      for (int i = 0; i < RING; i++) begin
        record_taken[p][i] = 1'b0;
        record_config[p][i] = 1'b0;
      end
    end
  endtask

  // Check the code group of port p launched at edge m
  task automatic check_port(input int p, input longint m);
    logic [9:0] slot;
    bit control;
    logic [7:0] value;
    bit rd_in;
    bit ok;
    bit even;
    int r;
    bit taken;
    bit send_config;
    int expect_kind;
    logic [7:0] expect_value;
    logic [7:0] comma;
    int mode_in;
    logic [15:0] word;
    bit first_after;
    int speed;
    int place;
    int kind;

    slot = tx_word[10*p +: 10];
    comma = (p == 0) ? 8'h3C : 8'hBC;

    // The output register holds zero for a cycle after reset
    if (!synced[p] && slot == '0) begin
      return;
    end
    rd_in = rd[p];
    ok = decode(slot, rd[p], control, value);
    if (!ok) begin
      fail($sformatf("port %0d: group %b is not valid at %s disparity", p, slot, rd_in ? "positive" : "negative"));
      return;
    end
    if (!control) begin
      data_seen[{rd_in, value}] = 1'b1;
    end else begin
      for (int k = 0; k < 6; k++) begin
        if (value == k_byte[k]) control_seen[rd_in][k]++;
      end
    end

    // Take the position of the first comma as even
    if (!synced[p]) begin
      if (!(control && value == comma)) begin
        return;
      end
      synced[p] = 1'b1;
      even_edge[p] = m;
    end
    even = ((m - even_edge[p]) % 2) == 0;

    // What was sampled at the pins LATENCY edges earlier
    if (m < LATENCY + 2) begin
      return;
    end
    r = int'((m - LATENCY) % RING);
    taken = record_taken[p][r];
    send_config = record_config[p][r];
    word = record_word[p][int'((m - 2) % RING)];
    if (taken) begin
      held_en[p] = record_en[p][r];
      held_er[p] = record_er[p][r];
      held_data[p] = record_data[p][r];
      held_index[p] = record_index[p][r];
      held_frame[p] = record_frame[p][r];
      held_qusgmii[p] = record_qusgmii[p][r];
      held_edge[p] = m - LATENCY;
    end

    // Count the octets of every frame sampled, dropped ones included
    if (taken && record_rise[p][r]) begin
      expected_events[p][1] += frame_octets[p][held_frame[p] % MAX_FRAMES];
    end

    // Expected group: kind 0 ends an idle, 1 data, 2 control
    mode_in = mode[p];
    first_after = 1'b0;
    expect_kind = 2;
    expect_value = comma;
    case (mode[p])
      M_IDLE: begin
        if (!even) begin
          expect_kind = 0;
          if (taken && record_rise[p][r]) begin
            if (!send_config) begin
              pending[p] = 1'b1;
              start_odd[p] = 1'b1;
              start_error[p] = held_er[p];
              mode[p] = M_FRAME;
              current_frame[p] = held_frame[p];
              frames_odd[p]++;
              expected_events[p][7]++;
            end else begin
              frames_dropped_config[p]++;
            end
          end
        end else if (taken && record_rise[p][r] && !send_config && idle_done[p]) begin
          expect_value = 8'hFB;
          mode[p] = M_FRAME;
          current_frame[p] = held_frame[p];
          start_index[p] = held_index[p];
          start_odd[p] = 1'b0;
          start_error[p] = held_er[p];
          after_start[p] = 1'b1;
          frames_even[p]++;
          expected_events[p][7]++;
          note_latency(1'b0, m - frame_rise_edge[p][held_frame[p] % MAX_FRAMES]);
        end else begin
          if (taken && record_rise[p][r]) begin
            if (send_config) frames_dropped_config[p]++;
            else frames_dropped_gap[p]++;
          end
          if (send_config) begin
            mode[p] = M_CONFIG;
            config_step[p] = 0;
          end
        end
      end
      M_CONFIG: begin
        if (even && (config_step[p] % 2) == 0 && !send_config) begin
          mode[p] = M_IDLE;
        end else begin
          case ({config_step[p][1:0], !even})
            3'b001: begin expect_kind = 1; expect_value = 8'hB5; end
            3'b101: begin expect_kind = 1; expect_value = 8'h42; end
            3'b010, 3'b110: begin expect_kind = 1; expect_value = word[7:0]; end
            3'b011, 3'b111: begin expect_kind = 1; expect_value = word[15:8]; end
            default: begin
              expect_kind = 2;
              expect_value = comma;
              config_sets[p]++;
            end
          endcase
          if (!even) config_step[p] = (config_step[p] + 1) % 4;
        end
        if (taken && record_rise[p][r]) frames_dropped_config[p]++;
      end
      M_FRAME: begin
        if (pending[p]) begin
          pending[p] = 1'b0;
          expect_value = 8'hFB;
          start_index[p] = held_index[p];
          start_error[p] = start_error[p] || held_er[p];
          after_start[p] = 1'b1;
          note_latency(1'b0, m - frame_rise_edge[p][current_frame[p] % MAX_FRAMES] - 1);
        end else if (!held_en[p]) begin
          expect_value = 8'hFD;
          mode[p] = M_END;
          after_start[p] = 1'b0;
          expect_frame_end(p, current_frame[p]);
          note_latency(1'b1, m - frame_end_edge[p][current_frame[p] % MAX_FRAMES]);
        end else if (held_er[p] || (after_start[p] && start_error[p])) begin
          // The error of the byte that /S/ replaced, or of the dropped first byte, goes out next
          expect_value = 8'hFE;
          first_after = after_start[p];
          after_start[p] = 1'b0;
        end else begin
          first_after = after_start[p];
          after_start[p] = 1'b0;
          expect_kind = 1;
          expect_value = held_data[p];
          if (held_qusgmii[p] && held_index[p] > start_index[p] && held_index[p] <= start_index[p] + 4) begin
            expect_value = frame_stamp[p][current_frame[p] % MAX_FRAMES][8*(held_index[p] - start_index[p] - 1) +: 8];
          end
        end
      end
      default: begin
        expect_value = 8'hF7;
        if (!even) mode[p] = M_IDLE;
      end
    endcase
    if (taken && record_rise[p][r] && mode_in == M_FRAME) begin
      fail($sformatf("port %0d: frame start inside a frame", p));
    end
    if (taken && record_rise[p][r] && mode_in == M_END) frames_dropped_gap[p]++;
    idle_done[p] = (mode_in == M_IDLE) && !even;

    // Idle second half follows the disparity before the comma
    if (expect_kind == 0) begin
      expect_value = rd_before_comma[p] ? 8'hC5 : 8'h50;
    end
    if (control && (value == 8'hBC || value == 8'h3C)) begin
      rd_before_comma[p] = rd_in;
    end

    // Tally the frames whose error sits on a start byte
    if (first_after) begin
      speed = port_speed[2*p +: 2] == 2'b10 ? 0 : (port_speed[2*p +: 2] == 2'b01 ? 1 : 2);
      place = frame_error_at[p][current_frame[p] % MAX_FRAMES];
      kind = -1;
      if (!start_odd[p] && place == 0) kind = 0;
      if (start_odd[p] && place == 1) kind = 1;
      if (start_odd[p] && place == 0) kind = 2;
      if (kind >= 0) begin
        start_frames[speed][held_qusgmii[p]][kind]++;
        if (control && value == 8'hFE) start_marked[speed][held_qusgmii[p]][kind]++;
      end
    end

    if ((expect_kind == 2) != control || expect_value != value) begin
      $display("  frame %0d, byte %0d, /S/ on byte %0d, stamp %h, first byte sampled at edge %0d", current_frame[p], held_index[p], start_index[p], frame_stamp[p][current_frame[p] % MAX_FRAMES], frame_rise_edge[p][current_frame[p] % MAX_FRAMES]);
      fail($sformatf("port %0d mode %0d %s: expected %s %02h, got %s %02h", p, mode_in,
                     even ? "even" : "odd", expect_kind == 2 ? "K" : "D", expect_value,
                     control ? "K" : "D", value));
    end
    groups_checked++;
  endtask

  // Clocked bench processes


  always @(posedge clk) begin
    int r;
    edge_count++;
    r = int'(edge_count % RING);
    for (int p = 0; p < 4; p++) begin
      record_config[p][r] = rst_n ? an_send_config[p] : 1'b0;
      record_word[p][r] = an_config_word[16*p +: 16];
      record_taken[p][r] = 1'b0;
      if (rst_n && gmii_tx_ce[p]) begin
        record_taken[p][r] = 1'b1;
        record_en[p][r] = gmii_tx_en[p];
        record_er[p][r] = gmii_tx_er[p];
        record_data[p][r] = gmii_txd[8*p +: 8];
        record_qusgmii[p][r] = qusgmii;
        record_rise[p][r] = gmii_tx_en[p] && !last_en[p];
        if (gmii_tx_en[p] && !last_en[p]) begin
          byte_index[p] = 0;
          frame_stamp[p][frame_id[p] % MAX_FRAMES] = gmii_tx_ts[32*p +: 32];
          frame_rise_edge[p][frame_id[p] % MAX_FRAMES] = edge_count;
        end else begin
          byte_index[p]++;
        end
        if (!gmii_tx_en[p] && last_en[p]) begin
          frame_end_edge[p][frame_id[p] % MAX_FRAMES] = edge_count;
        end
        record_index[p][r] = byte_index[p];
        record_frame[p][r] = frame_id[p];
        last_en[p] = gmii_tx_en[p];
        advance(p);
      end
    end
    gmii_tx_ts <= {$urandom(), $urandom(), $urandom(), $urandom()};
  end

  // Outputs after each edge
  always @(negedge clk) begin
    if ($isunknown({tx_word, gmii_tx_ce, tx_stat_event})) begin
      fail("unknown output");
    end
    if (!rst_n) begin
      if (tx_word !== '0) fail("tx_word is not zero in reset");
      if (gmii_tx_ce !== '0) fail("gmii_tx_ce is not zero in reset");
      if (tx_stat_event !== '0) fail("events in reset");
    end else begin
      for (int p = 0; p < 4; p++) begin
        check_port(p, edge_count);
        for (int i = 0; i < 32; i++) begin
          if (tx_stat_event[32*p + i]) begin
            seen_events[p][i]++;
            if (!driven_event(i)) fail($sformatf("port %0d: event %0d is not a transmit counter", p, i));
          end
        end

        // Byte strobe spacing
        if (speed_before[p] != port_speed[2*p +: 2]) begin
          speed_change_edge[p] = edge_count;
        end
        speed_before[p] = port_speed[2*p +: 2];
        if (gmii_tx_ce[p]) begin
          if (ce_running[p] && ce_last[p] > speed_change_edge[p] + 1) begin
            case (port_speed[2*p +: 2])
              2'b00: if (edge_count - ce_last[p] != 100) fail($sformatf("port %0d: strobe after %0d", p, edge_count - ce_last[p]));
              2'b01: if (edge_count - ce_last[p] != 10) fail($sformatf("port %0d: strobe after %0d", p, edge_count - ce_last[p]));
              default: if (edge_count - ce_last[p] != 1) fail($sformatf("port %0d: strobe after %0d", p, edge_count - ce_last[p]));
            endcase
          end
          ce_last[p] = edge_count;
          ce_running[p] = 1'b1;
        end else if (port_speed[2*p +: 2] == 2'b10 && edge_count > speed_change_edge[p] + 1 && ce_running[p]) begin
          fail($sformatf("port %0d: no strobe at 1000 Mb/s", p));
        end
      end
    end
  end

  // Phases

  task automatic wait_quiet();
    generate_frames = 1'b0;
    for (int p = 0; p < 4; p++) begin
      while (sending[p]) @(posedge clk);
    end
    repeat (250) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (port_speed[2*p +: 2] == 2'b00) begin
        repeat (300) @(posedge clk);
      end
    end
    @(negedge clk);
  endtask

  task automatic compare_events(input string name);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 32; i++) begin
        if (seen_events[p][i] != expected_events[p][i]) begin
          fail($sformatf("%s: port %0d counter %0d: %0d events, expected %0d", name, p, i,
                         seen_events[p][i], expected_events[p][i]));
        end
      end
      $display("  port %0d: frames %0d, octets %0d, errors %0d, fragments %0d, bins %0d %0d %0d %0d %0d %0d %0d",
               p, seen_events[p][7], seen_events[p][1], seen_events[p][8], seen_events[p][9],
               seen_events[p][25], seen_events[p][26], seen_events[p][27], seen_events[p][28],
               seen_events[p][29], seen_events[p][30], seen_events[p][31]);
    end
  endtask

  task automatic clear_events();
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 32; i++) begin
        seen_events[p][i] = 0;
        expected_events[p][i] = 0;
      end
    end
  endtask

  task automatic run_frames(input int cycles);
    generate_frames = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  // Toggle configuration on every port while frames keep coming
  task automatic run_config(input int cycles);
    int left [4];
    for (int p = 0; p < 4; p++) left[p] = $urandom_range(20, 200);
    generate_frames = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      for (int p = 0; p < 4; p++) begin
        left[p]--;
        if (left[p] == 0) begin
          an_send_config[p] <= !an_send_config[p];
          left[p] = $urandom_range(30, 400);
        end
        if ($urandom_range(0, 40) == 0) begin
          an_config_word[16*p +: 16] <= 16'($urandom());
        end
      end
    end
    an_send_config <= '0;
  endtask

  // Send frames with gmii_tx_er on their first or second byte alone, at each speed and in both
  // formats. Only 1000 Mb/s frames can start in an odd position.
  task automatic run_start_errors();
    logic [1:0] codes [3] = '{2'b10, 2'b01, 2'b00};
    int cycles [3] = '{8000, 14000, 30000};
    int payloads [3] = '{120, 30, 10};
    string names [3] = '{"1000 Mb/s", "100 Mb/s", "10 Mb/s"};
    start_errors = 1'b1;
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < 2; f++) begin
        port_speed = {4{codes[s]}};
        qusgmii = f[0];
        short_gaps = (s == 0);
        for (int p = 0; p < 4; p++) max_payload[p] = payloads[s];
        $display("lane_tx: start errors at %s, %s", names[s], format_name(f));
        run_frames(cycles[s]);
        wait_quiet();
        compare_events($sformatf("start errors at %s", names[s]));
        clear_events();
      end
    end
    start_errors = 1'b0;
    report_start_errors();

    // Every case must be seen and marked by /V/
    for (int s = 0; s < 3; s++) begin
      for (int f = 0; f < 2; f++) begin
        for (int k = 0; k < 3; k++) begin
          if (s == 0 || k == 0) begin
            if (start_frames[s][f][k] == 0) fail($sformatf("start error case %0d not reached at %s", k, names[s]));
          end
          if (start_marked[s][f][k] != start_frames[s][f][k]) begin
            fail($sformatf("%s, %s: %0d of %0d frames of start error case %0d without /V/ after /S/", names[s],
                           format_name(f), start_frames[s][f][k] - start_marked[s][f][k], start_frames[s][f][k], k));
          end
        end
      end
    end
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("start_errors")) max_errors = 2000;
    void'($urandom(seed));
    $display("lane_tx: seed %0d, latency under test %0d", seed, LATENCY);
    latency_start_min = 1000;
    latency_start_max = -1;
    latency_end_min = 1000;
    latency_end_max = -1;
    rst_n = 1'b0;
    gmii_txd = '0;
    gmii_tx_en = '0;
    gmii_tx_er = '0;
    gmii_tx_ts = '0;
    qusgmii = 1'b0;
    port_speed = 8'b10_10_10_10;
    an_send_config = '0;
    an_config_word = {16'h4001, 16'hD801, 16'h1234, 16'h4001};
    short_gaps = 1'b1;
    generate_frames = 1'b0;
    for (int p = 0; p < 4; p++) begin
      max_payload[p] = 1700;
      gap_left[p] = 3;
    end
    model_reset();
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Run the start byte case alone with +start_errors
    if (!$test$plusargs("start_errors")) begin
      $display("lane_tx: phase 1, 1000 Mb/s, QSGMII");
      phase = PH_1000;
      run_frames(30000);
      wait_quiet();
      compare_events("1000 Mb/s");
      clear_events();

      $display("lane_tx: phase 2, 1000 Mb/s, QUSGMII stamps");
      phase = PH_STAMP;
      qusgmii = 1'b1;
      run_frames(30000);
      wait_quiet();
      compare_events("stamps");
      clear_events();

      $display("lane_tx: phase 3, 1000, 100, 10 and 100 Mb/s");
      phase = PH_SPEEDS;
      port_speed = 8'b01_00_01_10;
      max_payload[1] = 200;
      max_payload[2] = 40;
      max_payload[3] = 100;
      short_gaps = 1'b0;
      run_frames(40000);
      wait_quiet();
      compare_events("speeds");
      clear_events();

      $display("lane_tx: phase 4, configuration sets");
      phase = PH_CONFIG;
      port_speed = 8'b10_10_10_10;
      for (int p = 0; p < 4; p++) max_payload[p] = 300;
      short_gaps = 1'b1;
      qusgmii = 1'b0;
      run_config(20000);
      wait_quiet();
      compare_events("configuration");
      clear_events();

      $display("lane_tx: phase 5, reset in mid-frame");
      phase = PH_RESET;
      generate_frames = 1'b1;
      qusgmii = 1'b1;
      repeat (1000 + $urandom_range(0, 200)) @(posedge clk);
      #3;
      rst_n = 1'b0;
      #0.5;
      if (tx_word !== '0 || gmii_tx_ce !== '0) fail("outputs not cleared at once by reset");
      model_reset();
      for (int p = 0; p < 4; p++) begin
        sending[p] = 1'b0;
        gap_left[p] = 30;
        gmii_tx_en[p] <= 1'b0;
      end
      repeat (12) @(posedge clk);
      #1;
      clear_events();
      rst_n = 1'b1;

      $display("lane_tx: phase 6, traffic after reset");
      phase = PH_AFTER;
      run_frames(10000);
      wait_quiet();
      compare_events("after reset");
    end

    $display("lane_tx: phase 7, gmii_tx_er on a start byte at 1000, 100 and 10 Mb/s");
    run_start_errors();

    // Coverage of the code
    begin
      int data_count;
      data_count = 0;
      for (int i = 0; i < 512; i++) data_count += int'(data_seen[i]);
      $display("lane_tx: %0d code groups checked, %0d of 512 data groups (byte, disparity) seen", groups_checked, data_count);
      $display("lane_tx: control groups at negative / positive disparity: K28.1 %0d/%0d K28.5 %0d/%0d K23.7 %0d/%0d K27.7 %0d/%0d K29.7 %0d/%0d K30.7 %0d/%0d",
               control_seen[0][0], control_seen[1][0], control_seen[0][1], control_seen[1][1],
               control_seen[0][2], control_seen[1][2], control_seen[0][3], control_seen[1][3],
               control_seen[0][4], control_seen[1][4], control_seen[0][5], control_seen[1][5]);
      if (data_count != 512 && !$test$plusargs("start_errors")) fail("not every data group was sent");
    end
    for (int p = 0; p < 4; p++) begin
      $display("lane_tx: port %0d: %0d even starts, %0d odd starts, %0d dropped in configuration, %0d dropped after a short gap, %0d configuration sets",
               p, frames_even[p], frames_odd[p], frames_dropped_config[p], frames_dropped_gap[p], config_sets[p]);
      if (frames_even[p] == 0 || frames_odd[p] == 0) fail("both start positions must be seen");
      if ((frames_dropped_config[p] == 0 || config_sets[p] == 0) && !$test$plusargs("start_errors")) fail("configuration not exercised");
    end
    $display("lane_tx: measured latency, /S/ %0d to %0d cycles after the first byte's sample (odd starts: after the second byte's), /T/ %0d to %0d cycles after the sample that ends the frame",
             latency_start_min, latency_start_max, latency_end_min, latency_end_max);
    if (latency_start_min != LATENCY || latency_start_max != LATENCY || latency_end_min != LATENCY || latency_end_max != LATENCY) begin
      fail("latency is not constant");
    end
    $display("FIGURE tx_latency_cycles %0d", latency_start_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #3200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
