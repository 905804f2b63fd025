// Slip window bench
//
// Measures, on the lane receive path as it is, how far apart the slots' first
// disparity errors fall after a line slip by 10, 20 or 30 bits, and how often a
// planned rule would fire: clear the slot map in any cycle in which two or more
// slots are "erring", that is in SYNC_ACQUIRED_2 to SYNC_ACQUIRED_4A
// (state[3] & |state[2:0] of each slot's pcs_rx_sync). The rule is only
// monitored here; nothing in the RTL is changed.
//
// Line model. Pin bit x of the word stream carries line bit x - d, where the
// line is the four ports' code groups interleaved one a port per 40-bit word
// (port p in bits [10p+9:10p], a..j upward, as tests/unit/lane_rx builds it) and
// d (0 to 39) is the shift. A slip by k bits at pin bit x_s sets d to (d + k) mod
// 40 from x_s on: where d grows, k bits are sent twice; where it wraps, 40 - k
// bits are lost. Either way the boundary (d mod 10) stays and the ports move by
// k/10 slots. Slips fall on a code group boundary at a random slot position,
// except in class "midgroup", where they fall on a random bit inside a group,
// so that one group of one slot is made of two groups' pieces.
//
// Words are counted from the slip: word 0 is the aligned word that holds the
// first group after the slip. A decoder output seen after clock edge e belongs
// to aligned word e - 3.
//
// Plusargs: +seed=N, +summary=FILE, +csv=FILE (one line a slot and slip),
// +slips=N (slips per amount and class, default 1000), +iso=N (isolated single bit
// errors, default 2000), +bursts=N (isolated 2- to 8-bit bursts, default 1000),
// +rate_words=N (words of the 1e-3 run, default 1000000; the 1e-2 run takes a
// fifth), +rates=0 to skip the false-clear runs, +burn=N (draw N random numbers
// first, for another path from the same seed), +trace=N and +trace_len=N to
// print the slots around slip N.
`timescale 1ns / 10ps

module tb_slip_window;

  import pcs_pkg::*;

  localparam int RING = 8192;
  localparam int WINDOW = 64;
  localparam int NCLASS = 5;
  localparam int LEAD = 84;
  localparam int TIMEOUT = 6000;
  localparam int TBINS = 8192;
  localparam int NBUCKET = 9;

  localparam int C_RANDOM = 0;
  localparam int C_DATA = 1;
  localparam int C_IDLE = 2;
  localparam int C_MIXED = 3;
  localparam int C_MID = 4;

  localparam int L_IDLE = 0;
  localparam int L_FRAME = 1;
  localparam int L_END = 2;

  localparam logic [3:0] SYNC_ACQUIRED_1 = 4'b1000;
  localparam logic [3:0] COMMA_DETECT_1 = 4'b0001;

  // Design under test
  logic        lane_clk = 1'b0;
  logic        datapath_rst_n = 1'b0;
  logic        pointer_rst_n = 1'b0;
  logic        align_rst_n = 1'b0;
  logic [39:0] rx_word = '0;
  logic        qusgmii = 1'b0;
  logic [7:0]  port_speed = 8'hAA;
  logic [3:0]  port_negotiating = 4'h0;
  logic [35:0] rd_ptr_gray = '0;
  logic [3:0]  ram_write_enable;
  logic [31:0] ram_write_addr;
  logic [63:0] ram_write_data;
  logic [35:0] wr_ptr_gray;
  logic [3:0]  sof_toggle;
  logic [1:0]  heartbeat_gray;
  logic        status_boundary_locked;
  logic        status_slot_map_valid;
  logic [3:0]  status_offset;
  logic [1:0]  status_slot0;
  logic [3:0]  status_port_sync;

  pcs_lane_rx dut (.*);

  always #4 lane_clk = ~lane_clk;

  // Hierarchical taps on the four slots: sync state (after the group), the
  // decoder's error outputs and the sync status under which that group arrived
  logic [3:0] sync_state [4];
  logic [3:0] slot_in_sync;
  logic [3:0] slot_disparity_error;
  logic [3:0] slot_code_error;
  logic       align_moved;

  assign sync_state[0] = dut.g_slot[0].u_sync.state;
  assign sync_state[1] = dut.g_slot[1].u_sync.state;
  assign sync_state[2] = dut.g_slot[2].u_sync.state;
  assign sync_state[3] = dut.g_slot[3].u_sync.state;
  assign slot_in_sync = {dut.g_slot[3].u_sync.in_sync, dut.g_slot[2].u_sync.in_sync,
                         dut.g_slot[1].u_sync.in_sync, dut.g_slot[0].u_sync.in_sync};
  assign slot_disparity_error = {dut.g_slot[3].u_decode.disparity_error, dut.g_slot[2].u_decode.disparity_error,
                                 dut.g_slot[1].u_decode.disparity_error, dut.g_slot[0].u_decode.disparity_error};
  assign slot_code_error = {dut.g_slot[3].u_decode.code_error, dut.g_slot[2].u_decode.code_error,
                            dut.g_slot[1].u_decode.code_error, dut.g_slot[0].u_decode.code_error};
  assign align_moved = dut.u_align.moved;

  logic [3:0] trace_rd;
  logic [7:0] trace_sym [4];
  assign trace_rd = {dut.g_slot[3].u_decode.disparity_positive, dut.g_slot[2].u_decode.disparity_positive,
                     dut.g_slot[1].u_decode.disparity_positive, dut.g_slot[0].u_decode.disparity_positive};
  assign trace_sym[0] = dut.g_slot[0].u_decode.symbol;
  assign trace_sym[1] = dut.g_slot[1].u_decode.symbol;
  assign trace_sym[2] = dut.g_slot[2].u_decode.symbol;
  assign trace_sym[3] = dut.g_slot[3].u_decode.symbol;
  int trace_slip = -1;
  int trace_len = 24;

  // A comma decoded in sync that leaves the slot in sync: the slot's group parity
  // agrees with its port's
  logic [3:0] slot_control;
  assign slot_control = {dut.g_slot[3].u_decode.control, dut.g_slot[2].u_decode.control,
                         dut.g_slot[1].u_decode.control, dut.g_slot[0].u_decode.control};

  // ---------------------------------------------------------------------------
  // 8b/10b encoder, from the sub-block rules (rewritten after tests/unit/lane_rx)

  function automatic logic [5:0] six_minus(input int x);
    case (x)
      0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;   3: return 6'b110001;
      4: return 6'b110101;   5: return 6'b101001;   6: return 6'b011001;   7: return 6'b111000;
      8: return 6'b111001;   9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
      12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
      16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
      20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
      24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
      28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_minus(input int y);
    case (y)
      0: return 4'b1011;  1: return 4'b1001;  2: return 4'b0101;  3: return 4'b1100;
      4: return 4'b1101;  5: return 4'b1010;
      default: return 4'b0110;
    endcase
  endfunction

  function automatic logic [3:0] k28_four_minus(input int y);
    case (y)
      0: return 4'b1011;  1: return 4'b0110;  2: return 4'b1010;  3: return 4'b1100;
      4: return 4'b1101;  5: return 4'b0101;  6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] value);
    int count = 0;
    for (int i = 0; i < 10; i++) count += int'(value[i]);
    return count;
  endfunction

  function automatic logic after_six(input logic [5:0] six, input logic rd);
    int count = ones({4'b0, six});
    if (count > 3 || six == 6'b000111) return 1'b1;
    if (count < 3 || six == 6'b111000) return 1'b0;
    return rd;
  endfunction

  function automatic logic after_four(input logic [3:0] four, input logic rd);
    int count = ones({6'b0, four});
    if (count > 2 || four == 4'b0011) return 1'b1;
    if (count < 2 || four == 4'b1100) return 1'b0;
    return rd;
  endfunction

  // a..j on bits 0..9
  function automatic logic [9:0] join_code(input logic [5:0] six, input logic [3:0] four);
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  function automatic logic [9:0] encode(input logic [7:0] value, input logic k, input logic rd);
    int x = int'(value[4:0]);
    int y = int'(value[7:5]);
    logic [5:0] six;
    logic [3:0] four;
    logic rd4;
    logic alternate;
    if (k && x == 28) begin
      six = rd ? 6'b110000 : 6'b001111;
    end else begin
      six = six_minus(x);
      if (rd && (ones({4'b0, six}) != 3 || x == 7)) six = ~six;
    end
    rd4 = after_six(six, rd);
    if (k && x == 28) begin
      four = k28_four_minus(y);
      if (rd4) four = ~four;
    end else if (k) begin
      four = rd4 ? 4'b1000 : 4'b0111;
    end else if (y == 7) begin
      alternate = rd4 ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20);
      four = alternate ? 4'b0111 : 4'b1110;
      if (rd4) four = ~four;
    end else begin
      four = four_minus(y);
      if (rd4 && (ones({6'b0, four}) != 2 || four == 4'b1100)) four = ~four;
    end
    return join_code(six, four);
  endfunction

  function automatic logic disparity_after(input logic [9:0] code, input logic rd);
    logic [5:0] six = {code[0], code[1], code[2], code[3], code[4], code[5]};
    logic [3:0] four = {code[6], code[7], code[8], code[9]};
    return after_four(four, after_six(six, rd));
  endfunction

  int bench_errors = 0;

  function automatic void bench_fail(input string message);
    bench_errors++;
    if (bench_errors <= 20) $display("slip_window: BENCH ERROR: %s", message);
  endfunction

  task automatic check_encoder();
    if (encode(8'hBC, 1, 0) != join_code(6'b001111, 4'b1010)) bench_fail("encoder K28.5 RD-");
    if (encode(8'hBC, 1, 1) != join_code(6'b110000, 4'b0101)) bench_fail("encoder K28.5 RD+");
    if (encode(8'h3C, 1, 0) != join_code(6'b001111, 4'b1001)) bench_fail("encoder K28.1 RD-");
    if (encode(8'hFB, 1, 0) != join_code(6'b110110, 4'b1000)) bench_fail("encoder K27.7 RD-");
    if (encode(8'hFD, 1, 1) != join_code(6'b010001, 4'b0111)) bench_fail("encoder K29.7 RD+");
    if (encode(8'h50, 0, 1) != join_code(6'b100100, 4'b0101)) bench_fail("encoder D16.2 RD+");
    if (encode(8'hC5, 0, 0) != join_code(6'b101001, 4'b0110)) bench_fail("encoder D5.6 RD-");
    if (encode(8'hF1, 0, 0) != join_code(6'b100011, 4'b0111)) bench_fail("encoder D17.7 RD-");
    if (encode(8'hEB, 0, 1) != join_code(6'b110100, 4'b1000)) bench_fail("encoder D11.7 RD+");
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 256; v++) begin
        logic [9:0] code = encode(8'(v), 1'b0, 1'(rd));
        if (ones(code) != 5 && disparity_after(code, 1'(rd)) == 1'(rd)) bench_fail($sformatf("encoder flip %h", v));
        if (ones(code) < 4 || ones(code) > 6) bench_fail($sformatf("encoder balance %h", v));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic: four ports of 1000 Mb/s, each with its own running disparity.
  // Frames: /S/, six 0x55, 0xD5, random bytes, 64 to 600 groups from /S/ to the
  // last data byte, then /T/R/ (and /R/ to end on an even position). Gaps: 12 to 40
  // idle groups, /I1/ or /I2/ by the running disparity; port 0 sends K28.1.
  // A targeted slip asks each port for idle or frame over a window of line words.

  logic [39:0] line_word [RING];
  logic [3:0]  line_rd_in [RING];
  logic [3:0]  line_rd_out [RING];
  logic [7:0]  line_label [RING];
  longint      gen_w = 0;

  int     mode [4];          // 0 gap, 1 frame, 2 frame end
  longint f_start [4];
  int     f_len [4];
  int     f_pos [4];
  int     tail_len [4];
  int     tail_pos [4];
  int     gap_left [4];
  bit     idle_one [4];
  logic   port_rd [4];
  int     req_kind [4];      // 0 none, 1 idle, 2 frame
  longint req_from [4];
  longint req_to [4];
  int     frames_started = 0;
  int     long_frames = 0;

  task automatic reset_traffic();
    gen_w = 0;
    for (int p = 0; p < 4; p++) begin
      mode[p] = 0;
      gap_left[p] = 40 + 2 * p;
      port_rd[p] = 1'b0;
      req_kind[p] = 0;
    end
  endtask

  function automatic void start_gap(input int p, input longint w);
    gap_left[p] = 12 + 2 * int'($urandom_range(0, 14));
    if (req_kind[p] == 2 && w <= req_to[p] && w + gap_left[p] > req_from[p]) begin
      longint room = req_from[p] - w;
      if (room % 2 != 0) room--;
      gap_left[p] = (room < 12) ? 12 : int'(room);
    end
  endfunction

  function automatic void gap_end(input int p, input longint w);
    int flen = int'($urandom_range(64, 600));
    if (req_kind[p] == 1 && w <= req_to[p]) begin
      longint room = req_from[p] - 4 - w;
      if (room >= 64) begin
        if (flen > room) flen = int'(room);
      end else begin
        longint extend = req_to[p] - w + 1;
        if (extend % 2 != 0) extend++;
        gap_left[p] = int'(extend) + 2 * int'($urandom_range(0, 8));
        return;
      end
    end else if (req_kind[p] == 2 && w <= req_to[p]) begin
      longint need = req_to[p] - w + 1;
      if (flen < need) flen = int'(need) + int'($urandom_range(0, 32));
    end
    mode[p] = 1;
    f_start[p] = w;
    f_len[p] = flen;
    f_pos[p] = 0;
    frames_started++;
  endfunction

  function automatic void gen_group(input int p, input longint w, output logic [9:0] code, output int label);
    logic [7:0] value;
    logic k;
    if (mode[p] == 0 && gap_left[p] <= 0) begin
      if (w % 2 != 0) bench_fail($sformatf("port %0d gap ends at an odd position", p));
      gap_end(p, w);
    end
    case (mode[p])
      0: begin
        if (w % 2 == 0) begin
          value = (p == 0) ? K28_1 : K28_5;
          k = 1'b1;
          idle_one[p] = port_rd[p];
        end else begin
          value = idle_one[p] ? D5_6 : D16_2;
          k = 1'b0;
        end
        gap_left[p]--;
        label = L_IDLE;
      end
      1: begin
        k = 1'b0;
        if (f_pos[p] == 0) begin
          value = K27_7;
          k = 1'b1;
        end else if (f_pos[p] < 7) begin
          value = 8'h55;
        end else if (f_pos[p] == 7) begin
          value = 8'hD5;
        end else begin
          value = 8'($urandom());
        end
        f_pos[p]++;
        label = L_FRAME;
        if (f_pos[p] >= f_len[p]) begin
          if (f_len[p] > 640) long_frames++;
          mode[p] = 2;
          tail_pos[p] = 0;
          tail_len[p] = (f_len[p] % 2 != 0) ? 3 : 2;
        end
      end
      default: begin
        value = (tail_pos[p] == 0) ? K29_7 : K23_7;
        k = 1'b1;
        label = L_END;
        tail_pos[p]++;
        if (tail_pos[p] >= tail_len[p]) begin
          mode[p] = 0;
          start_gap(p, w + 1);
        end
      end
    endcase
    code = encode(value, k, port_rd[p]);
    port_rd[p] = disparity_after(code, port_rd[p]);
  endfunction

  function automatic void gen_line_word();
    int idx = int'(gen_w % RING);
    for (int p = 0; p < 4; p++) begin
      logic [9:0] code;
      int label;
      line_rd_in[idx][p] = port_rd[p];
      gen_group(p, gen_w, code, label);
      line_word[idx][10 * p +: 10] = code;
      line_rd_out[idx][p] = port_rd[p];
      line_label[idx][2 * p +: 2] = 2'(label);
    end
    gen_w++;
  endfunction

  // Ask port p for idle (1) or frame (2) over line words [from, to]
  function automatic void request(input int p, input int kind, input longint from, input longint to);
    req_kind[p] = kind;
    req_from[p] = from;
    req_to[p] = to;
    if (mode[p] == 1) begin
      if (kind == 1) begin
        longint limit = from - 4 - f_start[p];
        if (f_len[p] > limit) begin
          int shorter = int'(limit);
          if (shorter < 64) shorter = 64;
          if (shorter < f_pos[p] + 1) shorter = f_pos[p] + 1;
          f_len[p] = shorter;
        end
      end else if (f_start[p] + f_len[p] - 1 < to) begin
        f_len[p] = int'(to - f_start[p] + 1) + int'($urandom_range(0, 32));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pins

  int          shift_d;          // current shift d
  int          offset_o;         // boundary, d mod 10
  bit          slip_pending = 1'b0;
  longint      slip_x;
  int          slip_d_old;
  int          slip_d_new;
  longint      built_n = -1;
  logic [39:0] flip_carry = '0;

  // Bit errors: one at a given aligned word, or at a rate per group per slot
  bit          one_pending = 1'b0;
  longint      one_word;
  int          one_slot;
  int          one_bit;
  int          one_len = 1;        // burst: bits one_bit to one_bit + one_len - 1 of the aligned word, ends flipped
  int unsigned rate_threshold = 0;
  bit          rate_on = 1'b0;
  longint      inj_word [$];
  int          inj_slot [$];

  function automatic logic line_bit(input longint y);
    if (y < 0) return 1'b0;
    return line_word[int'((y / 40) % RING)][int'(y % 40)];
  endfunction

  function automatic logic [39:0] line_at(input longint w);
    if (w < 0) return '0;
    return line_word[int'(w % RING)];
  endfunction

  function automatic void flip_group(input int s, input int b, inout logic [39:0] mask);
    int pos = 10 * s + offset_o + b;
    if (pos < 40) mask[pos] = ~mask[pos];
    else flip_carry[pos - 40] = ~flip_carry[pos - 40];
  endfunction

  function automatic logic [39:0] build_pin(input longint n);
    logic [39:0] value;
    logic [39:0] mask;
    if (n != built_n + 1) bench_fail($sformatf("pin word %0d built after %0d", n, built_n));
    built_n = n;
    while (gen_w <= n + 1) gen_line_word();
    if (slip_pending && slip_x < 40 * (n + 1)) begin
      for (int i = 0; i < 40; i++) begin
        longint x = 40 * n + i;
        value[i] = line_bit(x - ((x >= slip_x) ? slip_d_new : shift_d));
      end
      shift_d = slip_d_new;
      slip_pending = 1'b0;
    end else begin
      logic [79:0] pair = {line_at(n), line_at(n - 1)};
      value = pair[40 - shift_d +: 40];
    end
    // Bit errors on aligned word n, whose groups may reach into pin word n + 1
    mask = flip_carry;
    flip_carry = '0;
    if (one_pending && one_word == n) begin
      if (one_len <= 1) begin
        flip_group(one_slot, one_bit, mask);
      end else begin
        for (int i = 0; i < one_len; i++) begin
          if (i == 0 || i == one_len - 1 || $urandom_range(0, 1) == 1) begin
            int pos = offset_o + one_bit + i;
            if (pos < 40) mask[pos] = ~mask[pos];
            else flip_carry[pos - 40] = ~flip_carry[pos - 40];
          end
        end
      end
      inj_word.push_back(n);
      inj_slot.push_back(one_slot);
      one_pending = 1'b0;
    end
    if (rate_on) begin
      for (int s = 0; s < 4; s++) begin
        if ($urandom() < rate_threshold) begin
          flip_group(s, int'($urandom_range(0, 9)), mask);
          inj_word.push_back(n);
          inj_slot.push_back(s);
        end
      end
    end
    return value ^ mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor

  int edge_index = 0;

  always @(posedge lane_clk) edge_index = edge_index + 1;

  bit         running = 1'b0;
  logic [3:0] prev_state [4];
  bit         prev_fire = 1'b0;
  bit         prev_map = 1'b0;
  logic [3:0] prev_offset = '0;

  // Per slip
  bit     slip_mon = 1'b0;
  longint slip_m;              // aligned word of the slip (word 0)
  int     fd [4];              // first disparity error in sync
  int     fc [4];              // first code error in sync
  int     fe [4];              // first word erring
  int     fl [4];              // first word out of sync after having been in sync
  logic [3:0] fl_state [4];
  int     fire_first;
  int     fire_edges;
  int     fire_cycles;
  int     fire_last;
  int     first_new [4];       // word of the slot's first group after the slip
  int     slip_k;
  int     slip_class;
  int     late_fires;
  int     map_clear;
  int     settle_word;
  int     moves;
  int     pre_errors;
  int     not_clean;
  logic [3:0] comma_ok;
  bit     info_done;
  bit     rdd [4];
  bit     pflip [4];
  int     old_port [4];
  int     new_port [4];
  int     old_label [4];
  int     new_label [4];

  // Baseline and false-clear counters
  int     base_errors = 0;
  int     base_fires = 0;
  int     inj_phase = 0;
  longint phase_start;
  int     ph_fires;
  int     ph_losses;
  int     ph_map_falls;
  int     ph_bad_groups;
  int     ph_fire_words;
  byte    word_log [];           // {bad[3:0], erring[3:0]} per word of a rate run
  bit     fire_log [];

  function automatic void compute_slot_info();
    for (int s = 0; s < 4; s++) begin
      longint base = 10 * s + offset_o;
      longint m_last = (slip_x - 10 - base) / 40;
      longint m_first = (slip_x - base + 39) / 40;
      longint y_old = 40 * m_last + base - slip_d_old;
      longint y_new = 40 * m_first + base - slip_d_new;
      longint w_old = y_old / 40;
      longint w_new = y_new / 40;
      int p_old = int'((y_old % 40) / 10);
      int p_new = int'((y_new % 40) / 10);
      logic rd_old = line_rd_out[int'(w_old % RING)][p_old];
      logic rd_new = line_rd_in[int'(w_new % RING)][p_new];
      if (y_old % 10 != 0 || y_new % 10 != 0) bench_fail("slot position off the group boundary");
      if (p_old != (s - slip_d_old / 10 + 4) % 4 || p_new != (s - slip_d_new / 10 + 4) % 4) begin
        bench_fail($sformatf("slot %0d: ports %0d to %0d, shift %0d to %0d", s, p_old, p_new, slip_d_old, slip_d_new));
      end
      old_port[s] = p_old;
      if (first_new[s] != int'(m_first - slip_m)) bench_fail("first new word");
      new_port[s] = p_new;
      rdd[s] = (rd_old != rd_new);
      pflip[s] = (((w_new - w_old) - (m_first - m_last)) % 2) != 0;
      old_label[s] = int'(line_label[int'(w_old % RING)][2 * p_old +: 2]);
      new_label[s] = int'(line_label[int'(w_new % RING)][2 * p_new +: 2]);
    end
    info_done = 1'b1;
  endfunction

  function automatic void monitor();
    longint m = longint'(edge_index) - 3;
    logic [3:0] erring;
    logic [3:0] bad;
    int count = 0;
    bit fire;
    for (int s = 0; s < 4; s++) begin
      erring[s] = sync_state[s][3] & |sync_state[s][2:0];
      bad[s] = slot_in_sync[s] & (slot_disparity_error[s] | slot_code_error[s]);
      count += int'(erring[s]);
    end
    fire = (count >= 2);
    if (slip_mon) begin
      longint r = m - slip_m;
      if (r >= 0) begin
        for (int s = 0; s < 4; s++) begin
          if (slot_in_sync[s] && slot_disparity_error[s] && fd[s] < 0) fd[s] = int'(r);
          if (slot_in_sync[s] && slot_code_error[s] && fc[s] < 0) fc[s] = int'(r);
          if (erring[s] && fe[s] < 0) fe[s] = int'(r);
          if (prev_state[s][3] && !sync_state[s][3] && fl[s] < 0) begin
            fl[s] = int'(r);
            fl_state[s] = sync_state[s];
          end
        end
        if (fire && fire_first < 0) fire_first = int'(r);
        if (fire && !prev_fire) begin
          if (r < WINDOW) fire_edges++;
          else late_fires++;
        end
        if (map_clear < 0 && !(status_slot_map_valid && status_slot0 == 2'(slip_d_old / 10))) map_clear = int'(r);
        if (r < WINDOW && fire) begin
          fire_cycles++;
          fire_last = int'(r);
        end
        if (status_offset != prev_offset || align_moved) moves++;
        if (r == 6 && !info_done) compute_slot_info();
        for (int s = 0; s < 4; s++) begin
          if (r >= first_new[s] && slot_in_sync[s] && slot_control[s] && (trace_sym[s] == K28_5 || trace_sym[s] == K28_1) &&
              sync_state[s][3]) comma_ok[s] = 1'b1;
        end
        if (n_csv == trace_slip && r < trace_len && r >= 0) begin
          string t = $sformatf("trace slip %0d word %0d map %0b slot0 %0d |", n_csv, r, status_slot_map_valid, status_slot0);
          for (int s = 0; s < 4; s++) begin
            t = {t, $sformatf(" s%0d st %h sync %0b de %0b ce %0b rd+ %0b sym %h |", s, sync_state[s], slot_in_sync[s],
                               slot_disparity_error[s], slot_code_error[s], trace_rd[s], trace_sym[s])};
          end
          $display("%s", t);
        end
      end else begin
        if (|bad || fire) pre_errors++;
        if (r == -1) begin
          for (int s = 0; s < 4; s++) if (sync_state[s] != SYNC_ACQUIRED_1) not_clean++;
        end
        if (n_csv == trace_slip && r > -100) begin
          string t = $sformatf("trace slip %0d word %0d map %0b slot0 %0d |", n_csv, r, status_slot_map_valid, status_slot0);
          for (int s = 0; s < 4; s++) begin
            t = {t, $sformatf(" s%0d st %h sync %0b de %0b ce %0b rd+ %0b sym %h |", s, sync_state[s], slot_in_sync[s],
                               slot_disparity_error[s], slot_code_error[s], trace_rd[s], trace_sym[s])};
          end
          $display("%s", t);
        end
      end
    end else if (running && inj_phase == 0 && status_slot_map_valid) begin
      if (|bad) base_errors++;
      if (fire && !prev_fire) base_fires++;
    end
    if (inj_phase != 0) begin
      longint r = m - phase_start;
      if (fire && !prev_fire) ph_fires++;
      if (fire) ph_fire_words++;
      for (int s = 0; s < 4; s++) begin
        if (prev_state[s][3] && !sync_state[s][3]) ph_losses++;
        if (bad[s]) ph_bad_groups++;
      end
      if (prev_map && !status_slot_map_valid) ph_map_falls++;
      if (inj_phase == 2 && r >= 0 && r < word_log.size()) begin
        word_log[r] = byte'({bad, erring});
        fire_log[r] = fire;
      end
    end
    for (int s = 0; s < 4; s++) prev_state[s] = sync_state[s];
    prev_fire = fire;
    prev_map = status_slot_map_valid;
    prev_offset = status_offset;
  endfunction

  always @(negedge lane_clk) begin
    if (running) begin
      rx_word <= build_pin(longint'(edge_index) + 1);
      rd_ptr_gray <= wr_ptr_gray;
      monitor();
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics, per slip amount (10, 20, 30 bits) and class

  string class_name [NCLASS] = '{"random", "data", "idle", "mixed", "midgroup"};

  int n_slips [3][NCLASS];
  int n_timeouts [3][NCLASS];
  int n_mismatch [3][NCLASS];
  int h_rdd [3][NCLASS][5];
  int h_nderr [3][NCLASS][5];
  int h_gap [3][NCLASS][WINDOW];
  int h_second [3][NCLASS][WINDOW];
  int n_two [3][NCLASS];
  int det [3][NCLASS][17];
  int n_fire [3][NCLASS];
  int h_fire [3][NCLASS][WINDOW];
  int n_late_fire [3][NCLASS];
  int n_fire_lt2 [3][NCLASS];     // fired with fewer than two slots' disparity errors
  int miss_rdd [3][NCLASS];       // no fire: fewer than two slots' disparity differed
  int miss_noerr [3][NCLASS];     // no fire: two or more differed, fewer than two errors
  int miss_close [3][NCLASS];     // no fire: two errors at most 3 words apart
  int miss_far [3][NCLASS];       // no fire: first errors more than 3 words apart
  int s_rdd_err [3][NCLASS];
  int s_rdd_noerr [3][NCLASS];
  int s_nordd_err [3][NCLASS];
  int s_left [3][NCLASS];
  int s_left_comma [3][NCLASS];
  int s_left_noerring [3][NCLASS];
  int s_err_left_now [3][NCLASS]; // left sync on the word of its first disparity error
  int s_pflip [3][NCLASS];
  int s_pflip_left [3][NCLASS];
  int s_cerr [3][NCLASS];
  int n_any_left [3][NCLASS];
  int n_moves [3][NCLASS];
  int n_pre [3][NCLASS];
  int n_drop [3][NCLASS];
  int h_clear [3][NCLASS][TBINS];
  int n_noclear [3][NCLASS];
  int h_clear_rule [3][NCLASS][TBINS];
  int n_stale16 [3][NCLASS];
  int n_stale64 [3][NCLASS];
  int n_stale16_rule [3][NCLASS];
  int n_stale64_rule [3][NCLASS];
  int h_settle [3][NCLASS][TBINS];
  int h_nerring [3][NCLASS][5];
  int n_err_on_first = 0;
  int n_err_clean = 0;
  int n_drop_slips [3];
  int n_drop_fire [3];
  int n_rep_slips [3];
  int n_rep_fire [3];
  int csv_fd = 0;
  int n_csv = 0;

  function automatic void finish_slip(input int a, input int c, input bit timed_out);
    int list [4];
    int n = 0;
    int nrdd = 0;
    int left_any = 0;
    int nerring = 0;
    int min_gap = 1000;
    int actual;
    bit all_frame = 1'b1;
    bit all_idle = 1'b1;
    n_slips[a][c]++;
    if (timed_out) n_timeouts[a][c]++;
    if (!info_done) bench_fail("slip ended before its slots were looked up");
    if (slip_d_new < slip_d_old) n_drop[a][c]++;
    for (int s = 0; s < 4; s++) begin
      if (old_label[s] != L_FRAME || new_label[s] != L_FRAME) all_frame = 1'b0;
      if (old_label[s] != L_IDLE || new_label[s] != L_IDLE) all_idle = 1'b0;
    end
    actual = all_frame ? C_DATA : all_idle ? C_IDLE : C_MIXED;
    if ((c == C_DATA || c == C_IDLE || c == C_MIXED) && actual != c) n_mismatch[a][c]++;
    // Sort the slots' first disparity errors inside the window
    for (int s = 0; s < 4; s++) begin
      if (fd[s] >= 0 && fd[s] < WINDOW) begin
        int j = n;
        while (j > 0 && list[j - 1] > fd[s]) begin
          list[j] = list[j - 1];
          j--;
        end
        list[j] = fd[s];
        n++;
      end
      if (rdd[s]) nrdd++;
      if (fe[s] >= 0 && fe[s] < WINDOW) nerring++;
    end
    h_rdd[a][c][nrdd]++;
    h_nderr[a][c][n]++;
    h_nerring[a][c][nerring]++;
    for (int i = 1; i < n; i++) begin
      if (list[i] - list[i - 1] < min_gap) min_gap = list[i] - list[i - 1];
    end
    if (n >= 2) begin
      n_two[a][c]++;
      h_gap[a][c][list[1] - list[0]]++;
      h_second[a][c][list[1]]++;
      for (int w = 1; w <= 16; w++) begin
        if (min_gap <= w - 1) det[a][c][w]++;
      end
    end
    if (fire_first >= 0 && fire_first < WINDOW) begin
      n_fire[a][c]++;
      h_fire[a][c][fire_first]++;
      if (n < 2) n_fire_lt2[a][c]++;
    end else if (nrdd < 2) begin
      miss_rdd[a][c]++;
    end else if (n < 2) begin
      miss_noerr[a][c]++;
    end else if (min_gap <= 3) begin
      miss_close[a][c]++;
    end else begin
      miss_far[a][c]++;
    end
    if (late_fires > 0) n_late_fire[a][c]++;
    for (int s = 0; s < 4; s++) begin
      bit err = (fd[s] >= 0 && fd[s] < WINDOW);
      bit left = (fl[s] >= 0 && fl[s] < WINDOW);
      if (rdd[s] && err) s_rdd_err[a][c]++;
      if (rdd[s] && !err) s_rdd_noerr[a][c]++;
      if (!rdd[s] && err) s_nordd_err[a][c]++;
      if (fc[s] >= 0 && fc[s] < WINDOW) s_cerr[a][c]++;
      if (pflip[s]) s_pflip[a][c]++;
      if (left) begin
        left_any = 1;
        s_left[a][c]++;
        if (fl_state[s] == COMMA_DETECT_1) s_left_comma[a][c]++;
        if (fe[s] < 0 || fe[s] > fl[s]) s_left_noerring[a][c]++;
        if (err && fd[s] == fl[s]) s_err_left_now[a][c]++;
        if (pflip[s]) s_pflip_left[a][c]++;
      end
    end
    if (left_any) n_any_left[a][c]++;
    for (int s = 0; s < 4; s++) begin
      if (c != C_MID && fd[s] >= 0 && fd[s] < first_new[s]) bench_fail($sformatf("slot %0d: disparity error at word %0d before its first new group at word %0d", s, fd[s], first_new[s]));
      if (c != C_MID && fd[s] >= 0 && !rdd[s]) bench_fail($sformatf("slot %0d: disparity error without a disparity difference", s));
      if (c != C_MID && fd[s] >= 0 && fd[s] == first_new[s]) n_err_on_first++;
      if (c != C_MID && fd[s] >= 0) n_err_clean++;
    end
    if (slip_d_new < slip_d_old) begin
      n_drop_slips[a]++;
      if (fire_first >= 0 && fire_first < WINDOW) n_drop_fire[a]++;
    end else begin
      n_rep_slips[a]++;
      if (fire_first >= 0 && fire_first < WINDOW) n_rep_fire[a]++;
    end
    if (csv_fd != 0) begin
      for (int s = 0; s < 4; s++) begin
        $fdisplay(csv_fd, "%0d,%s,%s,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d",
                  n_csv, class_name[c], class_name[actual], 10 * (a + 1), slip_d_old, slip_d_new, slip_k,
                  s, old_port[s], new_port[s], old_label[s], new_label[s], rdd[s], pflip[s], first_new[s],
                  fd[s], fc[s], fe[s], fl[s], (fl[s] >= 0) ? int'(fl_state[s]) : -1,
                  fire_first, fire_cycles, fire_last, late_fires, map_clear, settle_word, timed_out, pre_errors + not_clean);
      end
      n_csv++;
    end
    if (moves > 0) n_moves[a][c]++;
    if (pre_errors > 0 || not_clean > 0) n_pre[a][c]++;
    if (map_clear >= 0) h_clear[a][c][(map_clear < TBINS) ? map_clear : TBINS - 1]++;
    else n_noclear[a][c]++;
    begin
      int with_rule = map_clear;
      if (fire_first >= 0 && (with_rule < 0 || fire_first + 1 < with_rule)) with_rule = fire_first + 1;
      if (with_rule >= 0) h_clear_rule[a][c][(with_rule < TBINS) ? with_rule : TBINS - 1]++;
      if (map_clear < 0 || map_clear > 16) n_stale16[a][c]++;
      if (map_clear < 0 || map_clear > 64) n_stale64[a][c]++;
      if (with_rule < 0 || with_rule > 16) n_stale16_rule[a][c]++;
      if (with_rule < 0 || with_rule > 64) n_stale64_rule[a][c]++;
    end
    h_settle[a][c][(settle_word >= 0 && settle_word < TBINS) ? settle_word : TBINS - 1]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Control

  int slips_per = 1000;

  function automatic bit settled();
    for (int s = 0; s < 4; s++) begin
      if (sync_state[s] != SYNC_ACQUIRED_1) return 1'b0;
    end
    return status_boundary_locked && status_slot_map_valid && status_port_sync == 4'hF &&
           status_offset == 4'(offset_o) && status_slot0 == 2'(shift_d / 10) && !slip_pending;
  endfunction

  task automatic next_cycle();
    @(posedge lane_clk);
    #2;
  endtask

  // Reset the lane and wait for lock, slot map and sync on every port
  task automatic lock_lane(input int d);
    int waited = 0;
    running = 1'b0;
    @(negedge lane_clk);
    pointer_rst_n = 1'b0;
    align_rst_n = 1'b0;
    datapath_rst_n = 1'b0;
    reset_traffic();
    shift_d = d;
    offset_o = d % 10;
    slip_pending = 1'b0;
    one_pending = 1'b0;
    rate_on = 1'b0;
    flip_carry = '0;
    repeat (4) @(negedge lane_clk);
    #1;
    edge_index = -1;
    built_n = -1;
    rx_word = build_pin(0);
    pointer_rst_n = 1'b1;
    align_rst_n = 1'b1;
    datapath_rst_n = 1'b1;
    running = 1'b1;
    while (!settled()) begin
      next_cycle();
      waited++;
      if (waited > 20000) $fatal(1, "slip_window: lane did not lock at shift %0d", d);
    end
    repeat (32) next_cycle();
    $display("slip_window: lane locked at shift %0d (offset %0d, slot of port 0 %0d) after %0d words",
             d, status_offset, status_slot0, waited);
  endtask

  task automatic do_slip(input int a, input int c);
    int amount = 10 * (a + 1);
    longint target;
    longint x;
    int k;
    bit timed_out = 1'b0;
    if (c == C_RANDOM || c == C_MID) begin
      target = gen_w + longint'($urandom_range(2, 300));
    end else begin
      int idle_mask;
      target = gen_w + LEAD;
      idle_mask = (c == C_IDLE) ? 15 : (c == C_DATA) ? 0 : int'($urandom_range(1, 14));
      for (int p = 0; p < 4; p++) request(p, idle_mask[p] ? 1 : 2, target - 4, target + 4);
    end
    k = int'($urandom_range(0, 3));
    x = 40 * target + offset_o + 10 * k;
    if (c == C_MID) x += longint'($urandom_range(1, 9));
    slip_x = x;
    slip_d_old = shift_d;
    slip_d_new = (shift_d + amount) % 40;
    slip_m = (x - offset_o) / 40;
    for (int s = 0; s < 4; s++) first_new[s] = int'((x - 10 * s - offset_o + 39) / 40 - slip_m);
    for (int s = 0; s < 4; s++) begin
      fd[s] = -1;
      fc[s] = -1;
      fe[s] = -1;
      fl[s] = -1;
    end
    fire_first = -1;
    fire_edges = 0;
    fire_cycles = 0;
    fire_last = -1;
    slip_k = k;
    slip_class = c;
    late_fires = 0;
    map_clear = -1;
    settle_word = -1;
    moves = 0;
    pre_errors = 0;
    not_clean = 0;
    comma_ok = 4'h0;
    info_done = 1'b0;
    slip_pending = 1'b1;
    slip_mon = 1'b1;
    forever begin
      longint r;
      next_cycle();
      r = longint'(edge_index) - 3 - slip_m;
      if (r >= 0 && map_clear < 0 && !(status_slot_map_valid && status_slot0 == 2'(slip_d_old / 10))) map_clear = int'(r);
      if (r >= 0 && settle_word < 0 && settled() && comma_ok == 4'hF) settle_word = int'(r);
      if (r >= WINDOW + 8 && settled() && comma_ok == 4'hF) break;
      if (r >= TIMEOUT) begin
        timed_out = 1'b1;
        break;
      end
    end
    slip_mon = 1'b0;
    for (int p = 0; p < 4; p++) req_kind[p] = 0;
    finish_slip(a, c, timed_out);
    if (timed_out) begin
      $display("slip_window: TIME-OUT after a %0d-bit slip (%s), shift %0d to %0d: map %0b slot0 %0d sync %b states %h %h %h %h; relocking",
               amount, class_name[c], slip_d_old, slip_d_new, status_slot_map_valid, status_slot0, status_port_sync,
               sync_state[0], sync_state[1], sync_state[2], sync_state[3]);
      lock_lane(int'($urandom_range(0, 39)));
    end
    // Dwell a little, settled, before the next slip
    repeat (int'($urandom_range(4, 40))) next_cycle();
  endtask

  // False-clear runs
  task automatic run_isolated(input int count);
    inj_phase = 1;
    ph_fires = 0;
    ph_losses = 0;
    ph_map_falls = 0;
    ph_bad_groups = 0;
    ph_fire_words = 0;
    inj_word.delete();
    inj_slot.delete();
    for (int i = 0; i < count; i++) begin
      one_word = longint'(edge_index) + 8;
      one_slot = int'($urandom_range(0, 3));
      one_bit = int'($urandom_range(0, 9));
      one_pending = 1'b1;
      repeat (8 + int'($urandom_range(100, 200))) next_cycle();
      // Let a slot that lost sync come back before the next error
      while (!settled()) next_cycle();
    end
    inj_phase = 0;
  endtask

  // Short bursts at random bit positions of the aligned word, one at a time
  int bursts_across = 0;

  task automatic run_bursts(input int count);
    inj_phase = 1;
    ph_fires = 0;
    ph_losses = 0;
    ph_map_falls = 0;
    ph_bad_groups = 0;
    ph_fire_words = 0;
    bursts_across = 0;
    inj_word.delete();
    inj_slot.delete();
    for (int i = 0; i < count; i++) begin
      one_word = longint'(edge_index) + 8;
      one_len = int'($urandom_range(2, 8));
      one_bit = int'($urandom_range(0, 39));
      one_slot = one_bit / 10;
      if ((one_bit % 10) + one_len > 10) bursts_across++;
      one_pending = 1'b1;
      repeat (8 + int'($urandom_range(100, 200))) next_cycle();
      while (!settled()) next_cycle();
    end
    one_len = 1;
    inj_phase = 0;
  endtask

  task automatic run_rate(input real rate, input int words);
    inj_phase = 2;
    ph_fires = 0;
    ph_losses = 0;
    ph_map_falls = 0;
    ph_bad_groups = 0;
    ph_fire_words = 0;
    inj_word.delete();
    inj_slot.delete();
    word_log = new[words + 64];
    fire_log = new[words + 64];
    foreach (word_log[i]) begin
      word_log[i] = 0;
      fire_log[i] = 1'b0;
    end
    phase_start = longint'(edge_index) + 8;
    rate_threshold = $rtoi(rate * 4294967296.0);
    repeat (8) next_cycle();
    rate_on = 1'b1;
    repeat (words) next_cycle();
    rate_on = 1'b0;
    repeat (40) next_cycle();
    inj_phase = 0;
    while (!settled()) next_cycle();
  endtask

  // ---------------------------------------------------------------------------
  // Report

  int sum_fd;
  string rtl_name = "rtl/";

  task automatic out(input string line);
    $display("%s", line);
    if (sum_fd != 0) $fdisplay(sum_fd, "%s", line);
  endtask

  function automatic string pct(input int n, input int d);
    return $sformatf("%5.1f", (d == 0) ? 0.0 : 100.0 * real'(n) / real'(d));
  endfunction

  function automatic int bucket(input int v);
    if (v <= 4) return v;
    if (v <= 7) return 5;
    if (v <= 15) return 6;
    if (v <= 31) return 7;
    return 8;
  endfunction

  // Median and maximum of a histogram
  function automatic string med_max(input int h [], input int total);
    int half = (total + 1) / 2;
    int run = 0;
    int median = -1;
    int maximum = -1;
    for (int i = 0; i < h.size(); i++) begin
      if (h[i] > 0) maximum = i;
      run += h[i];
      if (median < 0 && run >= half && total > 0) median = i;
    end
    if (total == 0) return "    -    -";
    return $sformatf("%5d %4d", median, maximum);
  endfunction

  task automatic report_slips();
    string line;
    string hdr;
    int h [];
    out("");
    out($sformatf("Slip window summary: RTL under test from %s; the planned rule (two or more slots in", rtl_name));
    out("SYNC_ACQUIRED_2..4A in one cycle) is monitored only. Words counted from the slip (word 0 holds the first");
    out("group after it). Percentages are of the slips of the row unless said otherwise.");
    out("Classes: random = slip at a random moment on a group boundary; data = every port inside");
    out("a frame at the slip; idle = every port in an idle gap; mixed = some of each (random");
    out("subset); midgroup = random moment on a random bit inside a group (one slot gets a group");
    out("made of two groups' pieces). 'drop' = slips where d wrapped (40-k bits lost, not k repeated).");
    for (int a = 0; a < 3; a++) begin
      out("");
      out($sformatf("==================== slip by %0d bits ====================", 10 * (a + 1)));
      out("");
      out("class      slips drop t-out cls-bad | slots whose RD differed: 0     1     2     3     4  (% of slips)");
      for (int c = 0; c < NCLASS; c++) begin
        line = $sformatf("%-9s %6d %4d %5d %7d |                      ", class_name[c], n_slips[a][c], n_drop[a][c],
                         n_timeouts[a][c], n_mismatch[a][c]);
        for (int i = 0; i < 5; i++) line = {line, " ", pct(h_rdd[a][c][i], n_slips[a][c])};
        out(line);
      end
      out("");
      out("class     | slots with a disparity error (in sync) within 64 words: 0     1     2     3     4  (%)");
      for (int c = 0; c < NCLASS; c++) begin
        line = $sformatf("%-9s |                                                       ", class_name[c]);
        for (int i = 0; i < 5; i++) line = {line, " ", pct(h_nderr[a][c][i], n_slips[a][c])};
        out(line);
      end
      out("");
      out("Slips with two or more such slots: gap between the first two slots' first errors (% of those slips)");
      out("class      n(>=2) |     0     1     2     3     4   5-7  8-15 16-31 32-63 | median  max");
      for (int c = 0; c < NCLASS; c++) begin
        int b [NBUCKET];
        foreach (b[i]) b[i] = 0;
        for (int i = 0; i < WINDOW; i++) begin
          int j = bucket(i);
          b[j] += h_gap[a][c][i];
        end
        line = $sformatf("%-9s %7d |", class_name[c], n_two[a][c]);
        for (int i = 0; i < NBUCKET; i++) line = {line, " ", pct(b[i], n_two[a][c])};
        h = new[WINDOW];
        for (int i = 0; i < WINDOW; i++) h[i] = h_gap[a][c][i];
        out({line, " | ", med_max(h, n_two[a][c])});
      end
      out("");
      out("Same slips: word of the second slot's first error (% of those slips)");
      out("class      n(>=2) |     0     1     2     3     4   5-7  8-15 16-31 32-63 | median  max");
      for (int c = 0; c < NCLASS; c++) begin
        int b [NBUCKET];
        foreach (b[i]) b[i] = 0;
        for (int i = 0; i < WINDOW; i++) begin
          int j = bucket(i);
          b[j] += h_second[a][c][i];
        end
        line = $sformatf("%-9s %7d |", class_name[c], n_two[a][c]);
        for (int i = 0; i < NBUCKET; i++) line = {line, " ", pct(b[i], n_two[a][c])};
        h = new[WINDOW];
        for (int i = 0; i < WINDOW; i++) h[i] = h_second[a][c][i];
        out({line, " | ", med_max(h, n_two[a][c])});
      end
      out("");
      out("Detection rate vs window W: two different slots' first disparity errors at most W-1 words");
      out("apart, within 64 words (% of all slips of the row)");
      hdr = "class    W:";
      for (int w = 1; w <= 16; w++) hdr = {hdr, $sformatf("%6d", w)};
      out(hdr);
      for (int c = 0; c < NCLASS; c++) begin
        line = $sformatf("%-11s", class_name[c]);
        for (int w = 1; w <= 16; w++) line = {line, " ", pct(det[a][c][w], n_slips[a][c])};
        out(line);
      end
      out("");
      out("Planned rule (two or more slots erring in one cycle) within 64 words of the slip");
      out("class     fired(%) | first fire word median max | no fire because: RD<2  err<2 close  far | fired, <2 disp.err | fired later");
      for (int c = 0; c < NCLASS; c++) begin
        h = new[WINDOW];
        for (int i = 0; i < WINDOW; i++) h[i] = h_fire[a][c][i];
        out($sformatf("%-9s    %s |                %s |                %5s %5s %5s %5s | %18s | %11s",
                      class_name[c], pct(n_fire[a][c], n_slips[a][c]), med_max(h, n_fire[a][c]),
                      pct(miss_rdd[a][c], n_slips[a][c]), pct(miss_noerr[a][c], n_slips[a][c]),
                      pct(miss_close[a][c], n_slips[a][c]), pct(miss_far[a][c], n_slips[a][c]),
                      pct(n_fire_lt2[a][c], n_slips[a][c]), pct(n_late_fire[a][c], n_slips[a][c])));
      end
      out("  RD<2: fewer than two slots' disparity differed; err<2: two or more differed but fewer than two");
      out("  slots showed a disparity error in sync; close: two first errors at most 3 words apart but no");
      out("  two slots erring at once (a slot left sync instead); far: first errors more than 3 words apart.");
      out("");
      out("class     | slots erring within 64 words: 0     1     2     3     4  (% of slips)");
      for (int c = 0; c < NCLASS; c++) begin
        line = $sformatf("%-9s |                             ", class_name[c]);
        for (int i = 0; i < 5; i++) line = {line, " ", pct(h_nerring[a][c][i], n_slips[a][c])};
        out(line);
      end
      out("");
      out("Per slot (% of slots = 4 x slips): RD differed & disp.err | RD differed, no err | no RD diff, err | code err");
      for (int c = 0; c < NCLASS; c++) begin
        int ns = 4 * n_slips[a][c];
        out($sformatf("%-9s                                %s |               %s |           %s |    %s",
                      class_name[c], pct(s_rdd_err[a][c], ns), pct(s_rdd_noerr[a][c], ns),
                      pct(s_nordd_err[a][c], ns), pct(s_cerr[a][c], ns)));
      end
      out("");
      out("Sync (% of slots unless said): left sync <64 | by odd comma | before erring | on its 1st disp.err | parity moved | of those left | slips with a loss (%)");
      for (int c = 0; c < NCLASS; c++) begin
        int ns = 4 * n_slips[a][c];
        out($sformatf("%-9s                    %s |        %s |         %s |              %s |        %s |         %s |                %s",
                      class_name[c], pct(s_left[a][c], ns), pct(s_left_comma[a][c], ns),
                      pct(s_left_noerring[a][c], ns), pct(s_err_left_now[a][c], ns),
                      pct(s_pflip[a][c], ns), pct(s_pflip_left[a][c], s_pflip[a][c]),
                      pct(n_any_left[a][c], n_slips[a][c])));
      end
      out("");
      out("RTL under test: word at which the map stops pointing at port 0's old slot (cleared by a K28.5");
      out("there, or moved by two K28.1 in the new slot) and at which the lane settles (map valid at the new");
      out("slot, every port and slot in sync, and every slot has decoded a comma in sync that kept the");
      out("slot in sync at its port's next idle after the slip). Last column: slips with an error, a firing or a");
      out("slot not in SYNC_ACQUIRED_1 in the words before the slip (should be 0).");
      out("class     | map off old slot: median  max  never | settled: median  max | boundary moved | unclean before the slip");
      for (int c = 0; c < NCLASS; c++) begin
        int hc [];
        int hs [];
        hc = new[TBINS];
        hs = new[TBINS];
        for (int i = 0; i < TBINS; i++) begin
          hc[i] = h_clear[a][c][i];
          hs[i] = h_settle[a][c][i];
        end
        out($sformatf("%-9s |                   %s %6d |          %s | %14d | %d",
                      class_name[c], med_max(hc, n_slips[a][c] - n_noclear[a][c]), n_noclear[a][c],
                      med_max(hs, n_slips[a][c]), n_moves[a][c], n_pre[a][c]));
      end
      out("");
      out("Map pointing at port 0's old slot after the slip (ports' groups in other ports' slots): the RTL under test vs");
      out("the same plus the monitored rule (map taken off one word after the first firing; on RTL that has the rule");
      out("already, both columns agree)");
      out("class     |     RTL: median  max  >16 words  >64 words | with rule: median  max  >16 words  >64 words (% of slips)");
      for (int c = 0; c < NCLASS; c++) begin
        int hc [];
        int hr [];
        hc = new[TBINS];
        hr = new[TBINS];
        for (int i = 0; i < TBINS; i++) begin
          hc[i] = h_clear[a][c][i];
          hr[i] = h_clear_rule[a][c][i];
        end
        out($sformatf("%-9s |        %s      %s      %s |          %s      %s      %s",
                      class_name[c], med_max(hc, n_slips[a][c]), pct(n_stale16[a][c], n_slips[a][c]),
                      pct(n_stale64[a][c], n_slips[a][c]), med_max(hr, n_slips[a][c]),
                      pct(n_stale16_rule[a][c], n_slips[a][c]), pct(n_stale64_rule[a][c], n_slips[a][c])));
      end
      out("");
      out($sformatf("All classes: shift grew (%0d bits sent twice) in %0d slips, rule fired in %s%%; shift wrapped (%0d bits lost) in %0d slips, fired in %s%%",
                    10 * (a + 1), n_rep_slips[a], pct(n_rep_fire[a], n_rep_slips[a]),
                    40 - 10 * (a + 1), n_drop_slips[a], pct(n_drop_fire[a], n_drop_slips[a])));
    end
  endtask

  // Coincidences of the injected errors themselves: another slot's error at most
  // 3 words away
  function automatic int injected_pairs();
    int count = 0;
    for (int i = 0; i < inj_word.size(); i++) begin
      bit partner = 1'b0;
      for (int j = i - 40; j <= i + 40; j++) begin
        if (j >= 0 && j < inj_word.size() && j != i && inj_slot[j] != inj_slot[i]) begin
          longint dw = inj_word[j] - inj_word[i];
          if (dw >= -3 && dw <= 3) partner = 1'b1;
        end
      end
      if (partner) count++;
    end
    return count;
  endfunction

  task automatic report_rate(input real rate, input int words);
    int n = inj_word.size();
    int detected = 0;
    int involved = 0;
    int pairs;
    int erring_words = 0;
    real p_est;
    for (int i = 0; i < n; i++) begin
      longint r = inj_word[i] - phase_start;
      int s = inj_slot[i];
      bit hit = 1'b0;
      bit in_fire = 1'b0;
      if (r >= 0 && r < word_log.size()) hit = word_log[r][4 + s];
      if (hit) detected++;
      for (longint w = r; w <= r + 3; w++) begin
        if (w >= 0 && w < word_log.size() && fire_log[w] && word_log[w][s]) in_fire = 1'b1;
      end
      if (in_fire) involved++;
    end
    for (int w = 0; w < word_log.size(); w++) begin
      for (int s = 0; s < 4; s++) erring_words += int'(word_log[w][s]);
    end
    pairs = injected_pairs();
    p_est = 1.0 - (1.0 - rate) ** 21;
    out($sformatf("r = %g per group per slot, %0d words: %0d errors injected (%0d seen as a bad group at once, %s%%)",
                  rate, words, n, detected, pct(detected, n)));
    out($sformatf("  rule firings %0d = %.4f per injected error; cycles firing %0d; slot sync losses %0d; map clears (RTL under test) %0d",
                  ph_fires, (n == 0) ? 0.0 : real'(ph_fires) / real'(n), ph_fire_words, ph_losses, ph_map_falls));
    out($sformatf("  bad groups (disparity or code error in sync) %0d = %.2f per error; slot-words erring %0d = %.2f per error (4 for one bad group)",
                  ph_bad_groups, (n == 0) ? 0.0 : real'(ph_bad_groups) / real'(n), erring_words, (n == 0) ? 0.0 : real'(erring_words) / real'(n)));
    out($sformatf("  errors that took part in a firing (slot erring in a firing cycle within 3 words): %0d = %.4f",
                  involved, (n == 0) ? 0.0 : real'(involved) / real'(n)));
    out($sformatf("  injected errors with another slot's error at most 3 words away: %0d = %.4f",
                  pairs, (n == 0) ? 0.0 : real'(pairs) / real'(n)));
    out($sformatf("  estimate P = 1-(1-r)^21 = %.4f (compare with the share of errors that took part in a firing);", p_est));
    out($sformatf("  each firing takes two errors, so firings per error should be about P/2 = %.4f", p_est / 2.0));
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int seed = 1;
    string summary = "summary.txt";
    string summary_csv = "slips.csv";
    int iso = 2000;
    int bursts = 1000;
    int burn = 0;
    int rate_words = 1000000;
    int do_rates = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("summary=%s", summary)) begin end
    if ($value$plusargs("slips=%d", slips_per)) begin end
    if ($value$plusargs("iso=%d", iso)) begin end
    if ($value$plusargs("bursts=%d", bursts)) begin end
    if ($value$plusargs("rate_words=%d", rate_words)) begin end
    if ($value$plusargs("rates=%d", do_rates)) begin end
    if ($value$plusargs("trace=%d", trace_slip)) begin end
    if ($value$plusargs("trace_len=%d", trace_len)) begin end
    void'($urandom(seed));
    if ($value$plusargs("burn=%d", burn)) begin end
    if ($value$plusargs("rtl=%s", rtl_name)) begin end
    repeat (burn) void'($urandom());
    $display("slip_window: seed %0d, %0d slips per amount and class, summary in %s", seed, slips_per, summary);
    check_encoder();
    if ($value$plusargs("csv=%s", summary_csv)) begin end
    csv_fd = $fopen(summary_csv, "w");
    if (csv_fd != 0) $fdisplay(csv_fd, "slip,class,actual,amount,shift_old,shift_new,k,slot,old_port,new_port,old_label,new_label,rd_differ,parity_moved,first_new_word,first_disp_err,first_code_err,first_erring,left_sync,state_after_leaving,rule_first,rule_cycles_lt64,rule_last_lt64,rule_late_fires,map_off_old,settled,timeout,unclean");
    lock_lane(int'($urandom_range(0, 39)));
    for (int a = 0; a < 3; a++) begin
      for (int c = 0; c < NCLASS; c++) begin
        for (int i = 0; i < slips_per; i++) begin
          do_slip(a, c);
          if ((i + 1) % 250 == 0 || i + 1 == slips_per) begin
            $display("slip_window: %0d-bit slips, %-8s %4d/%0d: fired %0d, time-outs %0d, word %0d",
                     10 * (a + 1), class_name[c], i + 1, slips_per, n_fire[a][c], n_timeouts[a][c], edge_index);
          end
        end
      end
    end
    if (csv_fd != 0) $fclose(csv_fd);
    csv_fd = 0;
    sum_fd = $fopen(summary, "w");
    if (sum_fd == 0) $display("slip_window: cannot write %s", summary);
    out($sformatf("slip_window summary, seed %0d, %0d slips per amount and class", seed, slips_per));
    report_slips();
    out("");
    out($sformatf("Bench checks: clean slips' disparity errors on the slot's first new group %0d of %0d (the rest wait for a group whose code depends on the disparity)",
                  n_err_on_first, n_err_clean));
    out($sformatf("Between slips (settled, no slip or error): errors in sync %0d, rule firings %0d; frames longer than 640 groups (stretched for a target) %0d of %0d",
                  base_errors, base_fires, long_frames, frames_started));
    if (do_rates != 0) begin
      out("");
      out("==================== false clears, no slips ====================");
      $display("slip_window: isolated bit errors: %0d, one slot at a time, 100 to 200 words apart", iso);
      run_isolated(iso);
      out($sformatf("Isolated single bit errors, one slot at a time, 108 to 208 words apart (and the lane settled): %0d injected",
                    inj_word.size()));
      out($sformatf("  rule firings %0d (must be 0); bad groups seen %0d; slot sync losses %0d; map clears (RTL under test) %0d",
                    ph_fires, ph_bad_groups, ph_losses, ph_map_falls));
      $display("slip_window: %0d bursts of 2 to 8 bits", bursts);
      run_bursts(bursts);
      out($sformatf("Isolated short bursts (2 to 8 bits, both ends flipped, random start in the word), 108 to 208 words apart: %0d",
                    inj_word.size()));
      out($sformatf("  %0d of them span two groups (two slots); rule firings %0d; bad groups %0d; slot sync losses %0d; map clears (RTL under test) %0d",
                    bursts_across, ph_fires, ph_bad_groups, ph_losses, ph_map_falls));
      $display("slip_window: bit errors at 1e-3 per group per slot for %0d words", rate_words);
      run_rate(1.0e-3, rate_words);
      report_rate(1.0e-3, rate_words);
      $display("slip_window: bit errors at 1e-2 per group per slot for %0d words", rate_words / 5);
      run_rate(1.0e-2, rate_words / 5);
      report_rate(1.0e-2, rate_words / 5);
    end
    out("");
    out($sformatf("bench errors %0d, simulated words %0d", bench_errors, edge_index));
    if (sum_fd != 0) $fclose(sum_fd);
    if (bench_errors != 0) $fatal(1, "slip_window: %0d bench errors", bench_errors);
    $display("slip_window: done");
    $finish;
  end

endmodule
