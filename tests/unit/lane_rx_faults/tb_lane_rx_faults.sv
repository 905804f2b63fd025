// Receive path fault bench
`timescale 1ns / 1ps

module tb_lane_rx_faults;

  import pcs_pkg::*;

  localparam int MAX_WORDS = 400000;
  localparam real LANE_HALF = 3.9995;
  localparam real CORE_HALF = 4.0;

  // Symbol kinds in the port queues
  localparam int SYM_DATA = 0;
  localparam int SYM_CONTROL = 1;
  localparam int SYM_IDLE_COMMA = 2;
  localparam int SYM_IDLE_DATA = 3;
  localparam int SYM_RAW = 4;
  localparam int SYM_FLIP = 5;
  localparam int SYM_BIT_FLIP = 6;
  localparam int SYM_DATA_FLIP = 7;
  localparam int SYM_OTHER_COLUMN = 8;

  // Code error sent in place of a data group. Its runs of equal bits are too short to
  // join a neighbour into a comma.
  localparam logic [9:0] CODE_ERROR = 10'b10_1011_1101;

  typedef struct packed {
    logic [3:0]  kind;
    logic [7:0]  value;
    logic [9:0]  raw;
    logic [15:0] frame;
  } symbol_t;

  // Clocks and resets
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  logic datapath_rst_n = 1'b0;
  logic pointer_rst_n = 1'b0;
  logic align_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic lane_run = 1'b1;
  real  lane_half = LANE_HALF;
  realtime lane_delay = 0.0;

  // Delay the edge after the next one once when asked, so that the clock restarts at another phase
  initial begin
    #1.3;
    forever begin
      #(lane_half) lane_clk = lane_run ? ~lane_clk : 1'b0;
      if (lane_delay > 0.0) begin
        #(lane_delay);
        lane_delay = 0.0;
      end
    end
  end

  initial begin
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // Lane side
  logic [39:0]  rx_word = '0;
  logic         qusgmii = 1'b0;
  logic [7:0]   port_speed = 8'hAA;
  logic [35:0]  rd_ptr_gray;
  logic [3:0]   ram_write_enable;
  logic [31:0]  ram_write_addr;
  logic [63:0]  ram_write_data;
  logic [35:0]  wr_ptr_gray;
  logic [3:0]   sof_toggle;
  logic [1:0]   heartbeat_gray;
  logic         status_boundary_locked;
  logic         status_slot_map_valid;
  logic [3:0]   status_offset;
  logic [1:0]   status_slot0;
  logic [3:0]   status_port_sync;

  // Core side
  logic [3:0]   read_enable;
  logic [31:0]  read_addr;
  logic [63:0]  read_data;
  logic [31:0]  gmii_rxd;
  logic [3:0]   gmii_rx_dv;
  logic [3:0]   gmii_rx_er;
  logic [3:0]   gmii_rx_ce;
  logic [127:0] gmii_rx_ts;
  logic         stopped;
  logic [35:0]  buffer_fill;
  logic [3:0]   port_in_sync;
  logic [3:0]   config_valid;
  logic [63:0]  config_word;
  logic [3:0]   idle_valid;
  logic [127:0] rx_stat_event;
  logic [31:0]  tod = '0;

  pcs_lane_rx u_rx (
    .lane_clk(lane_clk),
    .datapath_rst_n(datapath_rst_n),
    .pointer_rst_n(pointer_rst_n),
    .align_rst_n(align_rst_n),
    .rx_word(rx_word),
    .qusgmii(qusgmii),
    .port_speed(port_speed),
    .port_negotiating(4'h0),
    .rd_ptr_gray(rd_ptr_gray),
    .ram_write_enable(ram_write_enable),
    .ram_write_addr(ram_write_addr),
    .ram_write_data(ram_write_data),
    .wr_ptr_gray(wr_ptr_gray),
    .sof_toggle(sof_toggle),
    .heartbeat_gray(heartbeat_gray),
    .status_boundary_locked(status_boundary_locked),
    .status_slot_map_valid(status_slot_map_valid),
    .status_offset(status_offset),
    .status_slot0(status_slot0),
    .status_port_sync(status_port_sync)
  );

  for (genvar p = 0; p < 4; p++) begin : g_ram
    pcs_buffer_ram u_ram (
      .write_clk(lane_clk),
      .write_enable(ram_write_enable[p]),
      .write_addr(ram_write_addr[8*p+7:8*p]),
      .write_data(ram_write_data[16*p+15:16*p]),
      .read_clk(core_clk),
      .read_enable(read_enable[p]),
      .read_addr(read_addr[8*p+7:8*p]),
      .read_data(read_data[16*p+15:16*p])
    );
  end

  pcs_lane_rxcore u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .heartbeat_gray(heartbeat_gray),
    .wr_ptr_gray(wr_ptr_gray),
    .sof_toggle(sof_toggle),
    .tod(tod),
    .qusgmii(qusgmii),
    .port_speed(port_speed),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .rd_ptr_gray(rd_ptr_gray),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .gmii_rx_ce(gmii_rx_ce),
    .gmii_rx_ts(gmii_rx_ts),
    .stopped(stopped),
    .buffer_fill(buffer_fill),
    .port_in_sync(port_in_sync),
    .config_valid(config_valid),
    .config_word(config_word),
    .idle_valid(idle_valid),
    .an_event_restart(4'h0),
    .rx_stat_event(rx_stat_event)
  );

  // Autonegotiation of each port on the words that the read side takes, for slip_an_links alone
  logic [3:0]  an_complete;
  logic [63:0] an_partner;
  logic [3:0]  an_event;

  for (genvar p = 0; p < 4; p++) begin : g_an
    logic [1:0]  an_speed;
    logic        an_send_config;
    logic [15:0] an_send_word;

    pcs_an u_an (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(1'b0),
      .enable(1'b1),
      .forced_speed(2'b10),
      .restart(1'b0),
      .advert(16'h4001),
      .link_timer(18'd300),
      .sync(port_in_sync[p]),
      .config_valid(config_valid[p]),
      .config_word(config_word[16*p+15:16*p]),
      .idle_valid(idle_valid[p]),
      .send_config(an_send_config),
      .send_word(an_send_word),
      .speed(an_speed),
      .complete(an_complete[p]),
      .partner(an_partner[16*p+15:16*p]),
      .event_restart(an_event[p])
    );
  end

  // Core cycle count as tod
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    tod <= tod + 32'd1;
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // 8b/10b encoder from the sub-block rules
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
    for (int i = 0; i < 10; i++) begin
      count += int'(value[i]);
    end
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

  // Port streams: queued symbols, one a word, idles when a queue runs dry
  symbol_t queue [4][$];
  logic    port_rd [4];
  bit      config_idle [4];
  logic [15:0] config_value [4];
  int      config_phase [4];
  int      port_phase [4] = '{0, 0, 0, 0};

  int      flips = 0;

  // Word counter and line
  int          word = 0;
  logic [39:0] line [];
  int          shift = 0;
  int          slip_words [$];

  // Per-frame records
  int          frame_count = 0;
  int          frame_port [int];
  int          frame_start_word [int];
  int          frame_length [int];
  realtime     frame_west [int];
  logic [31:0] frame_stamp [int];
  int          frame_seen [int];

  function automatic int queued_end(int p);
    return word + queue[p].size();
  endfunction

  function automatic void push_symbol(int p, int kind, logic [7:0] value, int frame = 0);
    symbol_t s;
    s.kind = 4'(kind);
    s.value = value;
    s.raw = '0;
    s.frame = 16'(frame);
    queue[p].push_back(s);
  endfunction

  function automatic void push_raw(int p, logic [9:0] raw);
    symbol_t s;
    s.kind = 4'(SYM_RAW);
    s.value = 8'h00;
    s.raw = raw;
    s.frame = 0;
    queue[p].push_back(s);
  endfunction

  function automatic void push_idle(int p);
    push_symbol(p, SYM_IDLE_COMMA, (p == 0) ? K28_1 : K28_5);
    push_symbol(p, SYM_IDLE_DATA, 8'h00);
  endfunction

  // Queue configuration sets for some words
  function automatic void push_config(int p, int words);
    for (int i = 0; i < words / 8; i++) begin
      push_symbol(p, SYM_IDLE_COMMA, (p == 0) ? K28_1 : K28_5);
      push_symbol(p, SYM_DATA, D21_5);
      push_symbol(p, SYM_DATA, 8'h01);
      push_symbol(p, SYM_DATA, 8'h98);
      push_symbol(p, SYM_IDLE_COMMA, (p == 0) ? K28_1 : K28_5);
      push_symbol(p, SYM_DATA, D2_2);
      push_symbol(p, SYM_DATA, 8'h01);
      push_symbol(p, SYM_DATA, 8'h98);
    end
  endfunction

  // Queue idles until the next symbol falls at or after the word given
  function automatic void idle_until(int p, int target);
    while (queued_end(p) < target) begin
      push_idle(p);
    end
  endfunction

  // Queue a frame: /S/, preamble or stamp, SFD, payload, /T/ and /R/ to an even end
  function automatic int push_frame(int p, int payload, logic [7:0] fill = 8'h00, bit random_fill = 1, int flip_at = -1);
    int id;
    logic [31:0] stamp;
    if ((queued_end(p) + port_phase[p]) % 2 == 1) $display("ERROR: port %0d frame queued at an odd position", p);
    frame_count++;
    id = frame_count;
    stamp = {8'hA5, 8'(p), 16'(id)};
    frame_port[id] = p;
    frame_start_word[id] = queued_end(p);
    frame_length[id] = payload;
    frame_stamp[id] = stamp;
    frame_seen[id] = 0;
    push_symbol(p, SYM_CONTROL, K27_7, id);
    for (int i = 1; i <= 6; i++) begin
      if (qusgmii && i <= 4) push_symbol(p, SYM_DATA, stamp[8 * (i - 1) +: 8]);
      else push_symbol(p, SYM_DATA, 8'h55);
    end
    push_symbol(p, SYM_DATA, 8'hD5);
    if (random_fill) begin
      push_symbol(p, SYM_DATA, 8'(p));
      push_symbol(p, SYM_DATA, 8'(id));
      push_symbol(p, SYM_DATA, 8'(id >> 8));
    end
    for (int i = random_fill ? 3 : 0; i < payload; i++) begin
      if (i == flip_at) push_symbol(p, SYM_FLIP, 8'h00);
      else push_symbol(p, SYM_DATA, (random_fill || i < 14) ? 8'($urandom()) : fill);
    end
    push_symbol(p, SYM_CONTROL, K29_7);
    push_symbol(p, SYM_CONTROL, K23_7);
    if ((queued_end(p) + port_phase[p]) % 2 == 1) push_symbol(p, SYM_CONTROL, K23_7);
    return id;
  endfunction

  // Send a code error in place of a queued group
  function automatic void spoil(int p, int at_word);
    symbol_t s;
    s.kind = 4'(SYM_RAW);
    s.value = 8'h00;
    s.raw = CODE_ERROR;
    s.frame = 0;
    queue[p][at_word - word] = s;
  endfunction

  // Queue a control group sent with some of its bits inverted on the line
  function automatic void push_bit_flip(int p, logic [7:0] value, logic [9:0] mask, bit control = 1'b1);
    symbol_t s;
    s.kind = 4'(control ? SYM_BIT_FLIP : SYM_DATA_FLIP);
    s.value = value;
    s.raw = mask;
    s.frame = 0;
    queue[p].push_back(s);
  endfunction

  // Encode the next group of a port
  function automatic logic [9:0] next_group(int p, output int frame);
    symbol_t s;
    logic [9:0] code;
    if (queue[p].size() == 0) push_idle(p);
    s = queue[p].pop_front();
    frame = int'(s.frame);
    case (int'(s.kind))
      SYM_IDLE_COMMA: code = encode(s.value, 1'b1, port_rd[p]);
      SYM_IDLE_DATA: code = encode(port_rd[p] ? D16_2 : D5_6, 1'b0, port_rd[p]);
      SYM_CONTROL: code = encode(s.value, 1'b1, port_rd[p]);
      SYM_RAW: code = s.raw;
      SYM_FLIP: code = encode(K28_5, 1'b1, port_rd[p]);
      SYM_BIT_FLIP: code = encode(s.value, 1'b1, port_rd[p]);
      SYM_DATA_FLIP: code = encode(s.value, 1'b0, port_rd[p]);
      SYM_OTHER_COLUMN: code = encode(s.value, 1'b0, !port_rd[p]);
      default: code = encode(s.value, 1'b0, port_rd[p]);
    endcase
    if (int'(s.kind) == SYM_IDLE_DATA) begin
      code = encode(port_rd[p] ? D16_2 : D5_6, 1'b0, port_rd[p]);
    end
    if (int'(s.kind) == SYM_FLIP) begin
      flips++;
      return code;
    end
    port_rd[p] = disparity_after(code, port_rd[p]);
    if (int'(s.kind) == SYM_BIT_FLIP || int'(s.kind) == SYM_DATA_FLIP) begin
      flips++;
      return code ^ s.raw;
    end
    return code;
  endfunction

  // Drive one word a lane cycle. Pin bit x carries line bit x - shift.
  always @(posedge lane_clk) begin
    logic [39:0] pins;
    logic [39:0] groups;
    logic [39:0] held;
    int frame;
    int index;
    for (int p = 0; p < 4; p++) begin
      groups[10 * p +: 10] = next_group(p, frame);
      if (frame != 0) begin
        frame_west[frame] = $realtime;
      end
    end
    line[word] = groups;
    for (int i = 0; i < 40; i++) begin
      index = 40 * word + i - shift;
      held = (index < 0) ? 40'd0 : line[index / 40];
      pins[i] = (index < 0) ? 1'b0 : held[index % 40];
    end
    rx_word <= pins;
    word++;
  end

  // Slip the line by some bits from the next word on
  task automatic slip(int bits);
    @(negedge lane_clk);
    shift = (shift + bits) % 40;
    slip_words.push_back(word);
    $display("slip by %0d bits at word %0d, shift now %0d", bits, word, shift);
  endtask

  // Watch the slot map
  logic map_valid_last = 1'b0;
  logic [1:0] slot0_last = 2'd0;
  int   map_set_word = -1;
  int   map_set_words [$];
  int   map_clear_word = -1;
  bit   watch_map = 1'b1;
  int   map_clears = 0;
  int   stray_clears = 0;
  int   burst_clears = 0;
  int   last_unsync_word = 0;

  int   clear_words [$];
  bit   trace_bursts = 1'b0;
  int   trace_from = -1;
  int   trace_to = -1;

  // Trace the slot state, on sources that have the reseed pulse
`ifdef TRACE
  always @(posedge lane_clk) begin
    if (word >= trace_from && word <= trace_to) begin
      $display("window word %0d: erring %b known %b%b%b%b pos %b%b%b%b derr %b%b%b%b state %h %h %h %h even %b%b%b%b sym %h %h %h %h",
               word, u_rx.slot_erring,
               u_rx.g_slot[3].u_decode.disparity_known, u_rx.g_slot[2].u_decode.disparity_known,
               u_rx.g_slot[1].u_decode.disparity_known, u_rx.g_slot[0].u_decode.disparity_known,
               u_rx.g_slot[3].u_decode.disparity_positive, u_rx.g_slot[2].u_decode.disparity_positive,
               u_rx.g_slot[1].u_decode.disparity_positive, u_rx.g_slot[0].u_decode.disparity_positive,
               u_rx.g_slot[3].u_decode.disparity_error, u_rx.g_slot[2].u_decode.disparity_error,
               u_rx.g_slot[1].u_decode.disparity_error, u_rx.g_slot[0].u_decode.disparity_error,
               u_rx.g_slot[3].u_sync.state, u_rx.g_slot[2].u_sync.state, u_rx.g_slot[1].u_sync.state, u_rx.g_slot[0].u_sync.state,
               u_rx.g_slot[3].u_sync.rx_even, u_rx.g_slot[2].u_sync.rx_even, u_rx.g_slot[1].u_sync.rx_even, u_rx.g_slot[0].u_sync.rx_even,
               u_rx.g_slot[3].u_decode.symbol, u_rx.g_slot[2].u_decode.symbol,
               u_rx.g_slot[1].u_decode.symbol, u_rx.g_slot[0].u_decode.symbol);
    end
    if (trace_bursts && (u_rx.u_slot_map.error_burst || u_rx.reseed || u_rx.u_slot_map.stray_comma)) begin
      $display("trace word %0d: burst %b stray %b reseed %b erring %b known %b%b%b%b derr %b%b%b%b cerr %b%b%b%b sync %b%b%b%b sym %h %h %h %h",
               word, u_rx.u_slot_map.error_burst, u_rx.u_slot_map.stray_comma, u_rx.reseed, u_rx.slot_erring,
               u_rx.g_slot[3].u_decode.disparity_known, u_rx.g_slot[2].u_decode.disparity_known,
               u_rx.g_slot[1].u_decode.disparity_known, u_rx.g_slot[0].u_decode.disparity_known,
               u_rx.g_slot[3].u_decode.disparity_error, u_rx.g_slot[2].u_decode.disparity_error,
               u_rx.g_slot[1].u_decode.disparity_error, u_rx.g_slot[0].u_decode.disparity_error,
               u_rx.g_slot[3].u_decode.code_error, u_rx.g_slot[2].u_decode.code_error,
               u_rx.g_slot[1].u_decode.code_error, u_rx.g_slot[0].u_decode.code_error,
               u_rx.g_slot[3].u_sync.in_sync, u_rx.g_slot[2].u_sync.in_sync,
               u_rx.g_slot[1].u_sync.in_sync, u_rx.g_slot[0].u_sync.in_sync,
               u_rx.g_slot[3].u_decode.symbol, u_rx.g_slot[2].u_decode.symbol,
               u_rx.g_slot[1].u_decode.symbol, u_rx.g_slot[0].u_decode.symbol);
    end
  end
`endif

  function automatic int map_clear_word_after(int from);
    foreach (clear_words[i]) begin
      if (clear_words[i] >= from) return clear_words[i];
    end
    return -1;
  endfunction

  always @(posedge lane_clk) begin
    if (status_port_sync != 4'hF) last_unsync_word = word;
    if (status_slot_map_valid && u_rx.u_slot_map.stray_comma) stray_clears++;
    if (status_slot_map_valid && u_rx.u_slot_map.error_burst) burst_clears++;
    if (status_slot_map_valid != map_valid_last || (status_slot_map_valid && status_slot0 != slot0_last)) begin
      if (status_slot_map_valid) begin
        map_set_word = word;
        map_set_words.push_back(word);
      end else begin
        map_clear_word = word;
        map_clears++;
        clear_words.push_back(word);
      end
      if (watch_map) begin
        $display("word %0d: map %s, slot0 %0d", word, status_slot_map_valid ? "set" : "cleared", status_slot0);
      end
    end
    map_valid_last <= status_slot_map_valid;
    slot0_last <= status_slot0;
  end

  // Count boundary moves and the fires held toward a slip
  int   moves = 0;
  int   move_word = -1;
  int   move_words [$];
  int   held_fires = 0;
  int   counted_fires = 0;

  function automatic logic [3:0] slot_sync_now();
    return {u_rx.slot_groups[51], u_rx.slot_groups[38], u_rx.slot_groups[25], u_rx.slot_groups[12]};
  endfunction

  always @(posedge lane_clk) begin
    if (u_rx.moved) begin
      moves++;
      move_word = word;
      move_words.push_back(word);
    end
    if (u_rx.u_align.held != 10'h000) held_fires++;
    if (u_rx.u_align.held_counts) counted_fires++;
  end

  // Note /S/ entries as they are written, with their sync mark
  int      start_write_word [4][$];
  bit      start_write_sync [4][$];
  int      start_write_fill [4][$];

  always @(posedge lane_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ram_write_enable[p] && ram_write_data[16 * p + ENTRY_CTRL] && ram_write_data[16 * p +: 8] == K27_7) begin
        start_write_word[p].push_back(word);
        start_write_sync[p].push_back(!ram_write_data[16 * p + ENTRY_NO_SYNC]);
        start_write_fill[p].push_back(int'(buffer_fill[9 * p +: 9]));
        if (start_write_word[p].size() > 4) begin
          void'(start_write_word[p].pop_front());
          void'(start_write_sync[p].pop_front());
          void'(start_write_fill[p].pop_front());
        end
      end
    end
  end

  function automatic string start_history(int p);
    string text = "";
    foreach (start_write_word[p][i]) begin
      text = {text, $sformatf(" word %0d %s fill %0d;", start_write_word[p][i], start_write_sync[p][i] ? "in sync" : "out of sync",
                              start_write_fill[p][i])};
    end
    return text;
  endfunction

  // Collect received frames on GMII
  int      rx_bytes [4][$];
  bit      rx_open [4];
  bit      rx_error [4];
  bit      rx_sfd [4];
  logic [31:0] rx_stamp [4];
  longint  rx_start_cycle [4];
  int      delivered [4];
  int      untagged [4];
  int      spliced [4];
  int      foreign [4];
  int      cut [4];
  int      stamp_zero = 0;
  int      stamp_wrong = 0;
  int      stamp_checked = 0;
  real     stamp_offset_low = 1.0e9;
  real     stamp_offset_high = -1.0e9;
  bit      verbose = 1'b0;

  task automatic close_frame(int p);
    int id;
    string text;
    if (rx_bytes[p].size() < 11) begin
      if (verbose) $display("port %0d: fragment of %0d bytes", p, rx_bytes[p].size());
      cut[p]++;
      return;
    end
    id = rx_bytes[p][9] | (rx_bytes[p][10] << 8);
    if (rx_bytes[p][8] != p) begin
      untagged[p]++;
      if (!rx_error[p] && rx_bytes[p][8] < 4) begin
        foreign[p]++;
        $display("port %0d: clean frame %0d of port %0d, %0d bytes, delivered at %0t", p, id, rx_bytes[p][8],
                 rx_bytes[p].size(), $realtime);
      end
      return;
    end
    if (!frame_port.exists(id) || frame_port[id] != p) begin
      $display("port %0d: frame of %0d bytes matches no frame sent, a splice of a slip", p, rx_bytes[p].size());
      spliced[p]++;
      return;
    end
    if (rx_error[p]) begin
      cut[p]++;
      if (verbose) $display("port %0d: frame %0d with rx_er, %0d bytes", p, id, rx_bytes[p].size());
      return;
    end
    frame_seen[id]++;
    delivered[p]++;
    if (rx_bytes[p].size() != frame_length[id] + 8 && verbose) begin
      fail($sformatf("port %0d: frame %0d of %0d bytes, sent %0d", p, id, rx_bytes[p].size(), frame_length[id] + 8));
    end
    stamp_checked++;
    if (qusgmii) begin
      if (rx_stamp[p] != frame_stamp[id]) begin
        stamp_wrong++;
        fail($sformatf("port %0d: frame %0d stamp %h, sent %h", p, id, rx_stamp[p], frame_stamp[id]));
      end
    end else begin
      real offset = real'(rx_stamp[p]) - frame_west[id] / (2.0 * CORE_HALF);
      if (rx_stamp[p] == 32'd0) begin
        stamp_zero++;
        fail($sformatf("port %0d: frame %0d (start word %0d) has stamp 0; /S/ entries written:%s", p, id, frame_start_word[id],
                       start_history(p)));
      end else begin
        if (offset < stamp_offset_low) stamp_offset_low = offset;
        if (offset > stamp_offset_high) stamp_offset_high = offset;
        if (verbose) $display("port %0d: frame %0d stamp offset %0.2f", p, id, offset);
      end
    end
  endtask

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (gmii_rx_ce[p]) begin
        if (gmii_rx_dv[p]) begin
          if (!rx_open[p]) begin
            rx_open[p] = 1'b1;
            rx_error[p] = 1'b0;
            rx_sfd[p] = 1'b0;
            rx_bytes[p].delete();
            rx_start_cycle[p] = core_cycle;
          end
          rx_bytes[p].push_back(int'(gmii_rxd[8 * p +: 8]));
          if (gmii_rx_er[p]) rx_error[p] = 1'b1;
          if (!rx_sfd[p] && gmii_rxd[8 * p +: 8] == 8'hD5) begin
            rx_sfd[p] = 1'b1;
            rx_stamp[p] = gmii_rx_ts[32 * p +: 32];
          end
        end else if (rx_open[p]) begin
          rx_open[p] = 1'b0;
          if (byte_checks) check_frame(p);
          if (restart_checks) judge_restart_frame(p);
          close_frame(p);
        end
      end
    end
  end

  // Bring the lane up with every port idle, one of them at the odd parity if asked
  int odd_port = -1;

  task automatic bring_up();
    for (int p = 0; p < 4; p++) begin
      port_rd[p] = 1'b0;
      queue[p].delete();
      rx_open[p] = 1'b0;
      delivered[p] = 0;
      cut[p] = 0;
      untagged[p] = 0;
      spliced[p] = 0;
      foreign[p] = 0;
    end
    void'($value$plusargs("odd_port=%d", odd_port));
    if (odd_port >= 0) begin
      port_phase[odd_port] = 1;
      push_symbol(odd_port, SYM_IDLE_DATA, 8'h00);
    end
    repeat (4) @(posedge lane_clk);
    pointer_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge lane_clk);
    align_rst_n = 1'b1;
    repeat (16) @(posedge lane_clk);
    datapath_rst_n = 1'b1;
    repeat (600) @(posedge lane_clk);
    if (!status_slot_map_valid) fail("no slot map after bring-up");
    $display("lane up at word %0d, offset %0d, slot0 %0d, ports in sync %b", word, status_offset, status_slot0,
             status_port_sync);
  endtask

  task automatic wait_word(int target);
    while (word < target) @(posedge lane_clk);
  endtask

  // F2: frames of every port start some words after port 0's frame ends, just after a new map
  task automatic run_stamp_after_map();
    int bits_list [3] = '{10, 20, 30};
    for (int delay = 8; delay <= 22; delay++) begin
      for (int b = 0; b < 3; b++) begin
        int start;
        int port0_end;
        int id;
        wait_word(word + 200);
        start = queued_end(0) + 40;
        for (int p = 0; p < 4; p++) idle_until(p, start);
        id = push_frame(0, 300);
        port0_end = frame_start_word[id] + 8 + 300;
        for (int p = 1; p < 4; p++) begin
          idle_until(p, port0_end + delay);
          void'(push_frame(p, 100 + 10 * p));
        end
        wait_word(start + 150);
        slip(bits_list[b]);
        wait_word(port0_end + delay + 400);
        $display("delay %0d, slip %0d: port 0 /T/ at word %0d, map set at word %0d (%0d after the /T/), zero stamps so far %0d",
                 delay, bits_list[b], port0_end, map_set_word, map_set_word - port0_end, stamp_zero);
      end
    end
  endtask

  // F2 sweep: other ports idle or in frames across the slip, then frames near the new map
  task automatic run_stamp_sweep();
    int trials = 300;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int id;
      int port0_end;
      int bits = 10 * $urandom_range(1, 3);
      bit neutral = $urandom_range(0, 1);
      int mode [4];
      int delay [4];
      int errors_before = errors;
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      id = push_frame(0, 300, 8'hAA, !neutral);
      port0_end = frame_start_word[id] + 8 + 300;
      for (int p = 1; p < 4; p++) begin
        mode[p] = $urandom_range(0, 2);
        delay[p] = $urandom_range(6, 24);
        if (mode[p] != 0) begin
          idle_until(p, start + $urandom_range(0, 40));
          void'(push_frame(p, $urandom_range(100, 250), 8'hAA, mode[p] == 1));
        end
        idle_until(p, port0_end + delay[p]);
        void'(push_frame(p, 80 + 10 * p));
      end
      wait_word(start + 150);
      slip(bits);
      wait_word(port0_end + 400);
      $display("trial %0d: slip %0d, port 0 %s, modes %0d %0d %0d, delays %0d %0d %0d, /T/ word %0d, map set %0d after it, %s",
               t, bits, neutral ? "neutral" : "random", mode[1], mode[2], mode[3], delay[1], delay[2], delay[3],
               port0_end, map_set_word - port0_end, errors == errors_before ? "ok" : "STAMP ERRORS");
    end
  endtask

  // W2: ports 1 and 2 in long frames of a byte whose code doesn't depend on the disparity, port 0 idle, slip
  task automatic run_w2();
    int trials = 48;
    int worst = 0;
    logic [7:0] neutral [4] = '{8'hAA, 8'hA5, 8'h4A, 8'hB5};
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int slip_at;
      int clears;
      int resume;
      int bits = 10 * (1 + t % 3);
      logic [7:0] fill = neutral[(t / 3) % 4];
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(1, 1300, fill, 0));
      idle_until(2, start + 2 * $urandom_range(0, 1));
      void'(push_frame(2, 1300, fill, 0));
      slip_at = start + 100 + $urandom_range(0, 40);
      idle_until(0, slip_at + 1000);
      void'(push_frame(0, 1514));
      wait_word(slip_at);
      clears = map_clears;
      slip(bits);
      wait_word(slip_at + 4000);
      resume = map_set_word - slip_at;
      if (resume > worst) worst = resume;
      if (map_clear_word > map_set_word || !status_slot_map_valid) fail($sformatf("W2 trial %0d: no slot map at the end", t));
      $display("W2 trial %0d: slip %0d bits, payload %h, map cleared %0d times after the slip, valid for good %0d words after the slip%s",
               t, bits, fill, map_clears - clears, resume, resume > 2000 ? ", over the bound of 2,000" : "");
      if (resume > 2000) fail($sformatf("W2 trial %0d: map set for good %0d words after the slip", t, resume));
    end
    $display("W2 map valid for good within %0d words of the slip", worst);
  endtask

  // W6: one bit error turns a data group of port 0 into a K28.5; then slips that bring K28.5 into port 0's slot
  task automatic run_w6();
    int trials = 40;
    int clears_single = 0;
    int worst_clear = 0;
    int worst_resume = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int clears;
      int cuts;
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(0, 600, 8'h00, 1, 200 + $urandom_range(0, 200)));
      for (int p = 1; p < 4; p++) begin
        idle_until(p, start + 2 * $urandom_range(0, 20));
        void'(push_frame(p, 400 + 50 * p));
      end
      clears = map_clears;
      cuts = cut[1] + cut[2] + cut[3];
      wait_word(start + 1200);
      clears_single += map_clears - clears;
      $display("W6 error %0d: map cleared %0d times, frames of ports 1 to 3 cut %0d", t, map_clears - clears,
               cut[1] + cut[2] + cut[3] - cuts);
    end
    $display("W6 single errors: %0d flips, %0d map clears", flips, clears_single);
    if (clears_single != 0) fail($sformatf("%0d single bit errors cleared the map %0d times", flips, clears_single));
    for (int t = 0; t < trials; t++) begin
      int start;
      int slip_at;
      int clear_after;
      int resume;
      int bits = 10 * (1 + t % 3);
      bit config_sets = (t / 3) % 2;
      int clears;
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(0, 1000));
      for (int p = 1; p < 4; p++) begin
        if (config_sets) push_config(p, 1200);
      end
      slip_at = start + 200 + $urandom_range(0, 40);
      wait_word(slip_at);
      clears = map_clears;
      slip(bits);
      wait_word(slip_at + 3000);
      for (int p = 1; p < 4; p++) begin
        while (queue[p].size() > 0 && queued_end(p) % 2 == 1) void'(queue[p].pop_back());
        while (queue[p].size() > 1) begin
          void'(queue[p].pop_back());
          void'(queue[p].pop_back());
        end
      end
      clear_after = (map_clears == clears) ? -1 : map_clear_word_after(slip_at) - slip_at;
      resume = last_unsync_word - slip_at;
      if (clear_after > worst_clear) worst_clear = clear_after;
      if (resume > worst_resume) worst_resume = resume;
      $display("W6 slip %0d: %0d bits, others %s, map cleared %0d words after the slip (%0d by K28.5, %0d by errors so far), in sync for good after %0d words",
               t, bits, config_sets ? "in configuration sets" : "idle", clear_after, stray_clears, burst_clears, resume);
      if (clear_after < 0) fail($sformatf("W6 slip %0d did not clear the map", t));
      if (resume > 2000) fail($sformatf("W6 slip %0d resumed after %0d words", t, resume));
    end
    $display("W6 slips: map cleared within %0d words, ports in sync within %0d words", worst_clear, worst_resume);
  endtask


  // W2: as w2, with port 0 idle until long after the other ports' frames end
  task automatic run_w2late();
    int trials = 12;
    int port0_delay = 1150;
    int worst = 0;
    logic [7:0] neutral [4] = '{8'hAA, 8'hA5, 8'h4A, 8'hB5};
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("p0=%d", port0_delay));
    for (int t = 0; t < trials; t++) begin
      int start;
      int slip_at;
      int clears;
      int resume;
      int bits = 10 * (1 + t % 3);
      logic [7:0] fill = neutral[(t / 3) % 4];
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(1, 1300, fill, 0));
      idle_until(2, start + 2 * $urandom_range(0, 1));
      void'(push_frame(2, 1300, fill, 0));
      slip_at = start + 100 + $urandom_range(0, 40);
      idle_until(0, slip_at + port0_delay);
      void'(push_frame(0, 1514));
      wait_word(slip_at);
      clears = map_clears;
      slip(bits);
      wait_word(slip_at + 5000);
      resume = map_set_word - slip_at;
      if (resume > worst) worst = resume;
      if (map_clear_word > map_set_word || !status_slot_map_valid) fail($sformatf("W2 late trial %0d: no slot map at the end", t));
      $display("W2 late trial %0d: slip %0d bits, payload %h, map cleared %0d times after the slip, valid for good %0d words after the slip",
               t, bits, fill, map_clears - clears, resume);
      if (resume > 2000) fail($sformatf("W2 late trial %0d: map set for good %0d words after the slip", t, resume));
    end
    $display("W2 late: map valid for good within %0d words of the slip", worst);
  endtask

  // W6: slip by 10 bits 0 to 15 words before a /S/ of port 3, which the slip puts into port 0's slot
  task automatic run_gap_slip();
    int trials = 16;
    int bits = 10;
    int late = 0;
    int foreign_total = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int start_word;
      int slip_at;
      int ahead = t % 16;
      int foreign_before;
      int clears;
      int clear_after;
      wait_word(word + 400);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(0, 1400));
      for (int p = 1; p < 3; p++) void'(push_frame(p, 1300, 8'hAA, 0));
      void'(push_frame(3, 200));
      for (int i = 0; i < 5; i++) push_idle(3);
      start_word = queued_end(3);
      void'(push_frame(3, 64));
      for (int i = 0; i < 5; i++) push_idle(3);
      void'(push_frame(3, 64));
      slip_at = start_word - ahead;
      foreign_before = foreign[0] + foreign[1] + foreign[2] + foreign[3];
      clears = map_clears;
      wait_word(slip_at - 1);
      slip(bits);
      wait_word(slip_at + 2500);
      clear_after = (map_clears == clears) ? -1 : map_clear_word_after(slip_at) - slip_at;
      foreign_total += foreign[0] + foreign[1] + foreign[2] + foreign[3] - foreign_before;
      $display("GAP trial %0d: slip %0d words before the /S/ of port 3 (word %0d), map cleared %0d words after the slip, clean foreign frames %0d",
               t, ahead, start_word, clear_after, foreign[0] + foreign[1] + foreign[2] + foreign[3] - foreign_before);
      if (clear_after < 0) fail($sformatf("GAP trial %0d: map not cleared", t));
      if (ahead >= 2 && clear_after > ahead + 8) begin
        late++;
        fail($sformatf("GAP trial %0d: map cleared %0d words after the slip, %0d after the /S/", t, clear_after, clear_after - ahead));
      end

      // Undo the slip, so that every trial starts alike
      wait_word(word + 10);
      slip(40 - bits);
      wait_word(word + 3000);
    end
    $display("GAP slips: %0d clean foreign frames, %0d late clears", foreign_total, late);
    if (foreign_total > 0) fail($sformatf("%0d clean frames delivered to another port", foreign_total));
  endtask

  // Slips by 20 bits under frames. Ports 1 and 3 trade slots, and port 3's groups reach
  // slot 1 a word late, so its idles fall there at the other parity. Ports 0 and 2 stay
  // inside 1,000-byte frames, so no K28.1 or K28.5 comes in port 0's slots for that time.
  task automatic run_parity_slip();
    int trials = 16;
    int foreign_total = 0;
    int late = 0;
    int by_errors = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int slip_at;
      int gap_start;
      int next_start;
      int id;
      int foreign_before;
      int clears;
      int bursts;
      int clear_after;
      string cause;
      wait_word(word + 400);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(0, 1000));
      void'(push_frame(2, 1000));
      for (int p = 1; p < 4; p += 2) begin
        id = push_frame(p, 40 + 2 * (t % 4));
        gap_start = queued_end(p);
        for (int f = 0; f < 6; f++) begin
          for (int i = 0; i < 6; i++) push_idle(p);
          id = push_frame(p, 64);
          if (f == 0) next_start = frame_start_word[id];
        end
      end
      slip_at = start + 12 + 2 * (t % 8);
      foreign_before = foreign[0] + foreign[1] + foreign[2] + foreign[3];
      clears = map_clears;
      bursts = burst_clears;

      // Slip inside the first frames of ports 1 and 3
      wait_word(slip_at - 1);
      slip(20);
      wait_word(slip_at + 1200);
      clear_after = (map_clears == clears) ? -1 : map_clear_word_after(slip_at) - slip_at;
      cause = "";
      if (burst_clears != bursts) begin
        by_errors++;
        cause = " (errors in two slots)";
      end
      foreign_total += foreign[0] + foreign[1] + foreign[2] + foreign[3] - foreign_before;
      $display("PARITY trial %0d: slip at word %0d, gap of port 3 from word %0d, next /S/ at word %0d, map cleared %0d words after the slip%s, clean foreign frames %0d",
               t, slip_at, gap_start, next_start, clear_after, cause, foreign[0] + foreign[1] + foreign[2] + foreign[3] - foreign_before);
      if (clear_after < 0 || slip_at + clear_after > next_start) begin
        late++;
        fail($sformatf("PARITY trial %0d: map not cleared before the /S/ after port 3's first gap", t));
      end

      // Undo the slip, so that every trial starts alike
      wait_word(word + 10);
      slip(20);
      wait_word(word + 3000);
    end
    $display("PARITY slips: %0d slips by 20 bits, %0d cleared by errors in two slots, %0d clean foreign frames, %0d late clears%s",
             trials, by_errors, foreign_total, late, (odd_port >= 0) ? $sformatf(", port %0d's idles at the odd parity", odd_port) : "");
    if (foreign_total > 0) fail($sformatf("%0d clean frames delivered to another port", foreign_total));
  endtask

  // W6: one bit error in a K28.1 of port 0 shortly before its /S/
  task automatic run_marker_flip();
    int trials = 24;
    int clears_total = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int clears;
      int ahead = (t % 2 == 0) ? 2 : 4;
      int bit_index = 7 + (t / 2) % 3;
      logic [9:0] mask = 10'(1 << bit_index);
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_frame(0, 300));
      for (int p = 1; p < 4; p++) begin
        idle_until(p, start + 2 * $urandom_range(0, 20));
        void'(push_frame(p, 300 + 50 * p));
      end
      for (int i = 0; i < 4; i++) push_idle(0);
      if (ahead == 4) push_bit_flip(0, K28_1, mask);
      else push_symbol(0, SYM_IDLE_COMMA, K28_1);
      push_symbol(0, SYM_IDLE_DATA, 8'h00);
      if (ahead == 2) push_bit_flip(0, K28_1, mask);
      else push_symbol(0, SYM_IDLE_COMMA, K28_1);
      push_symbol(0, SYM_IDLE_DATA, 8'h00);
      void'(push_frame(0, 200));
      clears = map_clears;
      wait_word(start + 1000);
      clears_total += map_clears - clears;
      $display("FLIP trial %0d: bit %0d of the K28.1 %0d words before the /S/ of port 0, map cleared %0d times", t, bit_index,
               ahead, map_clears - clears);
    end
    $display("FLIP: %0d single bit errors in K28.1, %0d map clears", trials, clears_total);
    if (clears_total != 0) fail($sformatf("%0d single bit errors in a K28.1 of port 0 cleared the map %0d times", trials, clears_total));
  endtask

  // Errors in two slots in one word while port 0 is idle: the map is cleared and set again
  task automatic run_burst_reset();
    int trials = 8;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int clears;
      int sets;
      bit odd = t % 2;
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      for (int p = 1; p < 3; p++) begin
        if (odd) begin
          push_symbol(p, SYM_IDLE_COMMA, K28_5);
          push_bit_flip(p, 8'h00, 10'h001, 1'b0);
        end else begin
          push_bit_flip(p, K28_5, 10'h001);
          push_symbol(p, SYM_IDLE_DATA, 8'h00);
        end
      end
      clears = map_clears;
      sets = map_set_word;
      wait_word(start + 100);
      $display("BURST trial %0d: errors in ports 1 and 2 at the %s word of an idle, map cleared at word %0d, set again at word %0d, %0d words later",
               t, odd ? "second" : "first", map_clear_word, map_set_word, map_set_word - map_clear_word);
      if (map_clears - clears != 1) fail($sformatf("BURST trial %0d: %0d clears", t, map_clears - clears));
      if (map_set_word - map_clear_word != (odd ? 5 : 4)) fail($sformatf("BURST trial %0d: map set again %0d words after the clear", t,
                                                                    map_set_word - map_clear_word));
    end
  endtask

  // S1: false commas across ports 1 and 2 every second word while one slot is out of sync
  // on a good boundary and another errs alone
  task automatic run_comma_hold();
    int trials = 4;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int id;
      int at;
      int spoiled = 0;
      int moves_before;
      int held_before;
      int counted_before;
      int unsynced = (t % 2 == 0) ? 3 : 0;
      int erring = 3 - unsynced;
      bit lost = 1'b0;
      bit dropped = 1'b0;
      wait_word(word + 300);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);

      // Queue the frames of repeated bytes
      void'(push_frame(1, 400, 8'h60, 0));
      void'(push_frame(2, 400, 8'h08, 0));

      // Take one slot out of sync with four code errors in a row
      id = push_frame(unsynced, 400);
      for (int i = 0; i < 4; i++) spoil(unsynced, frame_start_word[id] + 28 + i);

      // Give another slot single errors 5 or 6 words apart, which keep it in sync. The
      // mixed spacing makes them meet the false commas at both word parities.
      id = push_frame(erring, 400);
      at = frame_start_word[id] + 48;
      while (at < frame_start_word[id] + 400) begin
        spoil(erring, at);
        at += (spoiled % 3 == 0) ? 5 : 6;
        spoiled++;
      end
      moves_before = moves;
      held_before = held_fires;
      counted_before = counted_fires;

      // Watch until every port is idle again
      while (word < start + 440) begin
        @(posedge lane_clk);
        if (!status_port_sync[unsynced]) lost = 1'b1;
        if (!status_port_sync[erring]) dropped = 1'b1;
      end
      $display("HOLD trial %0d: port %0d %s sync, port %0d %s sync with %0d single errors, %0d fires held, %0d counted, boundary moved %0d times, offset %0d",
               t, unsynced, lost ? "lost" : "kept", erring, dropped ? "lost" : "kept", spoiled,
               held_fires - held_before, counted_fires - counted_before, moves - moves_before, status_offset);
      if (!lost) fail($sformatf("HOLD trial %0d: port %0d stayed in sync", t, unsynced));
      if (dropped) fail($sformatf("HOLD trial %0d: port %0d lost sync on single errors", t, erring));
      if (held_fires == held_before) fail($sformatf("HOLD trial %0d: no false comma fired", t));
      if (moves != moves_before) fail($sformatf("HOLD trial %0d: boundary moved %0d times on false commas", t, moves - moves_before));
    end
  endtask

  // S1: slips by a few bits while every port sends idles
  task automatic run_idle_slip();
    int trials = 8;
    int amounts [8] = '{36, 4, 33, 7, 39, 1, 31, 9};
    int worst = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int bits = amounts[t % 8];
      int slip_at;
      int moves_before;
      int resume;
      logic [3:0] old_sync;
      wait_word(word + 300);
      slip_at = word;
      moves_before = moves;
      slip(bits);
      wait_word(slip_at + 12);
      old_sync = slot_sync_now();
      wait_word(slip_at + 2000);
      resume = last_unsync_word - slip_at;
      if (resume > worst) worst = resume;
      $display("IDLE slip %0d: %0d bits, slots in sync 12 words after %b, boundary moved %0d times (last %0d words after), offset %0d, ports in sync %b, for good after %0d words",
               t, bits, old_sync, moves - moves_before, (moves == moves_before) ? -1 : move_word - slip_at, status_offset,
               status_port_sync, resume);
      if (moves == moves_before) fail($sformatf("IDLE slip %0d: boundary never moved", t));
      if (status_port_sync != 4'hF || !status_slot_map_valid) fail($sformatf("IDLE slip %0d: ports in sync %b, map %s after 2,000 words",
                                                                           t, status_port_sync, status_slot_map_valid ? "set" : "cleared"));
    end
    $display("IDLE slips: ports out of sync for at most %0d words after a slip", worst);
  endtask

  // Frame records for the byte rule
  typedef int byte_list_t [$];

  localparam int LONG_WORDS = 4000000;

  // Words of the line that a slip can still reach behind it, because a code group may
  // straddle two words
  localparam int SLIP_REACH = 2;

  // Core cycles from a buffer read to the byte at the east pins, which may still carry
  // bytes read before the stop flag
  localparam int STOP_GRACE = 5;

  // Words between a group at the pins and its configuration word at the core side: the
  // lane pipeline, a buffer fill of 24 entries and the reader
  localparam int CONFIG_LAG = 48;

  bit          byte_checks = 1'b0;
  byte_list_t  sent_bytes [int];
  int          frame_end_word [int];
  bit          frame_whole [int];
  int          port_last_end [4];
  int          strobe_base = 0;
  int          strobe_step = 2;

  // Per slip
  int          trial_first_id = 1;
  int          trial_slip_word = -1;
  bit          trial_whole_groups = 1'b0;
  bit          trial_excuse_open = 1'b1;
  bit          trial_losses = 1'b1;
  int          trial_excused [4];
  int          trial_foreign = 0;
  int          trial_breaks = 0;

  // Per case
  int          case_slips = 0;
  int          case_checked = 0;
  int          case_misses = 0;
  int          case_excused = 0;
  int          case_foreign = 0;
  real         case_worst = 0.0;

  function automatic bit same_bytes(int p, int id);
    byte_list_t expected = sent_bytes[id];
    if (rx_bytes[p].size() != expected.size()) return 1'b0;
    foreach (expected[i]) begin
      if (rx_bytes[p][i] != expected[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Describe where a frame differs from the one sent with its tag
  function automatic string first_change(int p, int id);
    byte_list_t expected;
    if (!sent_bytes.exists(id)) return "";
    expected = sent_bytes[id];
    foreach (expected[i]) begin
      if (i >= rx_bytes[p].size()) return $sformatf(", %0d bytes short of the %0d sent", expected.size() - i, expected.size());
      if (rx_bytes[p][i] != expected[i]) return $sformatf(", byte %0d is %02h, sent %02h", i, rx_bytes[p][i], expected[i]);
    end
    return $sformatf(", %0d bytes more than the %0d sent", rx_bytes[p].size() - expected.size(), expected.size());
  endfunction

  // Count each port's losses of sync
  int          sync_losses [4];

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rx_stat_event[32 * p + STAT_RX_SYNC_LOSSES]) sync_losses[p]++;
    end
  end

  // Watch the lane's sync and the slot map's moves
  int          last_unlocked_word = 0;
  int          map_change_words [$];
  bit          map_valid_seen = 1'b0;
  logic [1:0]  slot0_seen = 2'd0;

  always @(posedge lane_clk) begin
    if (!status_boundary_locked || !status_slot_map_valid || status_port_sync != 4'hF) last_unlocked_word = word;
    if (map_valid_seen && (!status_slot_map_valid || status_slot0 != slot0_seen)) map_change_words.push_back(word);
    map_valid_seen = status_slot_map_valid;
    slot0_seen = status_slot0;
  end

  function automatic int map_change_after(int from);
    foreach (map_change_words[i]) begin
      if (map_change_words[i] >= from) return map_change_words[i];
    end
    return -1;
  endfunction

  function automatic bit open_at_slip(int p);
    for (int id = trial_first_id; id <= frame_count; id++) begin
      if (frame_port[id] == p && frame_start_word[id] < trial_slip_word && frame_end_word[id] + SLIP_REACH >= trial_slip_word) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Judge a frame closed on GMII: whole on its own port, or marked with rx_er, or one of the
  // two exceptions of a slip
  function automatic void check_frame(int p);
    int id = -1;
    int tag_port = -1;
    int change;
    bit whole;
    if (rx_error[p]) return;
    if (rx_bytes[p].size() >= 11) begin
      tag_port = rx_bytes[p][8];
      id = rx_bytes[p][9] | (rx_bytes[p][10] << 8);
    end
    whole = sent_bytes.exists(id) && frame_port[id] == tag_port && same_bytes(p, id);
    if (whole && tag_port == p) begin
      frame_whole[id] = 1'b1;
      return;
    end

    // Whole frame of the port whose groups took the slot, before the map moved
    change = map_change_after(trial_slip_word);
    if (whole && trial_whole_groups && frame_start_word[id] >= trial_slip_word - SLIP_REACH
        && (change < 0 || frame_start_word[id] < change)) begin
      trial_foreign++;
      $display("port %0d: whole frame %0d of port %0d, sent from word %0d after the slip at word %0d, map moved at word %0d",
               p, id, tag_port, frame_start_word[id], trial_slip_word, change);
      return;
    end

    // Frame open at the slip, decoded at the old boundary or continued with another port's groups
    if (!whole && trial_excuse_open && trial_excused[p] == 0 && open_at_slip(p)) begin
      trial_excused[p]++;
      $display("port %0d: frame of %0d bytes without rx_er open at the slip, tagged port %0d frame %0d, differs from what was sent",
               p, rx_bytes[p].size(), tag_port, id);
      return;
    end
    trial_breaks++;
    fail($sformatf("port %0d: frame of %0d bytes without rx_er, tagged port %0d frame %0d, is not a frame sent on the port (slip at word %0d, now word %0d)%s",
                   p, rx_bytes[p].size(), tag_port, id, trial_slip_word, word, first_change(p, id)));
  endfunction

  // Frames start on a strobe shared by the ports
  function automatic int strobe_after(int at);
    int offset = (at - strobe_base) % strobe_step;
    return (offset == 0) ? at : at + strobe_step - offset;
  endfunction

  // Queue a frame whose bytes are each sent some number of times: /S/, preamble or stamp,
  // SFD and a tagged payload, then /T/ and /R/ to an even end. The payload is random but for
  // an optional run of one byte from the frame byte given.
  function automatic int push_paced_frame(int p, int payload, int replication, int run_at = -1, int run_length = 0,
                                          logic [7:0] run_byte = 8'h00);
    int id;
    logic [31:0] stamp;
    logic [7:0] value;
    byte_list_t expected;
    if ((queued_end(p) + port_phase[p]) % 2 == 1) $display("ERROR: port %0d frame queued at an odd position", p);
    frame_count++;
    id = frame_count;
    stamp = {8'hA5, 8'(p), 16'(id)};
    frame_port[id] = p;
    frame_start_word[id] = queued_end(p);
    frame_length[id] = payload;
    frame_stamp[id] = stamp;
    frame_seen[id] = 0;
    frame_whole[id] = 1'b0;
    for (int i = 0; i < 8 + payload; i++) begin
      if (qusgmii && i >= 1 && i <= 4) value = stamp[8 * (i - 1) +: 8];
      else if (i < 7) value = 8'h55;
      else if (i == 7) value = 8'hD5;
      else if (i == 8) value = 8'(p);
      else if (i == 9) value = 8'(id);
      else if (i == 10) value = 8'(id >> 8);
      else if (i >= run_at && i < run_at + run_length) value = run_byte;
      else value = 8'($urandom());
      expected.push_back((qusgmii && i >= 1 && i <= 4) ? 32'h55 : int'(value));
      for (int copy = 0; copy < replication; copy++) begin
        if (i == 0 && copy == 0) push_symbol(p, SYM_CONTROL, K27_7, id);
        else push_symbol(p, SYM_DATA, value);
      end
    end
    frame_end_word[id] = queued_end(p);
    push_symbol(p, SYM_CONTROL, K29_7);
    push_symbol(p, SYM_CONTROL, K23_7);
    if ((queued_end(p) + port_phase[p]) % 2 == 1) push_symbol(p, SYM_CONTROL, K23_7);
    sent_bytes[id] = expected;
    port_last_end[p] = frame_end_word[id];
    return id;
  endfunction

  // Queue a frame after a gap of 12 to 30 bytes, or of the range given
  function automatic int push_after_gap(int p, int payload, int replication, int gap_low = 12, int gap_high = 30);
    int gap = $urandom_range(gap_low, gap_high) * replication;
    int at = queued_end(p);
    if (port_last_end[p] + gap > at) at = port_last_end[p] + gap;
    idle_until(p, strobe_after(at));
    return push_paced_frame(p, payload, replication);
  endfunction

  // Queue frames of random length until the word given
  function automatic void push_traffic(int p, int last_word, int replication, int shortest, int longest, int gap_low = 12,
                                      int gap_high = 30);
    while (queued_end(p) < last_word) begin
      void'(push_after_gap(p, $urandom_range(shortest, longest), replication, gap_low, gap_high));
    end
  endfunction

  // Queue configuration sets of one word for some words, /C1/ and /C2/ in turn
  function automatic void push_config_word(int p, int words, logic [15:0] value);
    for (int i = 0; i < words / 8; i++) begin
      push_symbol(p, SYM_IDLE_COMMA, (p == 0) ? K28_1 : K28_5);
      push_symbol(p, SYM_DATA, D21_5);
      push_symbol(p, SYM_DATA, value[7:0]);
      push_symbol(p, SYM_DATA, value[15:8]);
      push_symbol(p, SYM_IDLE_COMMA, (p == 0) ? K28_1 : K28_5);
      push_symbol(p, SYM_DATA, D2_2);
      push_symbol(p, SYM_DATA, value[7:0]);
      push_symbol(p, SYM_DATA, value[15:8]);
    end
  endfunction

  function automatic int traffic_end();
    int last = word;
    for (int p = 0; p < 4; p++) begin
      if (queued_end(p) > last) last = queued_end(p);
    end
    return last;
  endfunction

  // Line up every port at a strobe after the queued traffic
  function automatic void line_up();
    int start = traffic_end() + 40;
    strobe_base = start + (start % 2);
    for (int p = 0; p < 4; p++) begin
      idle_until(p, strobe_base);
      port_last_end[p] = strobe_base;
    end
  endfunction

  // Start a slip's record
  task automatic open_trial(bit whole_groups, bit excuse_open, bit count_losses = 1'b1);
    trial_first_id = frame_count + 1;
    trial_losses = count_losses;
    for (int p = 0; p < 4; p++) sync_losses[p] = 0;
    trial_slip_word = 32'h7FFF_FFFF;
    trial_whole_groups = whole_groups;
    trial_excuse_open = excuse_open;
    trial_foreign = 0;
    trial_breaks = 0;
    for (int p = 0; p < 4; p++) trial_excused[p] = 0;
    byte_checks = 1'b1;
  endtask

  // Judge a slip once its traffic has drained. The lane counts as synced again from the
  // first word after which every port stays in sync and the map stays valid, and after a
  // slip by whole code groups no sooner than the map leaves port 0's old slot.
  task automatic close_trial(string label, int reference_word, real bound, output int sync_word);
    int change = map_change_after(trial_slip_word);
    int checked [4] = '{0, 0, 0, 0};
    int missed = 0;
    real resume;
    sync_word = last_unlocked_word + 1;
    if (sync_word < trial_slip_word) sync_word = trial_slip_word;
    if (trial_whole_groups) begin
      if (change < 0) fail($sformatf("%s: slot map never left port 0's old slot", label));
      else if (sync_word < change) sync_word = change;
    end
    resume = real'(sync_word - reference_word) * LANE_HALF / CORE_HALF;

    // Check every frame sent from then on
    for (int id = trial_first_id; id <= frame_count; id++) begin
      if (frame_start_word[id] >= sync_word) begin
        checked[frame_port[id]]++;
        if (!frame_whole[id]) begin
          missed++;
          fail($sformatf("%s: frame %0d of port %0d sent at word %0d, after the lane synced at word %0d, not delivered whole",
                         label, id, frame_port[id], frame_start_word[id], sync_word));
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (checked[p] == 0) fail($sformatf("%s: no frame of port %0d sent after the lane synced", label, p));
      if (trial_losses && (sync_losses[p] < 1 || sync_losses[p] > 2)) begin
        fail($sformatf("%s: port %0d lost sync %0d times", label, p, sync_losses[p]));
      end
    end
    if (bound > 0.0 && resume > bound) fail($sformatf("%s: lane synced %0.0f cycles after the reference, over %0.0f", label, resume, bound));
    if (resume > case_worst) case_worst = resume;
    case_slips++;
    case_checked += checked[0] + checked[1] + checked[2] + checked[3];
    case_misses += missed;
    case_excused += trial_excused[0] + trial_excused[1] + trial_excused[2] + trial_excused[3];
    case_foreign += trial_foreign;
    $display("%s: lane in sync after %0.0f cycles, frames checked %0d %0d %0d %0d, missed %0d, open at the slip %0d, other port's %0d, rule breaks %0d, sync losses %0d %0d %0d %0d",
             label, resume, checked[0], checked[1], checked[2], checked[3], missed,
             trial_excused[0] + trial_excused[1] + trial_excused[2] + trial_excused[3], trial_foreign, trial_breaks,
             sync_losses[0], sync_losses[1], sync_losses[2], sync_losses[3]);
  endtask

  task automatic drain_trial(int replication);
    wait_word(traffic_end() + 40 * replication + 400);
  endtask

  function automatic void print_case_summary(string name, real bound);
    $display("SLIPS %s: %0d slips, resumption worst %0.0f cycles (%s), %0d frames checked, %0d misses, %0d open at a slip, %0d of another port",
             name, case_slips, case_worst, bound > 0.0 ? $sformatf("bound %0.0f", bound) : "no bound stated", case_checked,
             case_misses, case_excused, case_foreign);
  endfunction

  // Drop whole words from the line, as a clock stop with lane_lock high does
  task automatic lose_words(int count);
    int frame;
    logic [39:0] groups;
    @(negedge lane_clk);
    repeat (count) begin
      for (int p = 0; p < 4; p++) groups[10 * p +: 10] = next_group(p, frame);
      line[word] = groups;
      word++;
    end
    $display("%0d words lost, next word %0d", count, word);
  endtask

  // Count map clears with no error burst, stray K28.5 or boundary move in the word before
  int   unexplained_clears = 0;
  logic map_valid_before = 1'b0;
  logic clear_explained = 1'b0;

  always @(posedge lane_clk) begin
    if (map_valid_before && !status_slot_map_valid && !clear_explained) unexplained_clears++;
    map_valid_before <= status_slot_map_valid;
    clear_explained <= u_rx.u_slot_map.error_burst | u_rx.u_slot_map.stray_comma | u_rx.moved;
  end

  // Odd numbers of whole words lost under frames. Every slot's idles then fall at the other
  // parity while each port keeps its slot, so the map must stay unless errors clear it.
  task automatic run_word_loss();
    int trials = 16;
    int other_total = 0;
    int by_errors = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int loss_at;
      int count = 1 + 2 * (t % 3);
      int clears;
      int bursts;
      int others;
      int losses_before [4];
      string cause;
      wait_word(word + 400);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) begin
        idle_until(p, start + 2 * p);
        for (int f = 0; f < 4; f++) begin
          void'(push_frame(p, 100 + $urandom_range(0, 400)));
          for (int i = 0; i < 6; i++) push_idle(p);
        end
        losses_before[p] = sync_losses[p];
      end
      loss_at = start + 60 + $urandom_range(0, 40);
      clears = map_clears;
      bursts = burst_clears;
      others = unexplained_clears;

      // Lose the words inside frames of every port
      wait_word(loss_at);
      lose_words(count);
      wait_word(loss_at + 2500);
      cause = "";
      if (burst_clears != bursts) begin
        by_errors++;
        cause = ", errors in two slots cleared it";
      end
      other_total += unexplained_clears - others;
      $display("WORDS trial %0d: %0d words lost at word %0d, map cleared %0d times%s, %0d times otherwise, sync losses %0d %0d %0d %0d, map valid %b, ports in sync %b",
               t, count, loss_at, map_clears - clears, cause, unexplained_clears - others, sync_losses[0] - losses_before[0],
               sync_losses[1] - losses_before[1], sync_losses[2] - losses_before[2], sync_losses[3] - losses_before[3],
               status_slot_map_valid, status_port_sync);
      if (unexplained_clears != others) fail($sformatf("WORDS trial %0d: map cleared without errors after a loss of whole words", t));
      if (!status_slot_map_valid || status_port_sync != 4'hF) fail($sformatf("WORDS trial %0d: lane not back in sync", t));
    end
    $display("WORDS losses: %0d losses of whole words, %0d cleared by errors in two slots, %0d other clears", trials, by_errors,
             other_total);
  endtask

  // A K28.5 in place of one of port 0's two last configuration data groups, with a /S/ directly
  // after the set. The far end's running disparity goes on as before, as after one bit error in
  // D3.2, D11.2 or D19.2 at positive disparity, which are balanced. The last group sits at an odd
  // position, the one before at an even one, and the word's high byte is balanced (0x4B, D11.2)
  // or not (0xD8, D24.6). The lane must be back, and every frame without rx_er must be one sent
  // on its port.
  task automatic run_config_flip();
    int trials = 16;
    int cleared [4] = '{0, 0, 0, 0};
    int lost [4] = '{0, 0, 0, 0};
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int clears;
      int strays;
      symbol_t flip;
      int losses;
      int delivered_before;
      wait_word(word + 400);
      open_trial(1'b0, 1'b0, 1'b0);
      losses = sync_losses[0];
      delivered_before = delivered[0];
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      for (int p = 1; p < 4; p++) begin
        void'(push_paced_frame(p, 200 + 2 * $urandom_range(0, 50), 1));
        for (int i = 0; i < 6; i++) push_idle(p);
      end
      push_config_word(0, 8 * (2 + t % 3), (t % 4 < 2) ? 16'h4B01 : 16'hD801);
      flip.kind = 4'(SYM_FLIP);
      flip.value = K28_5;
      flip.raw = '0;
      flip.frame = 0;
      queue[0][queued_end(0) - 1 - t % 2 - word] = flip;
      void'(push_paced_frame(0, 100, 1));
      for (int i = 0; i < 6; i++) push_idle(0);
      clears = map_clears;
      strays = stray_clears;
      wait_word(start + 2500);
      if (map_clears != clears) cleared[t % 4]++;
      if (delivered[0] == delivered_before) lost[t % 4]++;
      $display("CONFIG_FLIP trial %0d: K28.5 in port 0's %s data group of %0d configuration sets of word %h, /S/ directly after, map cleared %0d times (%0d by the marked K28.5 rules), port 0 lost sync %0d times and delivered %0d frames, map valid %b, ports in sync %b",
               t, (t % 2 == 0) ? "last" : "second last", 2 + t % 3, (t % 4 < 2) ? 16'h4B01 : 16'hD801, map_clears - clears,
               stray_clears - strays, sync_losses[0] - losses, delivered[0] - delivered_before, status_slot_map_valid,
               status_port_sync);
      if (!status_slot_map_valid || status_port_sync != 4'hF) fail($sformatf("CONFIG_FLIP trial %0d: lane not back in sync", t));
    end
    byte_checks = 1'b0;
    for (int k = 0; k < 4; k++) begin
      $display("CONFIG_FLIP: K28.5 in the %s data group, high byte %h: map cleared in %0d of %0d trials, port 0's frame lost in %0d",
               (k % 2 == 0) ? "last" : "second last", (k < 2) ? 8'h4B : 8'hD8, cleared[k], trials / 4, lost[k]);
    end
  endtask

  // Review row W9, its second case: an odd number of whole words lost inside frames, then a K28.5
  // in place of one group of port 1's frame, as one bit error can make, while port 2's idles at the
  // other parity hold a change and port 1 is still checked. The K28.5 goes 12 or 13 groups after
  // port 2's frame ends, so that one trial in two puts it at port 1's old parity. Clears without an
  // error burst, stray K28.5 or move are counted for each; the lane must be back.
  task automatic run_word_loss_comma();
    int trials = 12;
    int rule_clears [2] = '{0, 0};
    int burst_trials [2] = '{0, 0};
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int loss_at;
      int count = 1 + 2 * ((t / 2) % 3);
      int id;
      int flip_word;
      int clears;
      int others;
      int bursts;
      symbol_t flip;
      wait_word(word + 400);
      open_trial(1'b0, 1'b1, 1'b0);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) idle_until(p, start);
      void'(push_paced_frame(0, 400, 1));
      void'(push_paced_frame(1, 600, 1));
      id = push_paced_frame(2, 60, 1);
      for (int i = 0; i < 30; i++) push_idle(2);
      void'(push_paced_frame(2, 200, 1));
      void'(push_paced_frame(3, 400, 1));
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 6; i++) push_idle(p);
      end
      loss_at = frame_start_word[id] + 30;
      flip_word = frame_end_word[id] + 12 + t % 2;
      flip.kind = 4'(SYM_FLIP);
      flip.value = K28_5;
      flip.raw = '0;
      flip.frame = 0;
      queue[1][flip_word - word] = flip;
      trial_slip_word = loss_at;
      clears = map_clears;
      others = unexplained_clears;
      bursts = burst_clears;
      wait_word(loss_at);
      lose_words(count);
      wait_word(loss_at + 2500);
      rule_clears[t % 2] += unexplained_clears - others;
      if (burst_clears != bursts) burst_trials[t % 2]++;
      $display("WORDS_COMMA trial %0d: %0d words lost at word %0d, K28.5 in port 1's frame at word %0d, map cleared %0d times, %0d without an error burst, stray K28.5 or move, map valid %b, ports in sync %b",
               t, count, loss_at, flip_word, map_clears - clears, unexplained_clears - others, status_slot_map_valid,
               status_port_sync);
      if (!status_slot_map_valid || status_port_sync != 4'hF) fail($sformatf("WORDS_COMMA trial %0d: lane not back in sync", t));
    end
    byte_checks = 1'b0;
    $display("WORDS_COMMA: K28.5 12 groups after port 2's frame: %0d clears by the rule alone, %0d trials with an error burst; 13 groups after: %0d and %0d",
             rule_clears[0], burst_trials[0], rule_clears[1], burst_trials[1]);
  endtask

  // Review row W9, its first case: an odd number of whole words lost while one slot is out of
  // sync. That slot syncs again in its next gap and has its parity checked there, before the other
  // slots end their frames and hold their parity change. Any clear that follows is counted. Every
  // frame without rx_er must be one sent on its port, but for one open at the loss on each port,
  // as after a slip, and the lane must be back.
  task automatic run_word_loss_unsynced();
    int trials = 12;
    int cleared_trials = 0;
    int rule_trials = 0;
    int other_total = 0;
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int start;
      int loss_at;
      int count = 1 + 2 * (t % 3);
      int unsynced = 1 + t % 3;
      int id;
      int clears;
      int others;
      int losses_before [4];
      wait_word(word + 400);
      open_trial(1'b0, 1'b1, 1'b0);
      start = queued_end(0) + 40;
      for (int p = 0; p < 4; p++) begin
        idle_until(p, start + 2 * p);
        losses_before[p] = sync_losses[p];
      end

      // Take one slot out of sync inside a short frame, with the others in long ones
      id = push_paced_frame(unsynced, 100, 1);
      for (int i = 0; i < 4; i++) spoil(unsynced, frame_start_word[id] + 28 + i);
      for (int i = 0; i < 60; i++) push_idle(unsynced);
      void'(push_paced_frame(unsynced, 200, 1));
      for (int i = 0; i < 6; i++) push_idle(unsynced);
      for (int p = 0; p < 4; p++) begin
        if (p == unsynced) continue;
        void'(push_paced_frame(p, 400 + 2 * $urandom_range(0, 50), 1));
        for (int i = 0; i < 6; i++) push_idle(p);
        void'(push_paced_frame(p, 100, 1));
        for (int i = 0; i < 6; i++) push_idle(p);
      end
      loss_at = frame_start_word[id] + 40 + $urandom_range(0, 8);
      trial_slip_word = loss_at;
      clears = map_clears;
      others = unexplained_clears;

      // Lose the words while that slot is out of sync
      wait_word(loss_at);
      if (status_port_sync[unsynced]) fail($sformatf("WORDS_UNSYNCED trial %0d: port %0d still in sync at the loss", t, unsynced));
      lose_words(count);
      wait_word(loss_at + 2500);
      if (map_clears != clears) cleared_trials++;
      if (unexplained_clears != others) rule_trials++;
      other_total += unexplained_clears - others;
      $display("WORDS_UNSYNCED trial %0d: %0d words lost at word %0d with port %0d out of sync, map cleared %0d times, %0d without errors, sync losses %0d %0d %0d %0d, map valid %b, ports in sync %b",
               t, count, loss_at, unsynced, map_clears - clears, unexplained_clears - others,
               sync_losses[0] - losses_before[0], sync_losses[1] - losses_before[1], sync_losses[2] - losses_before[2],
               sync_losses[3] - losses_before[3], status_slot_map_valid, status_port_sync);
      if (!status_slot_map_valid || status_port_sync != 4'hF) fail($sformatf("WORDS_UNSYNCED trial %0d: lane not back in sync", t));
    end
    byte_checks = 1'b0;
    $display("WORDS_UNSYNCED: %0d losses of whole words with one slot out of sync, map cleared in %0d, in %0d of them without an error burst, stray K28.5 or move (%0d such clears)",
             trials, cleared_trials, rule_trials, other_total);
  endtask

  // Slips at 10 or 100 Mb/s. Each falls at one phase of one port's frame while every port
  // runs frames of random bytes.
  task automatic run_speed_slips(int replication);
    int trials = 16;
    int amounts [16] = '{10, 3, 20, 17, 30, 36, 1, 25, 10, 7, 20, 33, 30, 14, 39, 22};
    string phases [4] = '{"preamble", "payload", "frame end", "gap"};
    int shortest = 46;
    int longest = (replication == 100) ? 150 : 600;
    real bound = 2000.0 * replication;
    string name = (replication == 100) ? "slip_10" : "slip_100";
    void'($value$plusargs("trials=%d", trials));

    // Switch every port to the speed while the lane is idle
    port_speed = (replication == 100) ? 8'h00 : 8'h55;
    strobe_step = replication;
    wait_word(word + 200);

    for (int t = 0; t < trials; t++) begin
      int bits = amounts[t % 16];
      int target = (t / 4) % 4;
      int phase = t % 4;
      int witness = (target + 2) % 4;
      int id;
      int slip_at;
      int tail;
      int sync_word;
      int payload;
      int witness_start;
      string label;

      if (traffic_end() + (1600 + 8 * (40 + longest)) * replication > line.size()) begin
        fail($sformatf("%s: line record full before trial %0d", name, t));
        break;
      end
      line_up();
      open_trial(bits % 10 == 0, 1'b1);

      // Queue one frame on each port but the witness, then the target's frame of the slip
      for (int p = 0; p < 4; p++) begin
        idle_until(p, strobe_after(strobe_base + $urandom_range(0, 20) * replication));
        if (p != witness) void'(push_after_gap(p, $urandom_range(shortest, longest), replication));
      end
      payload = (t == 0 || t == 9) ? 1514 : $urandom_range(shortest, longest);
      id = push_after_gap(target, payload, replication);
      case (phase)
        0: slip_at = frame_start_word[id] + $urandom_range(1, 8 * replication - 1);
        1: slip_at = frame_start_word[id] + (11 + $urandom_range(0, payload - 14)) * replication;
        2: slip_at = frame_end_word[id] - 2 * replication + $urandom_range(0, 2 * replication + 1);
        default: slip_at = frame_end_word[id] + 2 + $urandom_range(0, 10 * replication - 4);
      endcase

      // Keep the witness port inside a frame across the slip, so that some slot errs
      forever begin
        witness_start = queued_end(witness);
        if (port_last_end[witness] + 12 * replication > witness_start) witness_start = port_last_end[witness] + 12 * replication;
        witness_start = strobe_after(witness_start);
        payload = (slip_at + 20 * replication - witness_start) / replication - 7;
        if (payload <= longest + 40) break;
        void'(push_after_gap(witness, $urandom_range(shortest, longest), replication));
      end
      if (payload < shortest) payload = shortest;
      idle_until(witness, witness_start);
      void'(push_paced_frame(witness, payload, replication));
      if (witness_start + 16 * replication > slip_at) $display("%s trial %0d: witness port %0d starts its frame too late", name, t, witness);

      // Run frames on every port until each has had its next gap and a few frames more
      tail = frame_end_word[id];
      if (tail < slip_at) tail = slip_at;
      tail += 4 * (40 + longest) * replication;
      for (int p = 0; p < 4; p++) push_traffic(p, tail, replication, shortest, longest);

      wait_word(slip_at - 1);
      slip(bits);
      trial_slip_word = slip_words[$];
      drain_trial(replication);
      label = $sformatf("%s trial %0d: %0d bits in the %s of port %0d's frame %0d (%0d bytes)", name, t, bits, phases[phase],
                        target, id, frame_length[id]);
      close_trial(label, trial_slip_word, bound, sync_word);
    end
    print_case_summary(name, bound);
  endtask

  // Slips while some ports send configuration sets and the others run frames
  logic [15:0] far_config [4] = '{16'h9801, 16'h9811, 16'h9821, 16'h9831};
  bit          config_record = 1'b0;
  int          config_arrival [4][$];
  logic [15:0] config_taken [4][$];

  always @(posedge core_clk) begin
    if (config_record) begin
      for (int p = 0; p < 4; p++) begin
        if (config_valid[p]) begin
          config_arrival[p].push_back(word);
          config_taken[p].push_back(config_word[16 * p +: 16]);
        end
      end
    end
  end

  task automatic run_config_slips();
    int trials = 16;
    int amounts [16] = '{10, 3, 20, 17, 30, 36, 1, 25, 10, 7, 20, 33, 30, 14, 39, 22};
    logic [3:0] negotiating [8] = '{4'b1111, 4'b0001, 4'b1110, 4'b0010, 4'b0101, 4'b1000, 4'b1011, 4'b0100};
    int foreign_before = 0;
    int foreign_after = 0;
    int own_after = 0;
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;
    config_record = 1'b1;
    for (int t = 0; t < trials; t++) begin
      int bits = amounts[t % 16];
      logic [3:0] set = negotiating[t % 8];
      int first;
      int slip_at;
      int config_end;
      int sync_word;
      string label;

      line_up();
      open_trial(bits % 10 == 0, 1'b1);
      for (int p = 0; p < 4; p++) begin
        config_arrival[p].delete();
        config_taken[p].delete();
      end

      // Slip at one of the eight groups of the first negotiating port's /C1/ /C2/ pair. The
      // other negotiating ports start their sets 2, 4 or 6 groups later.
      first = 0;
      while (!set[first]) first++;
      slip_at = strobe_base + 400 + 8 * $urandom_range(0, 30) + t % 8;
      config_end = slip_at + 1200 + 8 * $urandom_range(0, 40);
      for (int p = 0; p < 4; p++) begin
        if (set[p]) begin
          idle_until(p, strobe_base + 2 * ((p - first + 4) % 4));
          push_config_word(p, config_end - queued_end(p), far_config[p]);
          port_last_end[p] = queued_end(p);
        end
        push_traffic(p, config_end + 3000, 1, 46, 1500);
      end

      wait_word(slip_at - 1);
      slip(bits);
      trial_slip_word = slip_words[$];
      drain_trial(1);
      label = $sformatf("slip_an trial %0d: %0d bits, ports %b in configuration sets, slip %0d groups into port %0d's pair of sets",
                        t, bits, set, (trial_slip_word - strobe_base) % 8, first);
      close_trial(label, trial_slip_word, 0.0, sync_word);
      if (sync_word >= config_end) $display("%s: lane synced only after the configuration sets ended", label);

      // Check that configuration words after the sync come from the port's own partner
      for (int p = 0; p < 4; p++) begin
        foreach (config_taken[p][i]) begin
          int source = -1;
          for (int q = 0; q < 4; q++) begin
            if (q != p && config_taken[p][i] == far_config[q]) source = q;
          end
          if (config_arrival[p][i] >= sync_word + CONFIG_LAG) begin
            if (config_taken[p][i] == far_config[p]) own_after++;
            else begin
              foreign_after++;
              fail($sformatf("%s: port %0d took configuration word %h at word %0d, after the lane synced at word %0d",
                             label, p, config_taken[p][i], config_arrival[p][i], sync_word));
            end
          end else if (source >= 0) begin
            foreign_before++;
            $display("%s: port %0d took the configuration word of port %0d (%h) at word %0d, %0d words after the slip, in sync",
                     label, p, source, config_taken[p][i], config_arrival[p][i], config_arrival[p][i] - trial_slip_word);
          end
        end
      end
    end
    config_record = 1'b0;
    $display("SLIPS slip_an configuration words: %0d of the own partner after sync, %0d of another port after sync, %0d of another port before",
             own_after, foreign_after, foreign_before);
    print_case_summary("slip_an", 0.0);
  endtask

  // Slips while some ports renegotiate and the others hold a completed link. The far ends send
  // their words with the acknowledge bit, so that each port's autonegotiation completes on them
  // alone, and they don't answer a restart: a far end that holds its link sends frames and idles
  // only, as one with autonegotiation off does. No port may ever be complete on another port's
  // word.
  int          an_restarts [4];
  bit          links_watch = 1'b0;
  bit          wrong_seen [4];
  int          wrong_completions = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (core_rst_n && an_event[p]) an_restarts[p]++;
      if (links_watch && an_complete[p] && an_partner[16*p +: 16] != (far_config[p] | 16'h4000) && !wrong_seen[p]) begin
        wrong_seen[p] = 1'b1;
        wrong_completions++;
        fail($sformatf("slip_an_links: port %0d complete on word %h at word %0d, its partner sends %h", p,
                       an_partner[16*p +: 16], word, far_config[p] | 16'h4000));
      end
    end
  end

  task automatic run_config_slip_links();
    int trials = 16;
    int amounts [16] = '{10, 3, 20, 17, 30, 36, 1, 25, 10, 7, 20, 33, 30, 14, 39, 22};
    logic [3:0] negotiating [8] = '{4'b0001, 4'b1110, 4'b0010, 4'b0101, 4'b1000, 4'b1011, 4'b0100, 4'b0111};
    int held_restarts = 0;
    int held_links = 0;
    int renegotiated = 0;
    int completed = 0;
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;

    // Complete every port's link first
    line_up();
    for (int p = 0; p < 4; p++) begin
      idle_until(p, strobe_base + 2 * p);
      push_config_word(p, 800, far_config[p] | 16'h4000);
      port_last_end[p] = queued_end(p);
      push_traffic(p, strobe_base + 3000, 1, 46, 600);
    end
    wait_word(traffic_end() + 400);
    for (int p = 0; p < 4; p++) begin
      if (!an_complete[p] || an_partner[16*p +: 16] != (far_config[p] | 16'h4000)) begin
        fail($sformatf("slip_an_links: port %0d not complete on its partner's word before the slips (complete %0d, partner %h)",
                       p, an_complete[p], an_partner[16*p +: 16]));
      end
    end

    for (int t = 0; t < trials; t++) begin
      int bits = amounts[t % 16];
      logic [3:0] set = negotiating[t % 8];
      int restarts_before [4];
      int first;
      int slip_at;
      int config_end;
      int sync_word;
      string label;
      string counts;

      line_up();
      open_trial(bits % 10 == 0, 1'b1);
      for (int p = 0; p < 4; p++) begin
        restarts_before[p] = an_restarts[p];
        wrong_seen[p] = an_complete[p] && an_partner[16*p +: 16] != (far_config[p] | 16'h4000);
      end
      links_watch = 1'b1;

      // Slip inside the first renegotiating port's sets, as slip_an does
      first = 0;
      while (!set[first]) first++;
      slip_at = strobe_base + 400 + 8 * $urandom_range(0, 30) + t % 8;
      config_end = slip_at + 1200 + 8 * $urandom_range(0, 40);
      for (int p = 0; p < 4; p++) begin
        if (set[p]) begin
          idle_until(p, strobe_base + 2 * ((p - first + 4) % 4));
          push_config_word(p, config_end - queued_end(p), far_config[p] | 16'h4000);
          port_last_end[p] = queued_end(p);
        end
        push_traffic(p, config_end + 3000, 1, 46, 1500);
      end

      wait_word(slip_at - 1);
      slip(bits);
      trial_slip_word = slip_words[$];
      drain_trial(1);
      label = $sformatf("slip_an_links trial %0d: %0d bits, ports %b renegotiating", t, bits, set);
      close_trial(label, trial_slip_word, 0.0, sync_word);

      // Count the restarts, and the renegotiating ports that complete on their own word
      links_watch = 1'b0;
      counts = "";
      for (int p = 0; p < 4; p++) begin
        int restarts = an_restarts[p] - restarts_before[p];
        counts = {counts, $sformatf(" %0d", restarts)};
        if (!set[p]) begin
          held_links++;
          held_restarts += restarts;
        end else begin
          renegotiated++;
          if (an_complete[p] && an_partner[16*p +: 16] == (far_config[p] | 16'h4000)) completed++;
        end
      end
      $display("%s: autonegotiation restarts by port%s, complete %b", label, counts, an_complete);
    end
    $display("SLIPS slip_an_links: %0d restarts on the %0d links held through a slip, %0d of %0d renegotiating ports complete on their own word, %0d completions on another port's word",
             held_restarts, held_links, completed, renegotiated, wrong_completions);
    print_case_summary("slip_an_links", 0.0);
  endtask

  // Watch a stopped lane: no new frame, an open frame ends with rx_er, and no receive
  // event but those of the cut frame
  bit          stop_checks = 1'b0;
  logic        stopped_last = 1'b0;
  longint      stopped_rise = -1;
  realtime     stopped_rise_time = -1.0;
  realtime     stopped_fall_time = -1.0;
  bit          east_open [4];
  bit          cut_open [4];
  int          cut_cycles [4];
  int          stop_breaks = 0;
  int          stop_cuts = 0;
  logic [31:0] stop_events_allowed = (32'(1) << STAT_RX_FRAGMENTS) | (32'(1) << STAT_RX_ERROR_FRAMES)
                                     | (32'(1) << STAT_RX_CUT_FRAMES);

  always @(posedge core_clk) begin
    if (stop_checks) begin
      bit late;
      if (stopped && !stopped_last) begin
        stopped_rise = core_cycle;
        stopped_rise_time = $realtime;
        for (int p = 0; p < 4; p++) begin
          cut_open[p] = east_open[p];
          cut_cycles[p] = 0;
          if (east_open[p]) stop_cuts++;
        end
      end
      if (!stopped && stopped_last) stopped_fall_time = $realtime;
      late = stopped && core_cycle > stopped_rise + STOP_GRACE;
      for (int p = 0; p < 4; p++) begin
        if (gmii_rx_ce[p]) begin
          if (late && gmii_rx_dv[p]) begin
            if (!cut_open[p]) begin
              stop_breaks++;
              fail($sformatf("port %0d: byte delivered %0d cycles after the stop flag", p, core_cycle - stopped_rise));
            end else begin
              cut_cycles[p]++;
              if (!gmii_rx_er[p] || cut_cycles[p] > 1) begin
                stop_breaks++;
                fail($sformatf("port %0d: open frame goes on %0d cycles after the stop flag", p, core_cycle - stopped_rise));
              end
            end
          end
          if (!gmii_rx_dv[p]) cut_open[p] = 1'b0;
          east_open[p] = gmii_rx_dv[p];
        end
        if (late && (rx_stat_event[32 * p +: 32] & ~stop_events_allowed) != 32'd0) begin
          stop_breaks++;
          fail($sformatf("port %0d: receive events %h while stopped", p, rx_stat_event[32 * p +: 32]));
        end
      end
      stopped_last = stopped;
    end
  end

  // Slips while the lane is stopped by clearing run, by a loss of lock or by a lane reset
  task automatic run_stopped_slips();
    int trials = 12;
    int amounts [12] = '{10, 3, 20, 17, 30, 36, 10, 25, 20, 7, 30, 33};
    string kinds [3] = '{"run cleared", "lock lost", "lane reset"};
    string phases [4] = '{"preamble", "payload", "frame end", "gap"};
    real worst_flag = 0.0;
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;
    stop_checks = 1'b1;
    for (int t = 0; t < trials; t++) begin
      int bits = amounts[t % 12];
      int kind = t % 3;
      int phase = (t / 3) % 4;
      int target = t % 4;
      int id;
      int payload;
      int stop_at;
      int length;
      int slip_delay;
      int restart_word;
      int sync_word;
      realtime last_edge;
      realtime restart_time;
      real flag_delay;
      string label;

      line_up();
      open_trial(kind == 0 && bits % 10 == 0, 1'b0, 1'b0);
      for (int p = 0; p < 4; p++) begin
        idle_until(p, strobe_after(strobe_base + $urandom_range(0, 20)));
        void'(push_after_gap(p, $urandom_range(46, 600), 1));
      end
      payload = (t % 2 == 0) ? 1514 : $urandom_range(46, 600);
      id = push_after_gap(target, payload, 1);
      case (phase)
        0: stop_at = frame_start_word[id] + $urandom_range(1, 7);
        1: stop_at = frame_start_word[id] + 11 + $urandom_range(0, payload - 14);
        2: stop_at = frame_end_word[id] - 2 + $urandom_range(0, 3);
        default: stop_at = frame_end_word[id] + 2 + $urandom_range(0, 6);
      endcase
      length = $urandom_range(40, 1500);
      for (int p = 0; p < 4; p++) push_traffic(p, stop_at + length + 6000, 1, 46, 1514);

      label = $sformatf("slip_stopped trial %0d: %s in the %s of port %0d's frame %0d (%0d bytes), %0d bits, stop of %0d cycles",
                        t, kinds[kind], phases[phase], target, id, frame_length[id], bits, length);
      $display("%s: stopping at word %0d", label, stop_at);

      // Stop just after a lane edge: the gate closes or the clock stops, and the resets assert
      wait_word(stop_at);
      last_edge = $realtime;
      stopped_rise_time = -1.0;
      #1;
      if (kind != 2) lane_run = 1'b0;
      datapath_rst_n = 1'b0;
      if (kind != 0) align_rst_n = 1'b0;

      // Slip somewhere in the stop
      slip_delay = $urandom_range(1, length - 1);
      #(2.0 * CORE_HALF * slip_delay);
      shift = (shift + bits) % 40;
      slip_words.push_back(word);
      trial_slip_word = word;
      $display("slip by %0d bits at word %0d while stopped, shift now %0d", bits, word, shift);
      #(2.0 * CORE_HALF * (length - slip_delay));

      // Restart as the lane does: the clock first, then the alignment and datapath resets
      flag_delay = (stopped_rise_time - last_edge) / (2.0 * CORE_HALF);
      if (stopped_rise_time < 0.0 || !stopped) fail($sformatf("%s: stop flag not set", label));
      else if (flag_delay > 16.0) fail($sformatf("%s: stop flag set %0.1f cycles after the last lane edge", label, flag_delay));
      if (flag_delay > worst_flag) worst_flag = flag_delay;
      restart_time = $realtime;
      lane_run = 1'b1;
      restart_word = word;
      repeat (2) @(posedge lane_clk);
      align_rst_n = 1'b1;
      repeat (16) @(posedge lane_clk);
      datapath_rst_n = 1'b1;

      drain_trial(1);
      close_trial(label, restart_word, 2000.0, sync_word);
      if (stopped) fail($sformatf("%s: stop flag still set", label));
      $display("%s: stop flag set %0.1f cycles after the last lane edge, cleared %0.0f cycles after the restart", label, flag_delay,
               (stopped_fall_time - restart_time) / (2.0 * CORE_HALF));
    end
    stop_checks = 1'b0;
    $display("SLIPS slip_stopped stop flag: set within %0.1f cycles of the last lane edge, %0d frames open at it, %0d breaks of the stop rules",
             worst_flag, stop_cuts, stop_breaks);
    print_case_summary("slip_stopped", 2000.0);
  endtask

  // Restarts that leave the boundary to port 0's first idle gap
  localparam real RESUME_BOUND = 2000.0;

  // Words from the restart to the first word at the pins whose commas the aligner counts,
  // from a comma at the pins to the move that it fires, and from the K28.1 that sets the
  // slot map to the map's status, as measured on this bench
  localparam int COUNT_LAG = 17;
  localparam int MOVE_LAG = 4;
  localparam int MAP_LAG = 6;

  function automatic int word_after(int words [$], int from);
    foreach (words[i]) begin
      if (words[i] >= from) return words[i];
    end
    return -1;
  endfunction

  task automatic run_relock_bound();
    string kinds [2] = '{"lane reset", "lock lost"};
    string alignments [2] = '{"even", "odd"};
    int far_leads [13] = '{1250, 1150, 1050, 950, 850, 750, 650, 550, 450, 350, 250, 150, 50};
    int shifts [6] = '{7, 23, 0, 14, 30, 3};
    int phases = 19;
    int trials = 4 * phases;
    int finds [2][2][3];
    int checked_total = 0;
    int missed_total = 0;
    int worst_trial = -1;
    real worst = 0.0;
    string over = "";
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;
    stop_checks = 1'b1;

    for (int t = 0; t < trials; t++) begin
      int phase = t % phases;
      int kind = (t / phases) % 2;
      int odd = (t / (2 * phases)) % 2;

      // Restart far ahead of port 0's gap, where the boundary comes on its third comma, or
      // close to it, so that the first comma counted steps from the gap's first to its third
      int lead = (phase < 13) ? far_leads[phase] : COUNT_LAG + 1 - (phase - 13);
      int length = (kind == 0) ? $urandom_range(40, 100) : $urandom_range(40, 1500);
      int long_id;
      int next_id;
      int first_comma;
      int last_comma;
      int restart_at;
      int stop_at;
      int restart_word;
      int sync_word;
      int find = -1;
      int early_moves = 0;
      int map_word;
      int checked [4] = '{0, 0, 0, 0};
      int missed = 0;
      real resume;
      real map_cycles;
      string label;
      string verdict = "";

      if (traffic_end() + 8000 > line.size()) begin
        fail($sformatf("relock_bound: line record full before trial %0d", t));
        break;
      end
      line_up();
      open_trial(1'b0, 1'b0, 1'b0);

      // Queue port 0's long frame, its gap of 12 bytes and a frame of 1,520 bytes
      idle_until(0, strobe_after(strobe_base + $urandom_range(0, 20)));
      long_id = push_paced_frame(0, 2 * $urandom_range(730, 756) + odd, 1);
      idle_until(0, strobe_after(frame_end_word[long_id] + 12));
      next_id = push_paced_frame(0, 1512, 1);
      first_comma = frame_start_word[next_id] - 10;
      last_comma = frame_start_word[next_id] - 2;
      restart_at = first_comma - lead;
      stop_at = (kind == 0) ? restart_at - length : restart_at;

      // Keep the other ports inside frames from before the stop until after that gap
      for (int p = 1; p < 4; p++) begin
        int start = strobe_after(stop_at - $urandom_range(16, 40));
        if (start < queued_end(p)) start = strobe_after(queued_end(p));
        idle_until(p, start);
        void'(push_paced_frame(p, last_comma + $urandom_range(4, 30) - start - 8, 1));
      end

      // Run frames with minimum gaps on every port
      for (int p = 0; p < 4; p++) push_traffic(p, restart_at + 5200, 1, 46, 1514, 12, 12);

      label = $sformatf("relock_bound trial %0d: %s, port 0's /T/ %s", t, kinds[kind], alignments[odd]);
      $display("%s: stopping at word %0d, restart at word %0d, port 0's gap from word %0d", label, stop_at, restart_at, first_comma);

      // Stop the lane inside the frames
      wait_word(stop_at);
      stopped_rise_time = -1.0;
      #1;
      if (kind == 1) lane_run = 1'b0;
      datapath_rst_n = 1'b0;
      align_rst_n = 1'b0;
      trial_slip_word = word;

      // Lock again at another bit phase, or hold the reset with the line running
      if (kind == 1) begin
        #(2.0 * CORE_HALF * (length / 2));
        shift = shifts[(t / 2) % 6];
        slip_words.push_back(word);
        $display("lock lost at word %0d, shift now %0d", word, shift);
        #(2.0 * CORE_HALF * (length - length / 2));
      end else begin
        wait_word(restart_at);
      end

      // Restart as the lane does
      if (stopped_rise_time < 0.0 || !stopped) fail($sformatf("%s: stop flag not set", label));
      lane_run = 1'b1;
      restart_word = word;
      repeat (2) @(posedge lane_clk);
      align_rst_n = 1'b1;
      repeat (16) @(posedge lane_clk);
      datapath_rst_n = 1'b1;

      drain_trial(1);
      close_trial(label, restart_word, 0.0, sync_word);
      if (stopped) fail($sformatf("%s: stop flag still set", label));

      // Find the comma of port 0's gap that moved the boundary
      foreach (move_words[i]) begin
        int offset = move_words[i] - MOVE_LAG - first_comma;
        if (move_words[i] < restart_word) continue;
        if (offset >= 0 && offset <= 8 && offset % 2 == 0) find = offset / 2 + 1;
        else begin
          if (offset < 0) early_moves++;
          $display("%s: boundary moved at word %0d, %0d words after port 0's first comma", label, move_words[i],
                   move_words[i] - first_comma);
        end
      end
      if (find < 3) fail($sformatf("%s: port 0's gap did not find the boundary", label));
      else finds[kind][odd][find - 3]++;

      // Check every frame that starts 2,000 cycles or more after the restart
      for (int id = trial_first_id; id <= frame_count; id++) begin
        if (real'(frame_start_word[id] - restart_word) * LANE_HALF / CORE_HALF >= RESUME_BOUND) begin
          checked[frame_port[id]]++;
          if (!frame_whole[id]) begin
            missed++;
            $display("%s: frame %0d of port %0d, sent %0.0f cycles after the restart, not delivered whole", label, id,
                     frame_port[id], real'(frame_start_word[id] - restart_word) * LANE_HALF / CORE_HALF);
          end
        end
      end

      resume = real'(sync_word - restart_word) * LANE_HALF / CORE_HALF;
      map_word = word_after(map_set_words, restart_word);
      if (map_word < 0) fail($sformatf("%s: no slot map after the restart", label));
      map_cycles = real'(map_word - restart_word) * LANE_HALF / CORE_HALF;
      if (resume > worst) begin
        worst = resume;
        worst_trial = t;
      end
      checked_total += checked[0] + checked[1] + checked[2] + checked[3];
      missed_total += missed;
      if (resume > RESUME_BOUND || missed > 0) begin
        over = {over, $sformatf(" %0d", t)};
        verdict = ", over the bound";
        fail($sformatf("%s: lane in sync %0.0f cycles after the restart, %0d of the frames sent from 2,000 cycles on not delivered whole",
                       label, resume, missed));
      end
      $display("%s: restart %0d words ahead of port 0's gap, boundary found on its comma %0d of 5 (%0d moves before), map set after %0.0f cycles, resumption %0.0f cycles, frames from 2,000 cycles on %0d %0d %0d %0d, missed %0d%s",
               label, first_comma - restart_word, find, early_moves, map_cycles, resume, checked[0], checked[1], checked[2],
               checked[3], missed, verdict);
    end
    stop_checks = 1'b0;

    $display("RELOCK relock_bound: %0d restarts, resumption worst %0.0f cycles in trial %0d (bound 2000), %0d frames checked from 2,000 cycles on, %0d misses",
             trials, worst, worst_trial, checked_total, missed_total);
    $display("RELOCK relock_bound finds on comma 3, 4, 5: lane reset %0d %0d %0d at an even /T/, %0d %0d %0d at an odd one; lock lost %0d %0d %0d and %0d %0d %0d",
             finds[0][0][0], finds[0][0][1], finds[0][0][2], finds[0][1][0], finds[0][1][1], finds[0][1][2],
             finds[1][0][0], finds[1][0][1], finds[1][0][2], finds[1][1][0], finds[1][1][1], finds[1][1][2]);
    if (over == "") over = " none";
    $display("RELOCK relock_bound trials over the bound:%s", over);
    if (trials >= 4 * phases) begin
      foreach (finds[k, a, c]) begin
        if (finds[k][a][c] == 0) fail($sformatf("relock_bound: no %s trial found the boundary on comma %0d at an %s /T/", kinds[k],
                                                c + 3, alignments[a]));
      end
    end
  endtask

  // Hold a lane reset with the clock running, then restart as the lane does
  task automatic reset_lane(int stop_at, int restart_at, string label, output int restart_word);
    wait_word(stop_at);
    stopped_rise_time = -1.0;
    #1;
    datapath_rst_n = 1'b0;
    align_rst_n = 1'b0;
    trial_slip_word = word;
    wait_word(restart_at);
    if (stopped_rise_time < 0.0 || !stopped) fail($sformatf("%s: stop flag not set", label));
    restart_word = word;
    repeat (2) @(posedge lane_clk);
    align_rst_n = 1'b1;
    repeat (16) @(posedge lane_clk);
    datapath_rst_n = 1'b1;
  endtask

  // Watch a restart until the slot map is set again at the lane's own boundary and slot
  bit          home_watch = 1'b0;
  int          home_offset = 0;
  int          home_slot0 = 0;
  int          home_map_word = -1;
  int          home_move_word = -1;
  int          stray_move_word = -1;
  int          stray_map_word = -1;
  int          stray_offset = -1;
  int          stray_slot0 = -1;
  logic [3:0]  stray_sync = 4'h0;
  int          stray_clear_words [$];
  int          stray_bytes [4];
  int          stray_code_errors [4];
  int          stray_disparity_errors [4];
  int          stray_sync_losses [4];
  int          stray_false_carriers [4];
  int          stray_rate_events [4];
  int          stray_other_events [4];
  logic [31:0] stray_events_known = (32'(1) << STAT_RX_CODE_ERRORS) | (32'(1) << STAT_RX_DISPARITY_ERRORS)
                                    | (32'(1) << STAT_RX_SYNC_LOSSES) | (32'(1) << STAT_RX_FALSE_CARRIERS)
                                    | (32'(1) << STAT_RX_IDLE_INSERTS) | (32'(1) << STAT_RX_IDLE_DELETES);

  task automatic watch_home(int offset, int slot0);
    home_offset = offset;
    home_slot0 = slot0;
    home_map_word = -1;
    home_move_word = -1;
    stray_move_word = -1;
    stray_map_word = -1;
    stray_offset = -1;
    stray_slot0 = -1;
    stray_sync = 4'h0;
    stray_clear_words.delete();
    for (int p = 0; p < 4; p++) begin
      stray_bytes[p] = 0;
      stray_code_errors[p] = 0;
      stray_disparity_errors[p] = 0;
      stray_sync_losses[p] = 0;
      stray_false_carriers[p] = 0;
      stray_rate_events[p] = 0;
      stray_other_events[p] = 0;
    end
    home_watch = 1'b1;
  endtask

  always @(posedge lane_clk) begin
    if (home_watch && home_map_word < 0) begin
      if (status_slot_map_valid && status_offset == home_offset && status_slot0 == home_slot0) home_map_word = word;
      else begin
        if (status_boundary_locked && status_offset != home_offset && stray_move_word < 0) stray_move_word = word;
        if (status_boundary_locked && status_offset == home_offset && stray_move_word >= 0 && home_move_word < 0) home_move_word = word;
        if (status_slot_map_valid && stray_map_word < 0) begin
          stray_map_word = word;
          stray_offset = status_offset;
          stray_slot0 = status_slot0;
        end
        stray_sync |= status_port_sync;
        if (u_rx.u_align.boundary_hit && status_offset != home_offset) stray_clear_words.push_back(word);
      end
    end
  end

  always @(posedge core_clk) begin
    if (home_watch && home_map_word < 0) begin
      for (int p = 0; p < 4; p++) begin
        if (gmii_rx_ce[p] && gmii_rx_dv[p]) stray_bytes[p]++;
        if (rx_stat_event[32 * p + STAT_RX_CODE_ERRORS]) stray_code_errors[p]++;
        if (rx_stat_event[32 * p + STAT_RX_DISPARITY_ERRORS]) stray_disparity_errors[p]++;
        if (rx_stat_event[32 * p + STAT_RX_SYNC_LOSSES]) stray_sync_losses[p]++;
        if (rx_stat_event[32 * p + STAT_RX_FALSE_CARRIERS]) stray_false_carriers[p]++;
        if (rx_stat_event[32 * p + STAT_RX_IDLE_INSERTS] || rx_stat_event[32 * p + STAT_RX_IDLE_DELETES]) stray_rate_events[p]++;
        if ((rx_stat_event[32 * p +: 32] & ~stray_events_known) != 32'd0) stray_other_events[p]++;
      end
    end
  end

  // Ports 1 and 2 repeat one of the 95 byte pairs that form K28.1 and a data group at offset 6
  // across their slots, inside frames, just after a lane reset. Port 0's gap of 12 bytes is
  // the lane's first after the pattern.
  task automatic run_false_idle();
    logic [7:0] first_bytes [5] = '{8'h63, 8'h6C, 8'h75, 8'h7A, 8'h66};
    logic [7:0] second_bytes [5] = '{8'h28, 8'h48, 8'hA8, 8'hC8, 8'h68};
    int trials = 25;
    int moved_trials = 0;
    int mapped_trials = 0;
    int shown_trials = 0;
    int code_errors = 0;
    int disparity_errors = 0;
    int most_errors = 0;
    int rate_events = 0;
    int late_moves = 0;
    int lost_gaps = 0;
    int losses = 0;
    int false_carriers = 0;
    int bytes_total = 0;
    int checked_total = 0;
    int missed_total = 0;
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;
    stop_checks = 1'b1;

    for (int t = 0; t < trials; t++) begin
      int pair = t % 5;
      int run_length = 8 + (t / 5) % 5;
      int offset;
      int slot0;
      int restart_at;
      int stop_at;
      int run_word;
      int long_id;
      int next_id;
      int first_comma;
      int last_comma;
      int restart_word;
      int sync_word;
      int checked = 0;
      int missed = 0;
      string gap_clears = "";
      string label;

      if (traffic_end() + 7000 > line.size()) begin
        fail($sformatf("false_idle: line record full before trial %0d", t));
        break;
      end
      line_up();
      open_trial(1'b0, 1'b0, 1'b0);
      if (!status_slot_map_valid) fail($sformatf("false_idle trial %0d: no slot map before the reset", t));
      offset = status_offset;
      slot0 = status_slot0;
      restart_at = strobe_base + $urandom_range(120, 160);
      stop_at = restart_at - $urandom_range(40, 100);
      run_word = restart_at + $urandom_range(30, 60);

      // Queue port 0's long frame across the pattern, its gap of 12 bytes and a frame of 1,514 bytes
      long_id = push_paced_frame(0, run_word - strobe_base + $urandom_range(200, 1000), 1);
      idle_until(0, strobe_after(frame_end_word[long_id] + 12));
      next_id = push_paced_frame(0, 1514, 1);
      first_comma = frame_start_word[next_id] - 10;
      last_comma = frame_start_word[next_id] - 2;

      // Queue the pattern in frames of ports 1 and 2 that start together, and a frame of
      // port 3, each ending after port 0's gap
      void'(push_paced_frame(1, last_comma + $urandom_range(4, 30) - strobe_base - 8, 1, run_word - strobe_base, run_length,
                             first_bytes[pair]));
      void'(push_paced_frame(2, last_comma + $urandom_range(4, 30) - strobe_base - 8, 1, run_word - strobe_base, run_length,
                             second_bytes[pair]));
      void'(push_paced_frame(3, last_comma + $urandom_range(4, 30) - strobe_base - 8, 1));
      for (int p = 0; p < 4; p++) push_traffic(p, restart_at + 4500, 1, 46, 1514, 12, 12);

      label = $sformatf("false_idle trial %0d: %0d bytes of %h and %h", t, run_length, first_bytes[pair], second_bytes[pair]);
      $display("%s: stopping at word %0d, restart at word %0d, pattern from word %0d, port 0's gap from word %0d", label, stop_at,
               restart_at, run_word, first_comma);

      // Reset the lane inside the frames and watch until the map is home again
      reset_lane(stop_at, restart_at, label, restart_word);
      watch_home(offset, slot0);
      drain_trial(1);
      home_watch = 1'b0;
      close_trial(label, restart_word, 0.0, sync_word);
      if (stopped) fail($sformatf("%s: stop flag still set", label));

      // List the commas at the stray boundary that cleared the counts during port 0's gap
      foreach (stray_clear_words[i]) begin
        if (stray_clear_words[i] >= first_comma && stray_clear_words[i] <= last_comma + MOVE_LAG) begin
          gap_clears = {gap_clears, $sformatf(" %0d", stray_clear_words[i])};
        end
      end
      if (gap_clears == "") gap_clears = " none";

      // Check that the boundary and the map come home in port 0's gap, and every frame sent after
      if (stray_move_word >= 0 && (home_move_word < first_comma || home_move_word > last_comma + MOVE_LAG)) begin
        late_moves++;
        fail($sformatf("%s: boundary home at word %0d, outside port 0's gap; commas at the stray boundary in the gap at words%s",
                       label, home_move_word, gap_clears));
      end
      if (home_map_word < 0) fail($sformatf("%s: slot map never set again at offset %0d, slot0 %0d", label, home_offset, home_slot0));
      else if (home_map_word < first_comma || home_map_word > last_comma + MAP_LAG) begin
        lost_gaps++;
        fail($sformatf("%s: slot map home at word %0d, outside port 0's gap; commas at the stray boundary in the gap at words%s",
                       label, home_map_word, gap_clears));
      end
      for (int id = trial_first_id; id <= frame_count; id++) begin
        if (home_map_word >= 0 && frame_start_word[id] >= home_map_word) begin
          checked++;
          if (!frame_whole[id]) begin
            missed++;
            fail($sformatf("%s: frame %0d of port %0d sent at word %0d, after the map came back, not delivered whole", label, id,
                           frame_port[id], frame_start_word[id]));
          end
        end
      end

      // Check what the ports delivered and counted before. The port shown in sync receives
      // the false idles, so its reader may also insert or delete an idle.
      for (int p = 0; p < 4; p++) begin
        int errors_counted = stray_code_errors[p] + stray_disparity_errors[p];
        if (stray_bytes[p] != 0) fail($sformatf("%s: port %0d delivered %0d bytes before the map came back", label, p, stray_bytes[p]));
        if (stray_other_events[p] != 0) begin
          fail($sformatf("%s: port %0d counted %0d other receive events before the map came back", label, p, stray_other_events[p]));
        end
        if (stray_sync[p] ? (stray_sync_losses[p] > 1 || stray_false_carriers[p] > 1)
                          : (errors_counted + stray_sync_losses[p] + stray_false_carriers[p] + stray_rate_events[p] != 0)) begin
          fail($sformatf("%s: port %0d, %s in sync, counted %0d code errors, %0d disparity errors, %0d sync losses, %0d false carriers and %0d idles inserted or deleted",
                         label, p, stray_sync[p] ? "shown" : "never", stray_code_errors[p], stray_disparity_errors[p],
                         stray_sync_losses[p], stray_false_carriers[p], stray_rate_events[p]));
        end
        if (errors_counted > most_errors) most_errors = errors_counted;
        code_errors += stray_code_errors[p];
        disparity_errors += stray_disparity_errors[p];
        losses += stray_sync_losses[p];
        false_carriers += stray_false_carriers[p];
        rate_events += stray_rate_events[p];
        bytes_total += stray_bytes[p];
      end
      if (stray_move_word >= 0) moved_trials++;
      if (stray_map_word >= 0) mapped_trials++;
      if (stray_sync != 4'h0) shown_trials++;
      checked_total += checked;
      missed_total += missed;
      $display("%s: boundary left offset %0d at word %0d, map set at word %0d (offset %0d, slot0 %0d), ports shown in sync %b, errors counted %0d %0d %0d %0d, commas at the stray boundary in port 0's gap at words%s, boundary home at word %0d and map at word %0d (%0d and %0d words after port 0's first comma), frames after it %0d, missed %0d",
               label, home_offset, stray_move_word, stray_map_word, stray_offset, stray_slot0, stray_sync,
               stray_code_errors[0] + stray_disparity_errors[0], stray_code_errors[1] + stray_disparity_errors[1],
               stray_code_errors[2] + stray_disparity_errors[2], stray_code_errors[3] + stray_disparity_errors[3], gap_clears, home_move_word,
               home_map_word, home_move_word - first_comma, home_map_word - first_comma, checked, missed);
    end
    stop_checks = 1'b0;

    $display("FALSE idle: %0d restarts, boundary taken by the pattern in %0d, map set on it in %0d, a port shown in sync in %0d; before the map came back %0d bytes delivered, %0d code and %0d disparity errors (at most %0d a trial), %0d sync losses, %0d false carriers, %0d idles inserted or deleted; boundary home outside port 0's gap in %0d, map in %0d; %0d frames checked after it, %0d misses",
             trials, moved_trials, mapped_trials, shown_trials, bytes_total, code_errors, disparity_errors, most_errors, losses,
             false_carriers, rate_events, late_moves, lost_gaps, checked_total, missed_total);
    if (mapped_trials != 0 || shown_trials != 0) begin
      fail($sformatf("false_idle: the pattern set the slot map in %0d restarts and showed a port in sync in %0d", mapped_trials,
                     shown_trials));
    end
  endtask

  // Ports 1 and 2 send 0x60 and 0x08 for 880 bytes across a lane reset and port 0's first gap,
  // which a frame of 1,514 bytes follows
  task automatic run_false_comma_restart();
    string alignments [2] = '{"even", "odd"};
    int leads [3] = '{600, 560, 640};
    int trials = 6;
    int checked_total = 0;
    int missed_total = 0;
    int worst_trial = -1;
    real worst = 0.0;
    void'($value$plusargs("trials=%d", trials));
    strobe_step = 2;
    stop_checks = 1'b1;

    for (int t = 0; t < trials; t++) begin
      int odd = t % 2;
      int lead = leads[(t / 2) % 3];
      int restart_at;
      int stop_at;
      int long_id;
      int next_id;
      int first_comma;
      int restart_word;
      int sync_word;
      int gap_offset;
      int moves_before;
      int map_word;
      int checked [4] = '{0, 0, 0, 0};
      int missed = 0;
      real resume;
      string label;

      if (traffic_end() + 8000 > line.size()) begin
        fail($sformatf("false_comma_restart: line record full before trial %0d", t));
        break;
      end
      line_up();
      open_trial(1'b0, 1'b0, 1'b0);
      restart_at = strobe_base + 100;
      stop_at = restart_at - $urandom_range(40, 80);

      // Queue port 0's frame, its gap of 12 bytes some words after the restart and a frame of 1,514 bytes
      long_id = push_paced_frame(0, 2 * ((restart_at + lead - strobe_base - 10) / 2) + odd, 1);
      idle_until(0, strobe_after(frame_end_word[long_id] + 12));
      next_id = push_paced_frame(0, 1514, 1);
      first_comma = frame_start_word[next_id] - 10;

      // Queue the repeated bytes on ports 1 and 2 and a long frame on port 3
      void'(push_paced_frame(1, 900, 1, 11, 880, 8'h60));
      void'(push_paced_frame(2, 900, 1, 11, 880, 8'h08));
      void'(push_paced_frame(3, 800, 1));
      for (int p = 0; p < 4; p++) push_traffic(p, restart_at + 5200, 1, 46, 1514, 12, 12);

      label = $sformatf("false_comma_restart trial %0d: port 0's /T/ %s", t, alignments[odd]);
      $display("%s: stopping at word %0d, restart at word %0d, port 0's gap from word %0d", label, stop_at, restart_at, first_comma);
      moves_before = moves;
      reset_lane(stop_at, restart_at, label, restart_word);

      // Note the boundary during port 0's gap
      wait_word(first_comma + 4);
      gap_offset = status_offset;
      drain_trial(1);
      close_trial(label, restart_word, 0.0, sync_word);
      if (stopped) fail($sformatf("%s: stop flag still set", label));

      // Check every frame that starts 2,000 cycles or more after the restart
      for (int id = trial_first_id; id <= frame_count; id++) begin
        if (real'(frame_start_word[id] - restart_word) * LANE_HALF / CORE_HALF >= RESUME_BOUND) begin
          checked[frame_port[id]]++;
          if (!frame_whole[id]) begin
            missed++;
            $display("%s: frame %0d of port %0d, sent %0.0f cycles after the restart, not delivered whole", label, id,
                     frame_port[id], real'(frame_start_word[id] - restart_word) * LANE_HALF / CORE_HALF);
          end
        end
      end

      resume = real'(sync_word - restart_word) * LANE_HALF / CORE_HALF;
      map_word = word_after(map_set_words, restart_word);
      if (resume > worst) begin
        worst = resume;
        worst_trial = t;
      end
      checked_total += checked[0] + checked[1] + checked[2] + checked[3];
      missed_total += missed;
      if (resume > RESUME_BOUND || missed > 0) begin
        fail($sformatf("%s: lane in sync %0.0f cycles after the restart, %0d of the frames sent from 2,000 cycles on not delivered whole",
                       label, resume, missed));
      end
      $display("%s: restart %0d words ahead of port 0's gap, boundary at offset %0d in the gap (%0d moves), map set %0d words after the restart, resumption %0.0f cycles, frames from 2,000 cycles on %0d %0d %0d %0d, missed %0d",
               label, first_comma - restart_word, gap_offset, moves - moves_before, map_word - restart_word, resume, checked[0],
               checked[1], checked[2], checked[3], missed);
    end
    stop_checks = 1'b0;

    $display("FALSE commas: %0d restarts, resumption worst %0.0f cycles in trial %0d (bound 2000), %0d frames checked from 2,000 cycles on, %0d misses",
             trials, worst, worst_trial, checked_total, missed_total);
  endtask

  // Short lane clock pauses in port 0's frames, with short gaps between the frames
  bit          pause_watch = 1'b0;
  int          pause_cut_events = 0;
  int          pause_stop_flags = 0;
  int          pause_bytes = 0;
  bit          pause_error = 1'b0;
  int          pause_first_cut = -1;
  logic        pause_stopped_last = 1'b0;

  always @(posedge core_clk) begin
    if (pause_watch) begin
      if (rx_stat_event[STAT_RX_CUT_FRAMES]) pause_cut_events++;
      if (stopped && !pause_stopped_last) pause_stop_flags++;
      if (gmii_rx_ce[0] && gmii_rx_dv[0]) begin
        pause_bytes++;
        if (gmii_rx_er[0]) pause_error = 1'b1;
      end else if (gmii_rx_ce[0] && pause_bytes > 0) begin
        if (pause_error && pause_first_cut < 0) pause_first_cut = pause_bytes - 1;
        pause_bytes = 0;
        pause_error = 1'b0;
      end
    end
    pause_stopped_last <= stopped;
  end

  // Hold the lane clock low for some of its rising edges, starting just after a rising edge.
  // Missing N edges leaves N + 1 periods between two rising edges.
  task automatic miss_edges(int edges);
    @(posedge lane_clk);
    #(0.5 * lane_half);
    lane_run = 1'b0;
    #((2 * edges + 1) * lane_half);
    lane_run = 1'b1;
  endtask

  task automatic run_pause_gaps();
    int settings [5][2] = '{'{4, 4}, '{3, 4}, '{5, 4}, '{5, 6}, '{5, 8}};
    int frames = 48;
    int failed_settings = 0;
    void'($value$plusargs("frames=%d", frames));

    // Run the lane at the core clock's rate
    lane_half = CORE_HALF;
    strobe_step = 2;
    byte_checks = 1'b1;
    foreach (settings[s]) begin
      int missing = settings[s][0];
      int gap = settings[s][1];
      int first_id = frame_count + 1;
      int whole = 0;
      int first_broken = -1;

      // Queue 500-code-group frames on port 0, each after /T/, /R/ and the idles of the gap
      line_up();
      idle_until(0, strobe_after(queued_end(0)));
      for (int k = 0; k < frames; k++) begin
        void'(push_paced_frame(0, 492, 1));
        for (int i = 0; i < (gap - 2) / 2; i++) push_idle(0);
      end
      $display("pause_gaps: %0d frames of 500 code groups with %0d-byte gaps, %0d rising edges missed in each, from word %0d",
               frames, gap, missing, frame_start_word[first_id]);

      // Pause the lane clock 250 code groups into every frame
      pause_cut_events = 0;
      pause_stop_flags = 0;
      pause_bytes = 0;
      pause_error = 1'b0;
      pause_first_cut = -1;
      pause_watch = 1'b1;
      for (int id = first_id; id <= frame_count; id++) begin
        wait_word(frame_start_word[id] + 250);
        miss_edges(missing);
      end
      wait_word(traffic_end() + 400);
      pause_watch = 1'b0;

      // Judge every frame
      for (int id = first_id; id <= frame_count; id++) begin
        if (frame_whole[id]) whole++;
        else if (first_broken < 0) first_broken = id - first_id;
      end
      $display("PAUSES %0d missed edges, %0d-byte gaps: %0d of %0d frames whole, %0d cut frames counted, %0d stop flags%s",
               missing, gap, whole, frames, pause_cut_events, pause_stop_flags,
               first_broken < 0 ? "" : $sformatf(", first broken frame is number %0d, cut after %0d bytes", first_broken + 1,
                                                 pause_first_cut));
      if (whole != frames || pause_cut_events != 0 || pause_stop_flags != 0) begin
        failed_settings++;
        fail($sformatf("%0d missed edges with %0d-byte gaps: %0d of %0d frames whole, %0d cut frames counted, %0d stop flags",
                       missing, gap, whole, frames, pause_cut_events, pause_stop_flags));
      end
    end
    byte_checks = 1'b0;
    lane_half = LANE_HALF;
    $display("PAUSES: %0d of %0d settings lose frames", failed_settings, $size(settings));
  endtask

  // Code and disparity errors in the copies of one byte at 10 and 100 Mb/s
  bit          copy_watch = 1'b0;
  int          copy_code_events [4];
  int          copy_disparity_events [4];
  int          copy_error_frames [4];
  int          copy_cut_events [4];
  int          copy_sync_events [4];
  int          copy_unsync_words = 0;

  always @(posedge core_clk) begin
    if (copy_watch) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_stat_event[32 * p + STAT_RX_CODE_ERRORS]) copy_code_events[p]++;
        if (rx_stat_event[32 * p + STAT_RX_DISPARITY_ERRORS]) copy_disparity_events[p]++;
        if (rx_stat_event[32 * p + STAT_RX_ERROR_FRAMES]) copy_error_frames[p]++;
        if (rx_stat_event[32 * p + STAT_RX_CUT_FRAMES]) copy_cut_events[p]++;
        if (rx_stat_event[32 * p + STAT_RX_SYNC_LOSSES]) copy_sync_events[p]++;
      end
    end
  end

  always @(posedge lane_clk) begin
    if (copy_watch && status_port_sync != 4'hF) copy_unsync_words++;
  end

  // Send a byte's group from the column of the other running disparity in place of a queued group
  function automatic void spoil_column(int p, int at_word, logic [7:0] value);
    symbol_t s;
    s.kind = 4'(SYM_OTHER_COLUMN);
    s.value = value;
    s.raw = '0;
    s.frame = 0;
    queue[p][at_word - word] = s;
  endfunction

  // Copies of the spoiled byte and their kinds (1 for a disparity error) in each round. Rounds 0
  // to 7 spoil one copy, the others two to 22 copies of one byte, which keeps the port in sync.
  function automatic void copy_pattern(int round, int p, int replication, ref int copies [$], ref bit kinds [$]);
    int single_10 [8] = '{0, 1, 9, 5, 3, 7, 2, 8};
    int single_100 [8] = '{0, 1, 99, 50, 23, 77, 2, 98};
    copies.delete();
    kinds.delete();
    if (round < 8) begin
      copies.push_back(replication == 10 ? single_10[(round + 3 * p) % 8] : single_100[(round + 3 * p) % 8]);
      kinds.push_back(1'((round / 2 + p) % 2));
      return;
    end
    case (round)
      8: begin
        copies = '{1, 2};
        kinds = '{1'(p % 2), 1'(p % 2)};
      end
      9: begin
        copies = '{0, replication == 10 ? 6 : 60};
        kinds = '{1'(1 - p % 2), 1'(1 - p % 2)};
      end
      10: begin
        copies = '{3, 4, 5};
        kinds = '{1'b0, 1'b1, 1'b0};
        if (replication == 100) begin
          copies.push_back(40);
          copies.push_back(80);
          kinds.push_back(1'b1);
          kinds.push_back(1'b0);
        end
      end
      default: begin
        copies = '{1, 2, 3, 8};
        if (replication == 100) for (int c = 13; c < 100; c += 5) copies.push_back(c);
        foreach (copies[i]) kinds.push_back(1'(p % 2));
      end
    endcase
  endfunction

  task automatic run_copy_errors();
    int speeds [2] = '{10, 100};
    int rounds = 12;
    int misses = 0;
    void'($value$plusargs("rounds=%d", rounds));
    foreach (speeds[s]) begin
      int replication = speeds[s];
      int first_id;
      int code_sent [4] = '{0, 0, 0, 0};
      int disparity_sent [4] = '{0, 0, 0, 0};
      int kept_sent [4] = '{0, 0, 0, 0};
      int most_copies [4] = '{0, 0, 0, 0};
      int whole [4] = '{0, 0, 0, 0};
      int whole_expected [4] = '{0, 0, 0, 0};
      bit kept [int];

      // Switch every port to the speed while the lane is idle
      port_speed = (replication == 100) ? 8'h00 : 8'h55;
      strobe_step = replication;
      wait_word(word + 200);
      line_up();
      byte_checks = 1'b1;
      first_id = frame_count + 1;

      // Queue the rounds, one frame of 30 bytes on every port at a shared strobe. Each port spoils
      // its own byte, five bytes after the port before, so that no two slots err in one word.
      for (int r = 0; r < rounds; r++) begin
        int start = strobe_after(traffic_end() + 12 * replication);
        for (int p = 0; p < 4; p++) begin
          int index = 12 + 5 * p;
          int id;
          int copies [$];
          bit kinds [$];
          copy_pattern(r, p, replication, copies, kinds);
          idle_until(p, start);
          id = push_paced_frame(p, 22, replication, index, 1, 8'h00);
          kept[id] = 1'b0;
          foreach (copies[i]) begin
            int at = frame_start_word[id] + index * replication + copies[i];
            if (kinds[i]) begin
              spoil_column(p, at, 8'h00);
              disparity_sent[p]++;
            end else begin
              spoil(p, at);
              code_sent[p]++;
            end
            if (copies[i] == 0) kept[id] = 1'b1;
          end
          if (kept[id]) kept_sent[p]++;
          else whole_expected[p]++;
          if (copies.size() > most_copies[p]) most_copies[p] = copies.size();
        end
      end
      $display("copy_errors: %0d Mb/s, %0d rounds from word %0d to word %0d", 1000 / replication, rounds,
               frame_start_word[first_id], traffic_end());

      // Count the events until the traffic has drained
      for (int p = 0; p < 4; p++) begin
        copy_code_events[p] = 0;
        copy_disparity_events[p] = 0;
        copy_error_frames[p] = 0;
        copy_cut_events[p] = 0;
        copy_sync_events[p] = 0;
      end
      copy_unsync_words = 0;
      copy_watch = 1'b1;
      wait_word(traffic_end() + 40 * replication + 400);
      copy_watch = 1'b0;
      byte_checks = 1'b0;

      // Compare with what was sent
      for (int id = first_id; id <= frame_count; id++) begin
        if (!kept[id] && frame_whole[id]) whole[frame_port[id]]++;
        if (kept[id] && frame_whole[id]) fail($sformatf("frame %0d with an error in its kept copy delivered whole", id));
      end
      for (int p = 0; p < 4; p++) begin
        bit good = copy_code_events[p] == code_sent[p] && copy_disparity_events[p] == disparity_sent[p]
                   && copy_error_frames[p] == kept_sent[p] && whole[p] == whole_expected[p] && copy_cut_events[p] == 0
                   && copy_sync_events[p] == 0;
        $display("COPIES %0d Mb/s port %0d: code errors %0d sent, %0d counted; disparity errors %0d sent, %0d counted; error frames %0d expected, %0d counted; frames whole %0d of %0d; cut %0d, sync losses %0d, most errors in one byte %0d",
                 1000 / replication, p, code_sent[p], copy_code_events[p], disparity_sent[p], copy_disparity_events[p],
                 kept_sent[p], copy_error_frames[p], whole[p], whole_expected[p], copy_cut_events[p], copy_sync_events[p],
                 most_copies[p]);
        if (!good) begin
          misses++;
          fail($sformatf("%0d Mb/s port %0d: events differ from the errors sent", 1000 / replication, p));
        end
      end
      if (copy_unsync_words != 0) fail($sformatf("%0d Mb/s: a port was out of sync for %0d words", 1000 / replication,
                                                 copy_unsync_words));
    end
    port_speed = 8'hAA;
    $display("COPIES: %0d of 8 port and speed pairs miscount", misses);
  endtask

  // Review row W2: a code error in every fifth group of 8 bytes of a frame at 10 or 100 Mb/s, never
  // in a kept copy, which keeps the port in sync. Each port errs in a round of its own, so that no
  // two slots err close together. At 100 Mb/s every error must be counted. At 10 Mb/s each byte
  // brings 20 errors and the hold of 31 drains one an entry, so the count falls short.
  task automatic run_copy_errors_full();
    int speeds [2] = '{100, 10};
    int misses = 0;
    foreach (speeds[s]) begin
      int replication = speeds[s];
      int first_id;
      int code_sent [4] = '{0, 0, 0, 0};
      int whole [4] = '{0, 0, 0, 0};
      int sent [4] = '{0, 0, 0, 0};

      // Switch every port to the speed while the lane is idle
      port_speed = (replication == 100) ? 8'h00 : 8'h55;
      strobe_step = replication;
      wait_word(word + 200);
      line_up();
      byte_checks = 1'b1;
      first_id = frame_count + 1;

      // Two rounds a port, one port erring in each
      for (int r = 0; r < 8; r++) begin
        int p = r % 4;
        int start = strobe_after(traffic_end() + 12 * replication);
        int id;
        idle_until(p, start);
        id = push_paced_frame(p, 22, replication);
        sent[p]++;
        for (int at = frame_start_word[id] + 12 * replication + 1; at < frame_start_word[id] + 20 * replication; at += 5) begin
          if ((at - frame_start_word[id]) % replication == 0) continue;
          spoil(p, at);
          code_sent[p]++;
        end
        for (int q = 0; q < 4; q++) begin
          if (q != p) idle_until(q, queued_end(p));
        end
      end

      // Count the events until the traffic has drained
      for (int p = 0; p < 4; p++) begin
        copy_code_events[p] = 0;
        copy_error_frames[p] = 0;
        copy_sync_events[p] = 0;
      end
      copy_unsync_words = 0;
      copy_watch = 1'b1;
      wait_word(traffic_end() + 40 * replication + 400);
      copy_watch = 1'b0;
      byte_checks = 1'b0;
      for (int id = first_id; id <= frame_count; id++) begin
        if (frame_whole[id]) whole[frame_port[id]]++;
      end
      for (int p = 0; p < 4; p++) begin
        bit good = whole[p] == sent[p] && copy_error_frames[p] == 0 && copy_sync_events[p] == 0
                   && copy_code_events[p] <= code_sent[p] && (replication == 100 || copy_code_events[p] == code_sent[p]);
        $display("HOLD %0d Mb/s port %0d: code errors %0d sent in dropped copies, %0d counted; frames whole %0d of %0d; error frames %0d; sync losses %0d",
                 1000 / replication, p, code_sent[p], copy_code_events[p], whole[p], sent[p], copy_error_frames[p],
                 copy_sync_events[p]);
        if (!good) begin
          misses++;
          fail($sformatf("%0d Mb/s port %0d: frame not whole, port out of sync, or errors miscounted", 1000 / replication, p));
        end
      end
      if (copy_unsync_words != 0) fail($sformatf("%0d Mb/s: a port was out of sync for %0d words", 1000 / replication,
                                                 copy_unsync_words));
    end
    port_speed = 8'hAA;
    $display("HOLD: %0d of 8 port and speed pairs wrong", misses);
  endtask

  // Review row W8: a K28.5 in a copy that is not kept, inside a frame at 10 or 100 Mb/s. The frame
  // must end with rx_er, as a K28.5 inside a frame does at every speed, and count as an error frame
  // and not a cut one. At an even position the rest of the frame is one false carrier, and at an
  // odd one the slot leaves sync. The frame after it on the port must arrive whole.
  int          comma_carrier_events [4];

  always @(posedge core_clk) begin
    if (copy_watch) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_stat_event[32 * p + STAT_RX_FALSE_CARRIERS]) comma_carrier_events[p]++;
      end
    end
  end

  task automatic run_copy_comma();
    int speeds [2] = '{10, 100};
    int rounds = 8;
    int misses = 0;
    foreach (speeds[s]) begin
      int replication = speeds[s];
      int first_id;
      int spoiled_sent [4] = '{0, 0, 0, 0};
      int clean_sent [4] = '{0, 0, 0, 0};
      int clean_whole [4] = '{0, 0, 0, 0};
      int spoiled_whole [4] = '{0, 0, 0, 0};
      int odd_sent [4] = '{0, 0, 0, 0};
      bit spoiled [int];
      int at_copy [8];

      // Copies 1, 2, 3 and the last, and four between, at both parities
      at_copy = '{1, 2, 3, replication - 1, replication / 2, replication / 2 + 1, replication - 2, 5};

      // Switch every port to the speed while the lane is idle
      port_speed = (replication == 100) ? 8'h00 : 8'h55;
      strobe_step = replication;
      wait_word(word + 200);
      line_up();
      byte_checks = 1'b1;
      first_id = frame_count + 1;

      // Each round sends a frame with the comma and a clean one on every port
      for (int r = 0; r < rounds; r++) begin
        int start = strobe_after(traffic_end() + 12 * replication);
        for (int p = 0; p < 4; p++) begin
          int index = 12 + 5 * p;
          int id;
          symbol_t sym;
          idle_until(p, start);
          id = push_paced_frame(p, 22, replication);
          sym.kind = 4'(SYM_CONTROL);
          sym.value = K28_5;
          sym.raw = '0;
          sym.frame = 0;
          queue[p][frame_start_word[id] + index * replication + at_copy[(r + p) % 8] - word] = sym;
          spoiled[id] = 1'b1;
          spoiled_sent[p]++;
          if (at_copy[(r + p) % 8] % 2 == 1) odd_sent[p]++;
          idle_until(p, strobe_after(queued_end(p) + 12 * replication));
          id = push_paced_frame(p, 22, replication);
          spoiled[id] = 1'b0;
          clean_sent[p]++;
        end
      end
      $display("copy_comma: %0d Mb/s, %0d rounds from word %0d to word %0d", 1000 / replication, rounds,
               frame_start_word[first_id], traffic_end());

      // Count the events until the traffic has drained
      for (int p = 0; p < 4; p++) begin
        copy_code_events[p] = 0;
        copy_disparity_events[p] = 0;
        copy_error_frames[p] = 0;
        copy_cut_events[p] = 0;
        copy_sync_events[p] = 0;
        comma_carrier_events[p] = 0;
      end
      copy_unsync_words = 0;
      copy_watch = 1'b1;
      wait_word(traffic_end() + 40 * replication + 400);
      copy_watch = 1'b0;
      byte_checks = 1'b0;

      // Compare with what was sent
      for (int id = first_id; id <= frame_count; id++) begin
        if (spoiled[id] && frame_whole[id]) spoiled_whole[frame_port[id]]++;
        if (!spoiled[id] && frame_whole[id]) clean_whole[frame_port[id]]++;
      end
      for (int p = 0; p < 4; p++) begin
        bit good = spoiled_whole[p] == 0 && clean_whole[p] == clean_sent[p] && copy_error_frames[p] == spoiled_sent[p]
                   && copy_cut_events[p] == 0 && copy_sync_events[p] == odd_sent[p]
                   && comma_carrier_events[p] == spoiled_sent[p] - odd_sent[p];
        $display("COMMA %0d Mb/s port %0d: frames with the comma %0d (%0d at odd positions), delivered whole %0d; error frames %0d; cut %0d; clean frames whole %0d of %0d; false carriers %0d; sync losses %0d; code errors %0d; disparity errors %0d",
                 1000 / replication, p, spoiled_sent[p], odd_sent[p], spoiled_whole[p], copy_error_frames[p],
                 copy_cut_events[p], clean_whole[p], clean_sent[p], comma_carrier_events[p], copy_sync_events[p],
                 copy_code_events[p], copy_disparity_events[p]);
        if (!good) begin
          misses++;
          fail($sformatf("%0d Mb/s port %0d: a frame with the comma delivered whole, a clean frame lost, or the counts differ",
                         1000 / replication, p));
        end
      end
      $display("COMMA %0d Mb/s: ports out of sync for %0d words in all", 1000 / replication, copy_unsync_words);
    end
    port_speed = 8'hAA;
    $display("COMMA: %0d of 8 port and speed pairs wrong", misses);
  endtask

  // Judge frames across clock stops: a frame without rx_er must be one sent on its port, whole
  bit          restart_checks = 1'b0;
  string       restart_label = "";
  int          restart_whole = 0;
  int          restart_marked = 0;
  int          restart_spliced = 0;
  int          restart_carriers = 0;

  function automatic void judge_restart_frame(int p);
    int id = -1;
    string head = "";
    if (rx_error[p]) begin
      restart_marked++;
      return;
    end
    if (rx_bytes[p].size() >= 11 && rx_bytes[p][8] == p) id = rx_bytes[p][9] | (rx_bytes[p][10] << 8);
    if (sent_bytes.exists(id) && frame_port[id] == p && same_bytes(p, id)) begin
      frame_whole[id] = 1'b1;
      restart_whole++;
      return;
    end
    for (int i = 0; i < 9 && i < rx_bytes[p].size(); i++) head = {head, $sformatf(" %02x", rx_bytes[p][i])};
    restart_spliced++;
    fail($sformatf("%s: port %0d delivers %0d bytes without rx_er that the far end never sent as a frame, beginning%s",
                   restart_label, p, rx_bytes[p].size(), head));
  endfunction

  always @(posedge core_clk) begin
    if (restart_checks) begin
      for (int p = 0; p < 4; p++) begin
        if (rx_stat_event[32 * p + STAT_RX_FALSE_CARRIERS]) restart_carriers++;
      end
    end
  end

  // Stop the lane clock low for 100 cycles with lane_lock high, 1 to 6 edges after the capture
  // of a word that holds a /S/, and restart it at a random phase with the same alignment. The
  // far end keeps sending, so the words of the stop never reach the pins.
  localparam int STOP_CYCLES = 100;
  localparam real FLAG_BOUND = 16.0;

  task automatic run_clock_stop_splice();
    int stops = 24;
    int over = 0;
    real worst_flag = 0.0;
    real first_clear = 1.0e9;
    real last_clear = 0.0;
    real worst_resume = 0.0;
    void'($value$plusargs("trials=%d", stops));
    strobe_step = 2;
    stop_checks = 1'b1;
    restart_checks = 1'b1;

    for (int t = 0; t < stops; t++) begin
      int target = t % 4;
      int edges = 1 + (t / 4) % 6;
      int first_id;
      int id;
      int stop_word;
      int restart_word;
      int lost;
      int frame;
      int spliced_before = restart_spliced;
      int resume_word = 0;
      int whole [4] = '{0, 0, 0, 0};
      logic [39:0] groups;
      realtime last_edge;
      realtime restart_time;
      real phase;
      real flag_delay = -1.0;
      real clear_delay = -1.0;
      real resume;

      if (traffic_end() + 8000 > line.size()) begin
        fail($sformatf("clock_stop_splice: line record full before stop %0d", t));
        break;
      end
      line_up();
      first_id = frame_count + 1;
      restart_label = $sformatf("clock_stop_splice stop %0d", t);

      // Queue frames of 200 to 600 bytes with gaps of 12 to 20 on every port, the target's frame
      // of the stop among them
      for (int p = 0; p < 4; p++) begin
        idle_until(p, strobe_after(strobe_base + $urandom_range(0, 20)));
        push_traffic(p, strobe_base + 800, 1, 200, 600, 12, 20);
      end
      id = push_after_gap(target, $urandom_range(200, 600), 1, 12, 20);
      for (int p = 0; p < 4; p++) push_traffic(p, frame_start_word[id] + STOP_CYCLES + 4000, 1, 200, 600, 12, 20);

      // Stop just after the edge that lies the given number of edges past the /S/ capture
      stop_word = frame_start_word[id] + 2 + edges;
      while (word < stop_word) begin
        @(posedge lane_clk);
        last_edge = $realtime;
        #0.5;
      end
      if (word != stop_word) fail($sformatf("%s: stopped at word %0d, meant %0d", restart_label, word, stop_word));
      stopped_rise_time = -1.0;
      stopped_fall_time = -1.0;
      lane_run = 1'b0;

      // Hold the clock low until the restart edge, STOP_CYCLES cycles and a random phase later
      phase = real'($urandom_range(0, 7999)) / 1000.0;
      restart_time = last_edge + 2.0 * CORE_HALF * STOP_CYCLES + phase;
      lane_delay = restart_time - last_edge - 2.0 * LANE_HALF;

      // Send the far end's words of the stop into the record only
      lost = int'($ceil((restart_time - last_edge) / (2.0 * LANE_HALF))) - 1;
      for (int i = 0; i < lost; i++) begin
        for (int p = 0; p < 4; p++) groups[10 * p +: 10] = next_group(p, frame);
        line[word] = groups;
        word++;
      end
      restart_word = word;

      #(restart_time - 1.0 - $realtime);
      if (stopped_rise_time < 0.0 || !stopped) fail($sformatf("%s: stop flag not set", restart_label));
      else begin
        flag_delay = (stopped_rise_time - last_edge) / (2.0 * CORE_HALF);
        if (flag_delay > FLAG_BOUND) fail($sformatf("%s: stop flag set %0.1f cycles after the last lane edge", restart_label, flag_delay));
        if (flag_delay > worst_flag) worst_flag = flag_delay;
      end
      lane_run = 1'b1;
      @(posedge lane_clk);
      if ($realtime - restart_time > 0.01 || restart_time - $realtime > 0.01) begin
        fail($sformatf("%s: lane clock restarted at %0t, meant %0t", restart_label, $realtime, restart_time));
      end

      drain_trial(1);
      if (stopped || stopped_fall_time < restart_time) fail($sformatf("%s: stop flag still set", restart_label));
      else begin
        clear_delay = (stopped_fall_time - restart_time) / (2.0 * CORE_HALF);
        if (clear_delay < first_clear) first_clear = clear_delay;
        if (clear_delay > last_clear) last_clear = clear_delay;
      end

      // Find each port's first frame after the restart from which every frame arrives whole
      for (int p = 0; p < 4; p++) begin
        int from = -1;
        for (int f = frame_count; f >= first_id; f--) begin
          if (frame_port[f] != p || frame_start_word[f] < restart_word) continue;
          if (!frame_whole[f]) break;
          from = frame_start_word[f];
          whole[p]++;
        end
        if (from < 0) fail($sformatf("%s: port %0d delivers no frame whole after the restart", restart_label, p));
        else if (from > resume_word) resume_word = from;
      end
      resume = real'(resume_word - restart_word) * LANE_HALF / CORE_HALF;
      if (resume > RESUME_BOUND) begin
        over++;
        fail($sformatf("%s: data resumes %0.0f cycles after the restart", restart_label, resume));
      end
      if (resume > worst_resume) worst_resume = resume;
      $display("%s: port %0d, %0d edges after the /S/ capture, restart phase %0.3f ns, %0d words lost, flag set after %0.1f cycles, cleared %0.0f cycles after the restart, resumption %0.0f cycles, frames whole from then on %0d %0d %0d %0d, spliced %0d",
               restart_label, target, edges, phase, lost, flag_delay, clear_delay, resume, whole[0], whole[1], whole[2], whole[3],
               restart_spliced - spliced_before);
    end
    stop_checks = 1'b0;
    restart_checks = 1'b0;

    $display("CLOCKSTOP clock_stop_splice: stops %0d spliced %0d, frames whole %0d, with rx_er %0d, false carriers %0d",
             stops, restart_spliced, restart_whole, restart_marked, restart_carriers);
    $display("CLOCKSTOP clock_stop_splice: flag set within %0.1f cycles of the last edge (bound 16), cleared %0.0f to %0.0f cycles after the restart, resumption worst %0.0f cycles (bound 2000), %0d over",
             worst_flag, first_clear, last_clear, worst_resume, over);
  endtask

  // Tell whether two bytes, repeated side by side on ports 1 and 2 from any running
  // disparity, form a comma across their slots within every two words
  function automatic bit pair_comma(logic [7:0] first, logic [7:0] second);
    for (int start = 0; start < 4; start++) begin
      logic rd_first = start[0];
      logic rd_second = start[1];
      bit found = 1'b0;
      for (int w = 0; w < 4; w++) begin
        logic [9:0] code_first = encode(first, 1'b0, rd_first);
        logic [9:0] code_second = encode(second, 1'b0, rd_second);
        logic [19:0] joined = {code_second, code_first};
        rd_first = disparity_after(code_first, rd_first);
        rd_second = disparity_after(code_second, rd_second);
        for (int k = 1; k < 14 && w >= 2; k++) begin
          if (joined[k +: 7] == 7'b1111100 || joined[k +: 7] == 7'b0000011) found = 1'b1;
        end
      end
      if (!found) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Queue frames of one repeated byte on ports 1 and 2, side by side, after a tag of four
  // bytes, with gaps of 12 bytes, each byte sent some number of times
  function automatic void push_pattern_traffic(int last_word, logic [7:0] first, logic [7:0] second, int shortest, int longest,
                                               int replication = 1);
    while (queued_end(1) < last_word) begin
      int at = (queued_end(1) > queued_end(2)) ? queued_end(1) : queued_end(2);
      int payload = $urandom_range(shortest, longest);
      for (int p = 1; p <= 2; p++) begin
        if (port_last_end[p] + 12 * replication > at) at = port_last_end[p] + 12 * replication;
      end
      at = strobe_after(at);
      idle_until(1, at);
      idle_until(2, at);
      void'(push_paced_frame(1, payload, replication, 12, payload - 4, first));
      void'(push_paced_frame(2, payload, replication, 12, payload - 4, second));
    end
  endfunction

  // Lose lock for 100 cycles at the word given, come back at a random bit and restart as
  // the lane does
  task automatic lose_lock(int at, string label, output int restart_word);
    wait_word(at);
    stopped_rise_time = -1.0;
    #1;
    lane_run = 1'b0;
    datapath_rst_n = 1'b0;
    align_rst_n = 1'b0;
    trial_slip_word = word;
    #(2.0 * CORE_HALF * 50);
    shift = $urandom_range(0, 39);
    slip_words.push_back(word);
    #(2.0 * CORE_HALF * 50);
    if (stopped_rise_time < 0.0 || !stopped) fail($sformatf("%s: stop flag not set", label));

    lane_run = 1'b1;
    restart_word = word;
    repeat (2) @(posedge lane_clk);
    align_rst_n = 1'b1;
    repeat (16) @(posedge lane_clk);
    datapath_rst_n = 1'b1;
  endtask

  // Lock losses of 100 cycles while ports 1 and 2 repeat a byte pair that forms false
  // commas: first 0x6D and 0x48 in frames of 1,500 bytes with ports 0 and 3 in frames of
  // 946 bytes, at twelve phases of the pattern, then random pairs and lengths
  task automatic run_false_comma_pairs();
    int fixed_trials = 12;
    int random_trials = 12;
    int over = 0;
    int stray_maps = 0;
    int false_syncs = 0;
    int false_sync_over = 0;
    int worst_trial = -1;
    real worst = 0.0;
    int comma_pairs = 0;
    string over_list = "";
    void'($value$plusargs("trials=%d", random_trials));
    strobe_step = 2;
    stop_checks = 1'b1;

    // Count the pairs that the random trials draw from
    for (int pair = 0; pair < 65536; pair++) begin
      if (pair_comma(8'(pair >> 8), 8'(pair))) comma_pairs++;
    end
    $display("FALSE pairs: %0d of the 65,536 byte pairs form a comma across slots 1 and 2 within every two words", comma_pairs);

    for (int t = 0; t < fixed_trials + random_trials; t++) begin
      bit fixed = (t < fixed_trials);
      logic [7:0] first = 8'h6D;
      logic [7:0] second = 8'h48;
      int restart_at;
      int restart_word;
      int sync_word;
      int moves_before;
      int maps_before;
      bit false_sync = 1'b0;
      int drain_word;
      real resume;
      string label;

      // Draw a pair that forms false commas from every disparity
      if (!fixed) begin
        do begin
          first = 8'($urandom());
          second = 8'($urandom());
        end while (!pair_comma(first, second));
      end

      if (traffic_end() + 12000 > line.size()) begin
        fail($sformatf("false_comma_pairs: line record full before trial %0d", t));
        break;
      end
      line_up();
      open_trial(1'b0, 1'b0, 1'b0);

      // Queue the traffic and pick the phase of the lock loss
      if (fixed) begin
        push_pattern_traffic(strobe_base + 9000, first, second, 1500, 1500);
        for (int p = 0; p < 4; p += 3) push_traffic(p, strobe_base + 9000, 1, 946, 946, 12, 12);
        restart_at = strobe_base + 300 + 127 * t + $urandom_range(0, 20);
      end else begin
        push_pattern_traffic(strobe_base + 9000, first, second, 46, 1500);
        for (int p = 0; p < 4; p += 3) push_traffic(p, strobe_base + 9000, 1, 46, 1514, 12, 30);
        restart_at = strobe_base + $urandom_range(300, 2000);
      end
      label = $sformatf("false_comma_pairs trial %0d: %h and %h", t, first, second);
      $display("%s: lock lost at word %0d", label, restart_at);
      moves_before = moves;
      maps_before = map_set_words.size();

      lose_lock(restart_at, label, restart_word);

      // Watch the boundary and the map until the traffic has drained, then judge the restart
      watch_home(shift % 10, shift / 10);
      drain_word = traffic_end() + 440;
      while (word < drain_word) begin
        @(posedge lane_clk);
        if (status_boundary_locked && status_offset != shift % 10 && slot_sync_now() != 4'h0) false_sync = 1'b1;
      end
      home_watch = 1'b0;
      close_trial(label, restart_word, RESUME_BOUND, sync_word);
      if (stopped) fail($sformatf("%s: stop flag still set", label));
      for (int p = 0; p < 4; p++) begin
        if (stray_bytes[p] != 0) fail($sformatf("%s: port %0d delivered %0d bytes before the map came home", label, p, stray_bytes[p]));
      end
      if (stray_map_word >= 0) stray_maps++;
      if (false_sync) false_syncs++;
      resume = real'(sync_word - restart_word) * LANE_HALF / CORE_HALF;
      if (resume > RESUME_BOUND) begin
        over++;
        if (false_sync) false_sync_over++;
        over_list = {over_list, $sformatf(" %0d", t)};
      end
      if (resume > worst) begin
        worst = resume;
        worst_trial = t;
      end
      $display("%s: shift %0d, %0d moves and %0d maps set after the restart, %s, %s, map home at word %0d (%0d after the restart), resumption %0.0f cycles",
               label, shift, moves - moves_before, map_set_words.size() - maps_before,
               false_sync ? "a slot in sync at a false boundary" : "no slot in sync at a false boundary",
               (stray_map_word < 0) ? "no map set elsewhere" : $sformatf("map set first at offset %0d slot0 %0d at word %0d", stray_offset, stray_slot0, stray_map_word),
               home_map_word, home_map_word - restart_word, resume);
    end
    stop_checks = 1'b0;

    if (over_list == "") over_list = " none";
    $display("FALSE pairs restarts %0d worst %0.0f over_bound %0d (bound 2000, worst in trial %0d, over in trials%s)",
             fixed_trials + random_trials, worst, over, worst_trial, over_list);
    $display("FALSE pairs false sync: a slot in sync at a false boundary in %0d restarts, %0d of them over the bound; map set away from home in %0d",
             false_syncs, false_sync_over, stray_maps);
  endtask

  // Lock losses of 100 cycles while ports 1 and 2 repeat 0x6D and 0x48 through frames of
  // 1,500 bytes at 100 Mb/s and then at 10 Mb/s, and ports 0 and 3 run frames of 946 bytes
  // at 1000 Mb/s. The losses fall at eight phases of the pattern's frame.
  task automatic run_false_comma_speeds();
    int replications [2] = '{10, 100};
    logic [7:0] settings [2] = '{8'h96, 8'h82};
    int phases = 8;
    void'($value$plusargs("trials=%d", phases));
    strobe_step = 2;
    stop_checks = 1'b1;

    foreach (replications[r]) begin
      int replication = replications[r];
      int rate = 1000 / replication;
      int period = (1520 * replication) + 2;
      int over = 0;
      int checked_total = 0;
      int missed_total = 0;
      real worst = 0.0;
      string first_list = "";
      string over_list = "";

      // Switch ports 1 and 2 to the speed while the lane is idle
      port_speed = settings[r];
      wait_word(traffic_end() + 200);

      for (int t = 0; t < phases; t++) begin
        int restart_at;
        int last_word;
        int restart_word;
        int sync_word;
        int checked [4] = '{0, 0, 0, 0};
        int first_word [4] = '{-1, -1, -1, -1};
        real first [4];
        real later;
        int missed = 0;
        string label;

        if (traffic_end() + 3 * period + 4000 > line.size()) begin
          fail($sformatf("false_comma_speeds: line record full before trial %0d at %0d Mb/s", t, rate));
          break;
        end
        line_up();
        open_trial(1'b0, 1'b0, 1'b0);

        // Queue the traffic, with a frame of ports 1 and 2 that starts 2,000 cycles or more
        // after the restart, and place the lock loss at one phase of the pattern's first frame
        restart_at = strobe_base + 300 + t * (1500 * replication / phases) + $urandom_range(0, 20);
        last_word = restart_at + 2100 + period;
        push_pattern_traffic(last_word, 8'h6D, 8'h48, 1500, 1500, replication);
        for (int p = 0; p < 4; p += 3) push_traffic(p, last_word, 1, 946, 946, 12, 12);
        label = $sformatf("false_comma_speeds trial %0d at %0d Mb/s", t, rate);
        $display("%s: lock lost at word %0d, %0d words into the pattern's frame", label, restart_at, restart_at - strobe_base);

        lose_lock(restart_at, label, restart_word);
        watch_home(shift % 10, shift / 10);
        drain_trial(replication);
        home_watch = 1'b0;
        close_trial(label, restart_word, 0.0, sync_word);
        if (stopped) fail($sformatf("%s: stop flag still set", label));
        for (int p = 0; p < 4; p++) begin
          if (stray_bytes[p] != 0) fail($sformatf("%s: port %0d delivered %0d bytes before the map came home", label, p, stray_bytes[p]));
        end

        // Find each port's first whole frame after the restart and check every frame that
        // starts 2,000 cycles or more after it
        for (int id = trial_first_id; id <= frame_count; id++) begin
          int p = frame_port[id];
          if (frame_whole[id] && frame_start_word[id] >= restart_word && first_word[p] < 0) first_word[p] = frame_start_word[id];
          if (real'(frame_start_word[id] - restart_word) * LANE_HALF / CORE_HALF >= RESUME_BOUND) begin
            checked[p]++;
            if (!frame_whole[id]) missed++;
          end
        end
        for (int p = 0; p < 4; p++) begin
          first[p] = (first_word[p] < 0) ? -1.0 : real'(first_word[p] - restart_word) * LANE_HALF / CORE_HALF;
          if (checked[p] == 0) fail($sformatf("%s: no frame of port %0d starts 2,000 cycles or more after the restart", label, p));
        end
        later = (first[0] < 0.0 || first[3] < 0.0) ? -1.0 : ((first[0] > first[3]) ? first[0] : first[3]);
        first_list = {first_list, (later < 0.0) ? " none" : $sformatf(" %0.0f", later)};
        if (later > worst) worst = later;
        if (missed > 0) begin
          over++;
          over_list = {over_list, $sformatf(" %0d", t)};
          fail($sformatf("%s: %0d of the frames that start 2,000 cycles or more after the restart not delivered whole", label, missed));
        end
        checked_total += checked[0] + checked[1] + checked[2] + checked[3];
        missed_total += missed;
        $display("%s: shift %0d, map home %0d words after the restart, first whole frames start %0.0f %0.0f %0.0f %0.0f cycles after it, frames from 2,000 cycles on %0d %0d %0d %0d, missed %0d",
                 label, shift, home_map_word - restart_word, first[0], first[1], first[2], first[3], checked[0], checked[1],
                 checked[2], checked[3], missed);
      end

      if (over_list == "") over_list = " none";
      $display("FALSE speeds %0d Mb/s: %0d restarts, first whole frame of ports 0 and 3 after%s cycles (worst %0.0f), %0d frames checked from 2,000 cycles on, %0d misses, restarts with misses%s",
               rate, phases, first_list, worst, checked_total, missed_total, over_list);
    end
    port_speed = 8'hAA;
    stop_checks = 1'b0;
  endtask

  // Count the commas at one position as the specification does, and give the comma on
  // which the count first reaches three, or -1
  function automatic int age_fire_comma(int gaps [$]);
    int count = 1;
    foreach (gaps[i]) begin
      if (gaps[i] > 4) count = 0;
      count++;
      if (count >= 3) return i + 1;
    end
    return -1;
  endfunction

  // Just after a lane reset, put single commas at one bit position of a line of
  // alternating bits, with the gaps between them given in words. A count of commas more
  // than four words apart restarts, so only a run of three with short gaps may move the
  // boundary, and it moves to that position on the run's third comma.
  localparam int AGE_LEAD = 48;
  localparam int AGE_TAIL = 16;

  task automatic run_comma_age();
    // Every bit position of the lane word, since each has its own count
    int positions [40];
    // Gaps between commas in words, ended by 0
    int gap_lists [9][10] = '{'{6, 6, 6, 6, 6, 6, 6, 6, 6, 0}, '{5, 5, 5, 5, 5, 5, 5, 5, 5, 0},
                              '{2, 6, 2, 6, 2, 6, 2, 6, 2, 0}, '{4, 5, 4, 5, 4, 5, 4, 5, 4, 0},
                              '{2, 2, 2, 0, 0, 0, 0, 0, 0, 0}, '{3, 3, 3, 0, 0, 0, 0, 0, 0, 0},
                              '{4, 4, 4, 0, 0, 0, 0, 0, 0, 0}, '{6, 6, 4, 4, 4, 0, 0, 0, 0, 0},
                              '{2, 5, 4, 4, 0, 0, 0, 0, 0, 0}};
    int spread_trials = 0;
    int spread_commas = 0;
    int spread_moves = 0;
    int close_trials = 0;
    int close_found = 0;
    int close_wrong = 0;
    string position_list = "";

    foreach (positions[i]) positions[i] = i;
    foreach (positions[i]) position_list = {position_list, $sformatf(" %0d", positions[i])};
    foreach (positions[n]) begin
      for (int g = 0; g < 9; g++) begin
        int position = positions[n];
        int gaps [$];
        int fire_comma;
        int comma_words [$];
        logic [39:0] words [];
        logic [79:0] pair;
        int length;
        int base;
        int expected_move;
        int trial_moves [$];
        string gap_text = "";
        string lock_text;
        string label;

        // Place the commas, both polarities in turn, on a line with no other comma
        for (int i = 0; i < 10 && gap_lists[g][i] > 0; i++) gaps.push_back(gap_lists[g][i]);
        fire_comma = age_fire_comma(gaps);
        comma_words.push_back(AGE_LEAD);
        foreach (gaps[i]) begin
          comma_words.push_back(comma_words[i] + gaps[i]);
          gap_text = {gap_text, $sformatf(" %0d", gaps[i])};
        end
        length = comma_words[comma_words.size() - 1] + AGE_TAIL;
        words = new[length];
        foreach (words[w]) words[w] = 40'hAA_AAAA_AAAA;
        foreach (comma_words[c]) begin
          pair = {words[comma_words[c] + 1], words[comma_words[c]]};
          pair[position +: 7] = c[0] ? 7'b0000011 : 7'b1111100;
          {words[comma_words[c] + 1], words[comma_words[c]]} = pair;
        end
        label = $sformatf("comma_age position %0d (slot %0d, offset %0d), gaps%s", position, position / 10, position % 10,
                          gap_text);

        // Queue the words in place of every port's stream and reset the lane with them
        @(negedge lane_clk);
        for (int p = 0; p < 4; p++) begin
          queue[p].delete();
          foreach (words[w]) push_raw(p, words[w][10 * p +: 10]);
        end
        base = word;
        datapath_rst_n = 1'b0;
        align_rst_n = 1'b0;
        repeat (2) @(posedge lane_clk);
        align_rst_n = 1'b1;
        repeat (16) @(posedge lane_clk);
        datapath_rst_n = 1'b1;
        wait_word(base + length - 1);

        // Take the moves of this trial's words
        foreach (move_words[i]) begin
          if (move_words[i] >= base) trial_moves.push_back(move_words[i]);
        end
        expected_move = (fire_comma < 0) ? -1 : base + comma_words[fire_comma] + MOVE_LAG;
        if (status_boundary_locked) lock_text = "locked";
        else lock_text = "unlocked";

        // Check that spread commas never move the boundary, and that a run moves it on its third comma
        if (fire_comma < 0) begin
          spread_trials++;
          spread_commas += comma_words.size();
          spread_moves += trial_moves.size();
          if (trial_moves.size() != 0) begin
            fail($sformatf("%s: boundary moved %0d times, first at word %0d on comma %0d of %0d, to offset %0d; no three commas came within four words of each other",
                           label, trial_moves.size(), trial_moves[0],
                           1 + age_comma_before(comma_words, trial_moves[0] - base - MOVE_LAG), comma_words.size(), status_offset));
          end else if (status_boundary_locked) begin
            fail($sformatf("%s: boundary locked at offset %0d with no move seen", label, status_offset));
          end
        end else begin
          close_trials++;
          if (trial_moves.size() == 1 && trial_moves[0] == expected_move && status_boundary_locked
              && status_offset == position % 10) begin
            close_found++;
          end else begin
            close_wrong++;
            if (trial_moves.size() == 0) begin
              fail($sformatf("%s: boundary never moved, expected on comma %0d of %0d", label, fire_comma + 1, comma_words.size()));
            end else begin
              fail($sformatf("%s: %0d moves, first at word %0d on comma %0d, to offset %0d %s; expected one on comma %0d at word %0d to offset %0d",
                             label, trial_moves.size(), trial_moves[0], 1 + age_comma_before(comma_words, trial_moves[0] - base - MOVE_LAG),
                             status_offset, lock_text, fire_comma + 1, expected_move,
                             position % 10));
            end
          end
        end
        $display("%s: %0d commas from word %0d, %0d moves%s, boundary %s at offset %0d, expected %s", label, comma_words.size(),
                 base + AGE_LEAD, trial_moves.size(), (trial_moves.size() > 0) ? $sformatf(" (first at word %0d)", trial_moves[0]) : "",
                 lock_text, status_offset,
                 (fire_comma < 0) ? "none" : $sformatf("a move on comma %0d at word %0d", fire_comma + 1, expected_move));
      end
    end

    // Bring the lane up again on idles
    @(negedge lane_clk);
    for (int p = 0; p < 4; p++) queue[p].delete();
    datapath_rst_n = 1'b0;
    align_rst_n = 1'b0;
    repeat (2) @(posedge lane_clk);
    align_rst_n = 1'b1;
    repeat (16) @(posedge lane_clk);
    datapath_rst_n = 1'b1;
    repeat (600) @(posedge lane_clk);
    if (!status_slot_map_valid) fail("comma_age: no slot map on idles after the last trial");

    $display("AGE: positions%s; commas more than four words apart: %0d trials, %0d commas, %0d moves (expected 0); runs within four words: %0d trials, %0d moved on the comma expected, %0d wrong",
             position_list, spread_trials, spread_commas, spread_moves, close_trials, close_found, close_wrong);
  endtask

  // Give the last comma at or before a word of the trial
  function automatic int age_comma_before(int comma_words [$], int at);
    int last = -1;
    foreach (comma_words[c]) begin
      if (comma_words[c] <= at) last = c;
    end
    return last;
  endfunction

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "stamp_after_map";
    line = new[(test.substr(0, 4) == "slip_" || test == "relock_bound" || test == "false_comma_speeds") ? LONG_WORDS : MAX_WORDS];
    if ($test$plusargs("qusgmii")) qusgmii = 1'b1;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($test$plusargs("trace")) trace_bursts = 1'b1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (test == "gap_slip_odd" || test == "parity_slip_odd") odd_port = 3;
    $display("lane_rx_faults: test %s, %s", test, qusgmii ? "QUSGMII" : "QSGMII");
    bring_up();
    case (test)
      "stamp_after_map": run_stamp_after_map();
      "stamp_sweep": run_stamp_sweep();
      "w2": run_w2();
      "w2late": run_w2late();
      "w6": run_w6();
      "gap_slip", "gap_slip_odd": run_gap_slip();
      "parity_slip_odd": run_parity_slip();
      "parity_slip": run_parity_slip();
      "word_loss": run_word_loss();
      "marker_flip": run_marker_flip();
      "burst_reset": run_burst_reset();
      "comma_hold": run_comma_hold();
      "idle_slip": run_idle_slip();
      "slip_100": run_speed_slips(10);
      "slip_10": run_speed_slips(100);
      "slip_an": run_config_slips();
      "slip_an_links": run_config_slip_links();
      "slip_stopped": run_stopped_slips();
      "relock_bound": run_relock_bound();
      "false_idle": run_false_idle();
      "false_comma_restart": run_false_comma_restart();
      "clock_stop_splice": run_clock_stop_splice();
      "pause_gaps": run_pause_gaps();
      "copy_errors": run_copy_errors();
      "copy_comma": run_copy_comma();
      "config_flip": run_config_flip();
      "copy_errors_full": run_copy_errors_full();
      "word_loss_unsynced": run_word_loss_unsynced();
      "word_loss_comma": run_word_loss_comma();
      "false_comma_pairs": run_false_comma_pairs();
      "comma_age": run_comma_age();
      "false_comma_speeds": run_false_comma_speeds();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (600) @(posedge lane_clk);
    for (int p = 0; p < 4; p++) begin
      $display("port %0d: %0d frames delivered, %0d cut or fragments, %0d spliced, %0d untagged, %0d clean of another port", p,
               delivered[p], cut[p], spliced[p], untagged[p], foreign[p]);
    end
    $display("stamps: %0d checked, %0d zero, %0d wrong, QSGMII offset %0.2f to %0.2f", stamp_checked, stamp_zero,
             stamp_wrong, stamp_offset_low, stamp_offset_high);
    if (!qusgmii && stamp_checked > 0 && stamp_offset_high - stamp_offset_low > 2.0) begin
      fail($sformatf("QSGMII stamp offsets spread over %0.2f cycles", stamp_offset_high - stamp_offset_low));
    end
    if (errors == 0) $display("lane_rx_faults: %s PASS", test);
    else $display("lane_rx_faults: %s FAIL, %0d errors", test, errors);
    $finish;
  end

endmodule
