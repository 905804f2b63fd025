// PCS bank reference model
`timescale 1ns/1ps
package pcs_model_pkg;

  // Failure reporting
  int failures = 0;
  int failure_limit = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Random numbers from one seeded generator
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Code groups are held in line order: bit 0 is bit a, the first on the line,
  // then b, c, d, e, i, f, g, h, j.

  // Control characters
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K23_7 = 8'hF7;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam logic [7:0] K30_7 = 8'hFE;

  // Ordered set data characters
  localparam logic [7:0] D5_6 = 8'hC5;
  localparam logic [7:0] D16_2 = 8'h50;
  localparam logic [7:0] D21_5 = 8'hB5;
  localparam logic [7:0] D2_2 = 8'h42;

  localparam logic [7:0] PREAMBLE = 8'h55;
  localparam logic [7:0] SFD = 8'hD5;

  // Counter indices
  localparam int RX_OCTETS = 0;
  localparam int TX_OCTETS = 1;
  localparam int RX_CODE_ERRORS = 2;
  localparam int RX_DISPARITY_ERRORS = 3;
  localparam int RX_IDLE_INSERTS = 4;
  localparam int RX_IDLE_DELETES = 5;
  localparam int RX_FALSE_CARRIERS = 6;
  localparam int TX_FRAMES = 7;
  localparam int TX_ERROR_FRAMES = 8;
  localparam int TX_FRAGMENTS = 9;
  localparam int RX_FRAMES = 10;
  localparam int RX_FRAGMENTS = 11;
  localparam int RX_ERROR_FRAMES = 12;
  localparam int RX_CUT_FRAMES = 13;
  localparam int RX_SYNC_LOSSES = 14;
  localparam int AN_RESTARTS = 15;
  localparam int RX_FRAMES_64 = 16;
  localparam int RX_BROADCAST = 23;
  localparam int RX_MULTICAST = 24;
  localparam int TX_FRAMES_64 = 25;

  // 5b/6b and 3b/4b sub-blocks for negative running disparity, written abcdei and fghj
  localparam logic [5:0] SIX_MINUS [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] FOUR_MINUS [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  // Special characters for negative running disparity, written abcdeifghj
  localparam logic [7:0] K_VALUE [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
  localparam logic [9:0] K_MINUS [12] = '{
    10'b001111_0100, 10'b001111_1001, 10'b001111_0101, 10'b001111_0011,
    10'b001111_0010, 10'b001111_1010, 10'b001111_0110, 10'b001111_1000,
    10'b111010_1000, 10'b110110_1000, 10'b101110_1000, 10'b011110_1000};

  typedef struct packed {
    logic [9:0] code;
    logic       rd;
  } encoded_t;

  typedef struct packed {
    logic       valid_minus;
    logic       valid_plus;
    logic       k;
    logic [7:0] value;
  } decoded_t;

  // Decode result classes
  localparam int GROUP_GOOD = 0;
  localparam int GROUP_CODE_ERROR = 1;
  localparam int GROUP_DISPARITY_ERROR = 2;

  encoded_t data_table [256][2];
  encoded_t special_table [256][2];
  bit special_known [256];
  decoded_t decode_table [1024];
  bit tables_built = 0;

  function automatic int ones(logic [9:0] bits);
    int count = 0;
    for (int i = 0; i < 10; i++) count += bits[i];
    return count;
  endfunction

  // Running disparity rules of sub-blocks, on abcdei and fghj
  function automatic logic six_rd(logic [5:0] block, logic rd_in);
    int count = ones({4'b0, block});
    if (count > 3 || block == 6'b000111) return 1'b1;
    if (count < 3 || block == 6'b111000) return 1'b0;
    return rd_in;
  endfunction

  function automatic logic four_rd(logic [3:0] block, logic rd_in);
    int count = ones({6'b0, block});
    if (count > 2 || block == 4'b0011) return 1'b1;
    if (count < 2 || block == 4'b1100) return 1'b0;
    return rd_in;
  endfunction

  // Reverse abcdeifghj into line order
  function automatic logic [9:0] to_line(logic [9:0] written);
    logic [9:0] line;
    for (int i = 0; i < 10; i++) line[i] = written[9 - i];
    return line;
  endfunction

  function automatic logic [9:0] to_written(logic [9:0] line);
    return to_line(line);
  endfunction

  // Running disparity after any received code group, valid or not
  function automatic logic group_rd(logic [9:0] line, logic rd_in);
    logic [9:0] written = to_written(line);
    return four_rd(written[3:0], six_rd(written[9:4], rd_in));
  endfunction

  function automatic encoded_t encode_data(logic [7:0] value, logic rd);
    int x = value[4:0];
    int y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic rd6;
    encoded_t result;
    bit alternate;

    six = SIX_MINUS[x];
    if (rd) begin
      if (ones({4'b0, six}) != 3) six = ~six;
      else if (x == 7) six = 6'b000111;
    end
    rd6 = six_rd(six, rd);

    alternate = (!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14));
    if (y == 7 && alternate) four = rd6 ? 4'b1000 : 4'b0111;
    else begin
      four = FOUR_MINUS[y];
      if (rd6) begin
        if (ones({6'b0, four}) != 2) four = ~four;
        else if (y == 3) four = 4'b0011;
      end
    end

    result.code = to_line({six, four});
    result.rd = four_rd(four, rd6);
    return result;
  endfunction

  function automatic void build_tables();
    encoded_t entry;
    if (tables_built) return;
    foreach (decode_table[i]) decode_table[i] = '0;
    for (int value = 0; value < 256; value++) begin
      for (int rd = 0; rd < 2; rd++) begin
        entry = encode_data(value[7:0], rd[0]);
        data_table[value][rd] = entry;
        if (rd == 0) decode_table[entry.code].valid_minus = 1'b1;
        else decode_table[entry.code].valid_plus = 1'b1;
        decode_table[entry.code].value = value[7:0];
        decode_table[entry.code].k = 1'b0;
      end
    end
    for (int i = 0; i < 12; i++) begin
      for (int rd = 0; rd < 2; rd++) begin
        logic [9:0] written = rd ? ~K_MINUS[i] : K_MINUS[i];
        entry.code = to_line(written);
        entry.rd = group_rd(entry.code, rd[0]);
        special_table[K_VALUE[i]][rd] = entry;
        if (rd == 0) decode_table[entry.code].valid_minus = 1'b1;
        else decode_table[entry.code].valid_plus = 1'b1;
        decode_table[entry.code].value = K_VALUE[i];
        decode_table[entry.code].k = 1'b1;
      end
      special_known[K_VALUE[i]] = 1'b1;
    end
    tables_built = 1;
  endfunction

  // The tables are built once, by build_tables before the first use
  function automatic encoded_t encode(logic [7:0] value, bit k, logic rd);
    if (k) return special_table[value][rd];
    return data_table[value][rd];
  endfunction

  // Classify a received code group against a running disparity
  function automatic int classify(logic [9:0] line, logic rd);
    decoded_t entry = decode_table[line];
    if (rd ? entry.valid_plus : entry.valid_minus) return GROUP_GOOD;
    if (entry.valid_plus || entry.valid_minus) return GROUP_DISPARITY_ERROR;
    return GROUP_CODE_ERROR;
  endfunction

  function automatic bit is_comma(logic [9:0] line);
    return line[6:0] == 7'b1111100 || line[6:0] == 7'b0000011;
  endfunction

  function automatic bit is_special(logic [9:0] line, logic [7:0] value);
    decoded_t entry = decode_table[line];
    return (entry.valid_minus || entry.valid_plus) && entry.k && entry.value == value;
  endfunction

  function automatic bit is_data(logic [9:0] line, logic [7:0] value);
    decoded_t entry = decode_table[line];
    return (entry.valid_minus || entry.valid_plus) && !entry.k && entry.value == value;
  endfunction

  function automatic string symbol_name(logic [9:0] line);
    decoded_t entry = decode_table[line];
    if (!entry.valid_minus && !entry.valid_plus) return $sformatf("invalid(%03h)", line);
    return $sformatf("%s%0d.%0d", entry.k ? "K" : "D", entry.value[4:0], entry.value[7:5]);
  endfunction

  // A frame from the switch is sent when its first byte comes after the previous frame's /T/, its
  // one or two /R/ and the K28.5 of an idle, so gap_cycles after the /T/ must be three or more after
  // a /T/ in an even position and four or more after one in an odd position. Cycles count at the
  // line rate, so the rule acts at 1000 Mb/s only.
  function automatic bit short_gap_drop(int gap_cycles, bit odd_end);
    return gap_cycles >= 1 && gap_cycles < (odd_end ? 4 : 3);
  endfunction

  // Clause 36 transmit of one port, one code group a cycle
  typedef enum int {TX_IDLE, TX_IDLE_SECOND, TX_DATA, TX_END_FIRST, TX_END_SECOND, TX_CONFIG} transmit_state_t;

  class pcs_transmitter;
    bit marker;
    bit qusgmii;
    logic rd;
    bit even;
    transmit_state_t state;
    bit idle_one;
    bit last_enable;
    logic [31:0] stamp;
    int replication;
    int since_start;
    int config_step;
    bit config_second;
    logic [15:0] config_word;
    bit send_config;
    logic [7:0] last_value;
    bit last_k;
    bit started;
    int odd_rises;
    bit drop_short;
    bit dropping;
    bit had_frame;
    int low_run;
    bit idle_since_end;
    bit start_after_idle;
    int marker_budget;
    bit dropped_error;
    bit start_error;

    function new(bit marker_port = 0);
      build_tables();
      marker = marker_port;
      qusgmii = 0;
      rd = 1'b0;
      even = 1;
      state = TX_IDLE;
      last_enable = 0;
      replication = 1;
      since_start = 0;
      config_step = 0;
      config_second = 0;
      send_config = 0;
      config_word = '0;
      started = 0;
      drop_short = 0;
      dropping = 0;
      had_frame = 0;
      low_run = 1000;
      idle_since_end = 1;
      marker_budget = -1;
      dropped_error = 0;
      start_error = 0;
    endfunction

    function pcs_transmitter copy();
      pcs_transmitter other = new(marker);
      other.qusgmii = qusgmii;
      other.rd = rd;
      other.even = even;
      other.state = state;
      other.idle_one = idle_one;
      other.last_enable = last_enable;
      other.stamp = stamp;
      other.replication = replication;
      other.since_start = since_start;
      other.config_step = config_step;
      other.config_second = config_second;
      other.config_word = config_word;
      other.send_config = send_config;
      other.drop_short = drop_short;
      other.dropping = dropping;
      other.had_frame = had_frame;
      other.low_run = low_run;
      other.idle_since_end = idle_since_end;
      other.dropped_error = dropped_error;
      other.start_error = start_error;
      return other;
    endfunction

    // A marker budget of zero sends K28.5 in place of K28.1, so the slot marker can be lost
    function logic [7:0] comma_value();
      if (!marker || marker_budget == 0) return K28_5;
      if (marker_budget > 0) marker_budget--;
      return K28_1;
    endfunction

    // Choose the character of this position; the caller encodes it
    function void next_symbol(bit enable, bit error, logic [7:0] value, logic [31:0] timestamp,
                              output logic [7:0] symbol, output bit k);
      bit rise = enable && !last_enable;
      bit stamp_byte;
      bit sent_enable = enable;

      // A frame that rises before the K28.5 after the previous frame's /T/ and /R/ is dropped whole
      if (rise && drop_short && had_frame &&
          (state == TX_END_FIRST || state == TX_END_SECOND || (state == TX_IDLE && last_k && last_value == K23_7)))
        dropping = 1;
      if (!enable) dropping = 0;
      if (dropping) sent_enable = 0;
      if (enable) low_run = 0;
      else if (low_run < 1000) low_run++;
      last_enable = enable;
      enable = sent_enable;

      if (rise && !dropping) stamp = timestamp;
      if (rise && !dropping && state == TX_IDLE_SECOND) odd_rises++;
      started = 0;

      // An error on the byte that /S/ replaces, or on the first byte that an odd start drops,
      // goes out as /V/ in the next position
      if (state == TX_IDLE_SECOND) dropped_error = rise && !dropping && error;
      case (state)
        TX_IDLE: begin
          if (!even) begin
            // Recover parity after a reset of the position; not reached in normal operation
            symbol = D16_2;
            k = 0;
          end else if (send_config) begin
            symbol = comma_value();
            k = 1;
            config_step = 1;
            idle_since_end = 1;
            state = TX_CONFIG;
          end else if (enable) begin
            symbol = K27_7;
            k = 1;
            start_error = error || dropped_error;
            since_start = 0;
            state = TX_DATA;
            started = 1;
            start_after_idle = idle_since_end;
            had_frame = 1;
          end else begin
            symbol = comma_value();
            k = 1;
            idle_one = rd;
            state = TX_IDLE_SECOND;
            idle_since_end = 1;
          end
          dropped_error = 0;
        end
        TX_IDLE_SECOND: begin
          // A frame that rises here loses its first byte
          symbol = idle_one ? D5_6 : D16_2;
          k = 0;
          state = TX_IDLE;
        end
        TX_CONFIG: begin
          k = 0;
          case (config_step)
            1: symbol = config_second ? D2_2 : D21_5;
            2: symbol = config_word[7:0];
            default: symbol = config_word[15:8];
          endcase
          if (config_step == 3) begin
            config_second = !config_second;
            config_step = 0;
            state = TX_IDLE;
          end else config_step++;
        end
        TX_DATA: begin
          // The stamp takes the four bytes after the /S/ byte, each sent as often as any byte
          since_start++;
          stamp_byte = qusgmii;
          if (since_start < replication || since_start >= 5 * replication) stamp_byte = 0;
          if (!enable) begin
            symbol = K29_7;
            k = 1;
            idle_since_end = 0;
            state = TX_END_FIRST;
          end else if (error || start_error) begin
            symbol = K30_7;
            k = 1;
          end else if (stamp_byte) begin
            symbol = stamp[8 * (since_start / replication - 1) +: 8];
            k = 0;
          end else begin
            symbol = value;
            k = 0;
          end
          start_error = 0;
        end
        TX_END_FIRST: begin
          symbol = K23_7;
          k = 1;
          state = even ? TX_END_SECOND : TX_IDLE;
        end
        default: begin
          symbol = K23_7;
          k = 1;
          state = TX_IDLE;
        end
      endcase
      even = !even;
      last_value = symbol;
      last_k = k;
    endfunction

    function logic [9:0] step(bit enable, bit error, logic [7:0] value, logic [31:0] timestamp);
      logic [7:0] symbol;
      bit k;
      encoded_t encoded;
      next_symbol(enable, error, value, timestamp, symbol, k);
      encoded = encode(symbol, k, rd);
      rd = encoded.rd;
      return encoded.code;
    endfunction

    // Send a raw code group in place of the one chosen; disparity follows its bits
    function logic [9:0] step_raw(bit enable, bit error, logic [7:0] value, logic [31:0] timestamp,
                                  logic [9:0] raw);
      logic [7:0] symbol;
      bit k;
      next_symbol(enable, error, value, timestamp, symbol, k);
      rd = group_rd(raw, rd);
      return raw;
    endfunction
  endclass

  // One frame at the GMII of its sender
  class frame;
    int id;
    int port;
    logic [7:0] bytes[$];
    bit error[$];
    int inject[$];
    int inject_kind[$];
    logic [31:0] stamp;
    bit qusgmii;
    int gap;
    int payload;
    bit droppable;
    bit drop_silent;
    bit delivered;
    bit cut_short;
    bit copies;
    int replication;
    bit needs_resume;
    real west_time;
    real sent_time;
    real end_time;
    longint start_group;
    longint end_group;
    int code_errors;
    int disparity_errors;
    bit has_error;
    bit false_start;
    bit sync_loss;

    function new();
      droppable = 0;
      drop_silent = 0;
      delivered = 0;
      cut_short = 0;
      copies = 0;
      replication = 1;
      needs_resume = 0;
      west_time = -1.0;
      end_time = -1.0;
      code_errors = 0;
      disparity_errors = 0;
      has_error = 0;
      sync_loss = 0;
    endfunction

    // Bytes after the SFD; zero without an SFD
    function int length_after_sfd();
      for (int i = 0; i < bytes.size(); i++) begin
        if (bytes[i] == SFD) return bytes.size() - i - 1;
        if (bytes[i] != PREAMBLE) return 0;
      end
      return 0;
    endfunction

    function int sfd_index();
      for (int i = 0; i < bytes.size(); i++) begin
        if (bytes[i] == SFD) return i;
        if (bytes[i] != PREAMBLE) return -1;
      end
      return -1;
    endfunction
  endclass

  // Injections into the code groups of a frame
  localparam int INJECT_CODE_ERROR = 1;
  localparam int INJECT_DISPARITY_ERROR = 2;
  localparam int INJECT_VIOLATION = 3;

  // Raw code groups for injected errors
  function automatic logic [9:0] code_error_group(logic rd);
    // 111100 is no 6-bit sub-block of the code
    return to_line(rd ? 10'b111100_0100 : 10'b111100_0101);
  endfunction

  function automatic logic [9:0] disparity_error_group(logic rd);
    // D0.0 from the column of the other disparity
    return data_table[8'h00][!rd].code;
  endfunction

  // Length class index of a frame length, -1 below 64 bytes
  function automatic int length_class(int length);
    if (length < 64) return -1;
    if (length == 64) return 0;
    if (length <= 127) return 1;
    if (length <= 255) return 2;
    if (length <= 511) return 3;
    if (length <= 1023) return 4;
    if (length <= 1518) return 5;
    return 6;
  endfunction

  // Expected counters as a range per counter
  class counter_model;
    longint low [16][32];
    longint high [16][32];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      foreach (low[p, i]) begin
        low[p][i] = 0;
        high[p][i] = 0;
      end
    endfunction

    function void clear(int port, int index);
      low[port][index] = 0;
      high[port][index] = 0;
    endfunction

    function void add(int port, int index, longint count = 1);
      low[port][index] += count;
      high[port][index] += count;
    endfunction

    function void add_maybe(int port, int index, longint count = 1);
      high[port][index] += count;
    endfunction

    function void free(int port, int index);
      high[port][index] = 64'h7fff_ffff;
    endfunction

    function bit holds(int port, int index, logic [31:0] value);
      return value >= low[port][index] && value <= high[port][index];
    endfunction

    // Frame counters of a received frame delivered whole
    function void receive_frame(frame f, bit certain);
      int length = f.length_after_sfd();
      int class_index = length_class(length);
      bit bad = f.has_error;
      if (certain) begin
        add(f.port, RX_FRAMES);
        add(f.port, RX_OCTETS, f.bytes.size());
        add(f.port, RX_CODE_ERRORS, f.code_errors);
        add(f.port, RX_DISPARITY_ERRORS, f.disparity_errors);
        if (length < 64) add(f.port, RX_FRAGMENTS);
        if (bad) add(f.port, RX_ERROR_FRAMES);
      end else begin
        add_maybe(f.port, RX_FRAMES);
        add_maybe(f.port, RX_OCTETS, f.bytes.size());
        add_maybe(f.port, RX_CODE_ERRORS, f.code_errors);
        add_maybe(f.port, RX_DISPARITY_ERRORS, f.disparity_errors);
        add_maybe(f.port, RX_FRAGMENTS);
        add_maybe(f.port, RX_ERROR_FRAMES);
        add_maybe(f.port, RX_CUT_FRAMES);
      end
      if (!bad && class_index >= 0) begin
        if (certain) add(f.port, RX_FRAMES_64 + class_index);
        else add_maybe(f.port, RX_FRAMES_64 + class_index);
      end
      if (!bad && length >= 64 && f.sfd_index() >= 0) begin
        int dest = f.sfd_index() + 1;
        bit broadcast = 1;
        for (int i = 0; i < 6; i++) if (f.bytes[dest + i] != 8'hFF) broadcast = 0;
        if (broadcast) begin
          if (certain) add(f.port, RX_BROADCAST);
          else add_maybe(f.port, RX_BROADCAST);
        end else if (f.bytes[dest][0]) begin
          if (certain) add(f.port, RX_MULTICAST);
          else add_maybe(f.port, RX_MULTICAST);
        end
      end
    endfunction

    // Counters of a frame accepted at the transmit pins
    function void transmit_frame(int port, frame f);
      int length = f.length_after_sfd();
      int class_index = length_class(length);
      add(port, TX_FRAMES);
      add(port, TX_OCTETS, f.bytes.size());
      if (f.has_error) add(port, TX_ERROR_FRAMES);
      if (length < 64) add(port, TX_FRAGMENTS);
      if (!f.has_error && class_index >= 0) add(port, TX_FRAMES_64 + class_index);
    endfunction
  endclass

  // Clause 37 arbitration of the far end, on code group streams
  typedef enum int {
    AN_ENABLE, AN_RESTART, AN_ABILITY_DETECT, AN_ACKNOWLEDGE_DETECT,
    AN_COMPLETE_ACKNOWLEDGE, AN_IDLE_DETECT, AN_LINK_OK, AN_OFF
  } an_state_t;

  class an_partner;
    an_state_t state;
    logic [15:0] advert;
    int link_timer;
    int timer;
    logic [15:0] received [$];
    int idle_count;
    logic [15:0] last_word;
    int same_count;
    int ack_count;
    bit have_word;
    logic [15:0] partner_word;
    int config_words;
    int nonzero_words;

    function new(logic [15:0] word, int timer_cycles);
      advert = word;
      link_timer = timer_cycles;
      state = AN_OFF;
      same_count = 0;
      ack_count = 0;
      idle_count = 0;
      have_word = 0;
      last_word = 16'h0;
      partner_word = 16'h0;
      timer = 0;
      config_words = 0;
      nonzero_words = 0;
    endfunction

    function void restart();
      state = AN_RESTART;
      timer = link_timer;
      same_count = 0;
      ack_count = 0;
      idle_count = 0;
    endfunction

    // Word that the far end sends this cycle, or no configuration
    function bit sending(output logic [15:0] word);
      case (state)
        AN_RESTART: begin word = 16'h0000; return 1; end
        AN_ABILITY_DETECT: begin word = advert & ~16'h4000; return 1; end
        AN_ACKNOWLEDGE_DETECT, AN_COMPLETE_ACKNOWLEDGE: begin word = advert | 16'h4000; return 1; end
        default: begin word = 16'h0000; return 0; end
      endcase
    endfunction

    // Take one received configuration word
    function void receive_config(logic [15:0] word);
      config_words++;
      if (word != 16'h0000) nonzero_words++;
      idle_count = 0;
      if (have_word && (word & ~16'h4000) == (last_word & ~16'h4000)) same_count++;
      else same_count = 1;
      if (have_word && word == last_word && word[14]) ack_count++;
      else ack_count = word[14] ? 1 : 0;
      last_word = word;
      have_word = 1;
      case (state)
        AN_ABILITY_DETECT:
          if (same_count >= 3 && word != 16'h0000) begin
            partner_word = word;
            state = AN_ACKNOWLEDGE_DETECT;
          end
        AN_ACKNOWLEDGE_DETECT:
          if (word == 16'h0000) restart();
          else if (ack_count >= 3) begin
            state = AN_COMPLETE_ACKNOWLEDGE;
            timer = link_timer;
          end
        AN_COMPLETE_ACKNOWLEDGE:
          if (word == 16'h0000) restart();
        AN_IDLE_DETECT:
          if (same_count >= 3 && word == 16'h0000) restart();
        AN_LINK_OK:
          if (same_count >= 3) restart();
        default: ;
      endcase
    endfunction

    function void receive_idle();
      idle_count++;
      same_count = 0;
      ack_count = 0;
      have_word = 0;
    endfunction

    // Advance the link timer by one cycle
    function void tick();
      if (timer > 0) timer--;
      case (state)
        AN_RESTART: if (timer == 0) state = AN_ABILITY_DETECT;
        AN_COMPLETE_ACKNOWLEDGE: if (timer == 0) begin
          state = AN_IDLE_DETECT;
          timer = link_timer;
          idle_count = 0;
        end
        AN_IDLE_DETECT: if (timer == 0 && idle_count >= 3) state = AN_LINK_OK;
        default: ;
      endcase
    endfunction
  endclass

  // Far-end transmitter of one port
  localparam int RAW_COMMA = 1;
  localparam int RAW_DATA = 2;

  class far_end_port;
    int port;
    pcs_transmitter pcs;
    int replication;
    frame queue[$];
    frame current;
    int position;
    int copy;
    int gap_left;
    int raw_idle[$];
    bit raw_active;
    bit config_control;
    frame started;
    frame ended;
    frame ended_before;
    bit hold;
    int frames_sent;
    longint group_count;
    longint commas_sent;

    function new(int port_index);
      port = port_index;
      group_count = 0;
      commas_sent = 0;
      pcs = new(port_index % 4 == 0);
      replication = 1;
      current = null;
      gap_left = 0;
      raw_active = 0;
      config_control = 0;
      hold = 0;
      frames_sent = 0;
    endfunction

    function bit busy();
      return current != null || queue.size() > 0 || raw_idle.size() > 0;
    endfunction

    function logic [9:0] next_group();
      bit enable = 0;
      bit error = 0;
      logic [7:0] value = 8'h00;
      int kind = 0;
      logic [9:0] code;
      started = null;
      ended_before = ended;
      ended = null;
      group_count++;

      // Start a frame only at an even idle boundary
      if (current == null && gap_left == 0 && queue.size() > 0 && !hold && raw_idle.size() == 0
          && pcs.state == TX_IDLE && pcs.even && !pcs.send_config) begin
        current = queue.pop_front();
        position = 0;
        copy = 0;
      end

      // Send injected idle groups back to back from an idle boundary
      if (current == null && raw_idle.size() > 0 && (raw_active || (pcs.state == TX_IDLE && pcs.even))) begin
        kind = raw_idle.pop_front();
        raw_active = raw_idle.size() > 0;
        if (kind == RAW_COMMA) code = encode(K28_5, 1, pcs.rd).code;
        else code = encode(8'h00, 0, pcs.rd).code;
        return pcs.step_raw(0, 0, 8'h00, 32'h0, code);
      end

      if (current != null) begin
        enable = 1;
        value = current.bytes[position];
        // A /V/ fills every copy of its byte at 10 and 100 Mb/s, other injections only at 1000 Mb/s
        foreach (current.inject[i]) begin
          if (current.inject[i] == position && current.inject_kind[i] == INJECT_VIOLATION) kind = INJECT_VIOLATION;
          else if (current.inject[i] == position && copy == 0 && replication == 1) kind = current.inject_kind[i];
        end
        if (kind == INJECT_VIOLATION) error = 1;
      end else if (gap_left > 0) gap_left--;

      // Send /V/ in place of the first data group of the next /C1/
      if (config_control && current == null && pcs.state == TX_CONFIG && pcs.config_step == 2 && !pcs.config_second) begin
        config_control = 0;
        code = pcs.step_raw(0, 0, 8'h00, 32'h0, encode(K30_7, 1, pcs.rd).code);
        return code;
      end

      if (kind == INJECT_CODE_ERROR) code = pcs.step_raw(enable, error, value, 32'h0, code_error_group(pcs.rd));
      else if (kind == INJECT_DISPARITY_ERROR) code = pcs.step_raw(enable, error, value, 32'h0, disparity_error_group(pcs.rd));
      else code = pcs.step(enable, error, value, current != null ? current.stamp : 32'h0);
      if (is_comma(code)) commas_sent++;
      if (pcs.started) begin
        started = current;
        current.false_start = !pcs.start_after_idle;
        current.start_group = group_count;
        frames_sent++;
      end

      if (current != null) begin
        copy++;
        if (copy == replication) begin
          copy = 0;
          position++;
          if (position == current.bytes.size()) begin
            ended = current;
            current.end_group = group_count;
            gap_left = current.gap * replication;
            current = null;
          end
        end
      end
      return code;
    endfunction
  endclass

  // Far-end lane: four ports interleaved and delayed by a bit shift
  class far_end_lane;
    far_end_port ports[4];
    int shift;
    logic [39:0] previous;
    longint word_index;
    frame started_frames[$];
    longint started_words[$];
    frame ended_frames[$];

    function new(int lane);
      for (int p = 0; p < 4; p++) ports[p] = new(4 * lane + p);
      shift = 0;
      previous = '0;
      word_index = 0;
    endfunction

    // A code group is at the pins from the word that holds its first bit
    function logic [39:0] next_word();
      logic [39:0] current;
      logic [79:0] both;
      for (int p = 0; p < 4; p++) begin
        current[10 * p +: 10] = ports[p].next_group();
        if (ports[p].started != null) begin
          started_frames.push_back(ports[p].started);
          started_words.push_back(word_index + ((10 * p + shift) >= 40 ? 1 : 0));
        end
        if (ports[p].ended != null) ended_frames.push_back(ports[p].ended);
      end
      both = {current, previous};
      previous = current;
      word_index++;
      return both[(40 - shift) +: 40];
    endfunction
  endclass

  // Switch side of one port: frames into the transmit GMII
  class switch_source;
    int port;
    frame queue[$];
    frame active;
    int position;
    int gap_left;
    bit junk;
    bit hold;
    bit log_octets;
    longint octet_cycles[$];
    counter_model counters;
    longint bytes_in_frames;
    longint cycles_in_frames;
    int frames_sent;
    bit last_enable;
    bit last_error;
    logic [7:0] last_value;
    bit active_dropped;
    int frames_dropped;
    bit drop_all;
    longint first_start;
    int replication;
    frame run;
    bit joining;
    int idle_bytes;
    int even_phase;
    longint end_cycle;

    function new(int port_index, counter_model model);
      port = port_index;
      counters = model;
      active = null;
      gap_left = 0;
      junk = 1;
      hold = 0;
      log_octets = 0;
      bytes_in_frames = 0;
      cycles_in_frames = 0;
      frames_sent = 0;
      frames_dropped = 0;
      drop_all = 0;
      first_start = -1;
      replication = 1;
      joining = 0;
      idle_bytes = 1000;
      even_phase = -1;
      end_cycle = 0;
    endfunction

    function bit busy();
      return active != null || queue.size() > 0 || gap_left > 0;
    endfunction

    // Count a run of tx_en, which may hold several frames sent with no gap
    function void count_run(frame f);
      if (active_dropped) counters.add(port, TX_OCTETS, f.bytes.size());
      else counters.transmit_frame(port, f);
    endfunction

    // Drop the frame in progress, which a core reset has cut
    function void abandon();
      active = null;
      gap_left = 0;
      joining = 0;
    endfunction

    function void drive(bit ce, longint cycle, output bit enable, output bit error, output logic [7:0] value);
      logic [31:0] r;
      r = random32();
      if (!ce) begin
        if (active != null) cycles_in_frames++;
        if (junk) begin
          enable = r[0];
          error = r[1];
          value = r[15:8];
        end else begin
          enable = last_enable;
          error = last_error;
          value = last_value;
        end
        return;
      end

      // Keep these conditions nested: the simulator mis-evaluated them as one else-if chain
      if (active == null) begin
        if (gap_left > 0) gap_left--;
        else if (queue.size() > 0) begin
          if (!hold) begin
            if (cycle >= first_start) begin
              active = queue.pop_front();
              position = 0;

              // The transmitter drops a frame that starts too soon after the previous one, or while
              // autonegotiation sends configuration sets. A frame that follows with no gap at all
              // only extends the run of tx_en.
              if (!joining) begin
                bit odd_end = even_phase >= 0 && int'(end_cycle % 2) != even_phase;
                active_dropped = short_gap_drop(idle_bytes * replication, odd_end) || drop_all;
                if (active_dropped) frames_dropped++;
                else frames_sent++;
              end
            end
          end
        end
      end

      if (active != null) begin
        idle_bytes = 0;
        enable = 1;
        value = active.bytes[position];
        error = active.error[position];
        bytes_in_frames++;
        cycles_in_frames++;
        if (log_octets) octet_cycles.push_back(cycle);
        position++;
        if (position == active.bytes.size()) begin
          bit more = active.gap == 0 && queue.size() > 0 && !hold;
          if (joining) begin
            foreach (active.bytes[i]) begin
              run.bytes.push_back(active.bytes[i]);
              run.error.push_back(active.error[i]);
            end
            run.has_error |= active.has_error;
          end else if (more) begin
            run = new();
            run.port = port;
            run.bytes = active.bytes;
            run.error = active.error;
            run.has_error = active.has_error;
          end
          if (!more) count_run(joining ? run : active);
          joining = more;
          gap_left = active.gap;
          active = null;
        end
      end else begin
        // The /T/ takes the place of the first byte after a frame
        if (idle_bytes == 0) end_cycle = cycle;
        if (idle_bytes < 1000) idle_bytes++;
        enable = 0;
        error = junk ? r[3:0] == 0 : 0;
        value = junk ? r[15:8] : 8'h00;
      end
      last_enable = enable;
      last_error = error;
      last_value = value;
    endfunction
  endclass

  int transmit_latency = -1;

  // Cycle-exact check of one port's transmit code groups
  localparam int HISTORY = 16384;

  class tx_checker;
    int port;
    bit marker;
    bit qusgmii;
    int replication = 1;
    int mode;
    pcs_transmitter reference;
    bit history_enable [HISTORY];
    bit history_error [HISTORY];
    logic [7:0] history_value [HISTORY];
    logic [31:0] history_stamp [HISTORY];
    bit held_enable;
    bit held_error;
    logic [7:0] held_value;
    logic [31:0] held_stamp;
    longint lock_cycle;
    logic [9:0] backlog[$];
    bit backlog_end;
    logic [9:0] last_group;
    bit have_last;
    int frames;
    int odd_starts;
    int checked_groups;
    int reported;
    int even_phase;

    function new(int port_index);
      port = port_index;
      marker = port_index % 4 == 0;
      qusgmii = 0;
      mode = 0;
      frames = 0;
      odd_starts = 0;
      checked_groups = 0;
      reported = 0;
      even_phase = -1;
      held_enable = 0;
      held_error = 0;
      held_value = 0;
      held_stamp = 0;
      have_last = 0;
      backlog_end = 0;
    endfunction

    function void record(longint cycle, bit ce, bit enable, bit error, logic [7:0] value, logic [31:0] stamp);
      int index = int'(cycle % HISTORY);
      if (ce) begin
        held_enable = enable;
        held_error = error;
        held_value = value;
        held_stamp = stamp;
      end
      history_enable[index] = held_enable;
      history_error[index] = held_error;
      history_value[index] = held_value;
      history_stamp[index] = held_stamp;
    endfunction

    function logic [9:0] expect_at(pcs_transmitter model, longint cycle, int delay);
      int index = int'((cycle - delay) % HISTORY);
      logic [9:0] code = model.step(history_enable[index], history_error[index], history_value[index], history_stamp[index]);
      return code;
    endfunction

    function void arm();
      mode = 1;
      have_last = 0;
      backlog.delete();
    endfunction

    function void disarm();
      mode = 0;
    endfunction

    function void report(longint cycle, logic [9:0] expected, logic [9:0] group);
      int index = int'((cycle - transmit_latency) % HISTORY);
      fail($sformatf("port %0d transmit cycle %0d: expected %s, tx_word carries %s (GMII en %0b er %0b byte %02h, latency %0d)",
                     port, cycle, symbol_name(expected), symbol_name(group), history_enable[index],
                     history_error[index], history_value[index], transmit_latency));
    endfunction

    // Try every latency on the groups since the lock
    function void train(bit final_try);
      int found = 0;
      int matched = -1;
      pcs_transmitter best;
      int low = transmit_latency >= 0 ? transmit_latency : 1;
      int high = transmit_latency >= 0 ? transmit_latency : 12;
      for (int delay = low; delay <= high; delay++) begin
        pcs_transmitter model = reference.copy();
        bit ok = 1;
        model.last_enable = history_enable[int'((lock_cycle - delay - 1) % HISTORY)];
        foreach (backlog[i]) begin
          if (expect_at(model, lock_cycle + i, delay) !== backlog[i]) begin
            ok = 0;
            break;
          end
        end
        if (ok) begin
          found++;
          matched = delay;
          best = model;
        end
      end
      if (found == 1 && (backlog_end || transmit_latency >= 0)) begin
        if (transmit_latency < 0) begin
          transmit_latency = matched;
          $display("port %0d transmit latency %0d core cycles", port, matched);
        end
        frames += count_starts();
        odd_starts += best.odd_rises;
        best.odd_rises = 0;
        reference = best;
        checked_groups += backlog.size();
        backlog.delete();
        mode = 3;
      end else if (found == 0) begin
        fail($sformatf("port %0d transmit stream since cycle %0d matches no latency from %0d to %0d", port, lock_cycle, low, high));
        mode = 1;
        have_last = 0;
        backlog.delete();
      end else if (final_try) begin
        backlog.delete();
        mode = 1;
        have_last = 0;
      end
    endfunction

    function int count_starts();
      int count = 0;
      foreach (backlog[i]) if (is_special(backlog[i], K27_7)) count++;
      return count;
    endfunction

    function void observe(longint cycle, logic [9:0] group);
      logic [9:0] expected;
      case (mode)
        1: begin
          if (have_last && is_special(last_group, marker ? K28_1 : K28_5) && (is_data(group, D5_6) || is_data(group, D16_2))) begin
            reference = new(marker);
            reference.qusgmii = qusgmii;
            reference.replication = replication;
            reference.drop_short = 1;
            reference.rd = group_rd(group, group_rd(last_group, 1'b0));
            reference.even = 1;
            reference.state = TX_IDLE;
            reference.odd_rises = 0;
            lock_cycle = cycle + 1;
            backlog.delete();
            backlog_end = 0;
            if (transmit_latency >= 0) begin
              reference.last_enable = history_enable[int'((lock_cycle - transmit_latency - 1) % HISTORY)];
              mode = 3;
            end else mode = 2;
          end else if (have_last && is_special(group, marker ? K28_5 : K28_1)) begin
            fail($sformatf("port %0d transmits %s, the comma of another slot", port, symbol_name(group)));
          end
        end
        2: begin
          backlog.push_back(group);
          if (is_special(group, K29_7)) backlog_end = 1;
          if (backlog_end || transmit_latency >= 0) train(0);
          else if (backlog.size() > HISTORY - 64) train(1);
        end
        3: begin
          expected = expect_at(reference, cycle, transmit_latency);

          // GMII cycles of this parity reach the line in even positions
          even_phase = int'((cycle + (reference.even ? 1 : 0) - transmit_latency) % 2);
          checked_groups++;
          if (reference.started) frames++;
          odd_starts += reference.odd_rises;
          reference.odd_rises = 0;
          if (expected !== group) begin
            reported++;
            report(cycle, expected, group);
            mode = 1;
          end
        end
        default: ;
      endcase
      last_group = group;
      have_last = 1;
    endfunction
  endclass

  // A frame as delivered at the receive GMII
  class received_frame;
    int port;
    logic [7:0] bytes[$];
    bit error[$];
    longint start_cycle;
    bit failed;
  endclass

  // Check of one port's receive GMII against the frames sent
  class rx_checker;
    int port;
    frame expected[$];
    bit enabled;
    bit armed;
    bit in_frame;
    logic [7:0] got_value[$];
    bit got_error[$];
    real start_time;
    longint start_cycle;
    logic [31:0] frame_stamp;
    bit frame_sfd;
    logic [31:0] held_stamp;
    bit stamp_valid;
    bit lenient;
    int carriers_allowed;
    bit in_false_carrier;
    int false_carriers;
    int replication;
    longint last_ce_cycle;
    bit quiet;
    counter_model counters;
    longint bytes_in_frames;
    longint cycles_in_frames;
    int delivered;
    int cut;
    int sync_cut;
    int lost;
    int copied;
    real latency_min;
    real latency_max;
    real period;
    real time_zero;
    logic [31:0] tod_base;
    real offsets[$];
    real offset_west_times[$];
    int offset_frames[$];
    logic [31:0] offset_stamps[$];
    longint idle_cycles;
    longint idle_gap;
    longint last_byte_cycle;
    frame previous_frame;
    longint idle_net;
    int odd_gaps;
    bit log_octets;
    longint octet_cycles[$];
    longint last_cut_cycle;
    longint cut_start_last;
    longint resume_from;
    longint resume_cycle;

    // After a stop of the lane clock with lane_lock high, a frame that ends with rx_er may join bytes
    // from before the stop to bytes from after it. A frame without rx_er must still be one sent.
    bit splice_allowed;
    int spliced;

    // After a line slip, frames that match nothing are handed to the bench, and the first whole
    // frame sent after the slip ends the slip. Once the slip's disparity errors have cleared the
    // slot map, such a frame must end with rx_er, and a whole frame of another port is a failure.
    // The bench still counts a failed frame.
    bit slip_mode;
    bit slip_cleared;
    bit carriers_free;
    real resume_west;
    bit resume_strict;
    bit resumed;
    received_frame unmatched[$];

    function new(int port_index, counter_model model);
      port = port_index;
      counters = model;
      last_cut_cycle = -1;
      cut_start_last = -1;
      splice_allowed = 0;
      spliced = 0;
      resume_from = -1;
      resume_cycle = -1;
      resume_west = -1.0;
      slip_mode = 0;
      slip_cleared = 0;
      carriers_free = 0;
      resume_strict = 0;
      resumed = 0;
      enabled = 0;
      in_frame = 0;
      stamp_valid = 0;
      lenient = 0;
      carriers_allowed = 0;
      in_false_carrier = 0;
      false_carriers = 0;
      replication = 1;
      quiet = 0;
      bytes_in_frames = 0;
      cycles_in_frames = 0;
      delivered = 0;
      cut = 0;
      sync_cut = 0;
      lost = 0;
      copied = 0;
      latency_min = 1.0e9;
      latency_max = -1.0;
      log_octets = 0;
      armed = 0;
      idle_net = 0;
      odd_gaps = 0;
      previous_frame = null;
    endfunction

    // Forget the open frame and the stamp after a core reset
    function void reset();
      in_frame = 0;
      stamp_valid = 0;
      in_false_carrier = 0;
      got_value.delete();
      got_error.delete();
      previous_frame = null;
    endfunction

    function bit whole(frame f);
      if (f.bytes.size() != got_value.size()) return 0;
      foreach (got_value[i]) begin
        if (f.error[i]) begin
          if (!got_error[i]) return 0;
        end else if (got_error[i] || got_value[i] !== f.bytes[i]) return 0;
      end
      return 1;
    endfunction

    // The closing cycle of a cut frame carries no byte, and it may follow the frame's last byte
    function bit prefix(frame f);
      if (got_value.size() > f.bytes.size() + 1 || !got_error[$]) return 0;
      for (int i = 0; i < got_value.size() - 1; i++) begin
        if (f.error[i]) begin
          if (!got_error[i]) return 0;
        end else if (got_error[i] || got_value[i] !== f.bytes[i]) return 0;
      end
      return 1;
    endfunction

    function string describe();
      string text = "";
      for (int i = 0; i < got_value.size() && i < 12; i++)
        text = {text, $sformatf(" %02h%s", got_value[i], got_error[i] ? "!" : "")};
      if (got_value.size() > 12) text = {text, " ..."};
      for (int i = got_value.size() > 16 ? got_value.size() - 4 : 12; i < got_value.size(); i++)
        text = {text, $sformatf(" %02h%s", got_value[i], got_error[i] ? "!" : "")};
      return $sformatf("%0d bytes%s:%s", got_value.size(), got_error.size() > 0 && got_error[$] ? ", cut" : "", text);
    endfunction

    // A frame that begins as one frame sent and goes on with bytes of the same or a later one, as
    // when code groups are lost in between, or one that ends early. A byte with rx_er stands for any
    // byte, and a join needs four bytes after it to be told from chance. Empty when the bytes don't
    // fit either way.
    function string splice_text();
      int size = got_value.size() - (got_error.size() > 0 && got_error[$] ? 1 : 0);
      int errors = 0;
      for (int b = 0; b < size; b++) errors += got_error[b];
      for (int i = 0; i < expected.size() && i < 8; i++) begin
        int head = 0;
        while (head < size && head < expected[i].bytes.size() && (got_error[head] || got_value[head] === expected[i].bytes[head]))
          head++;
        if (head == size && size > 0 && size < expected[i].bytes.size())
          return $sformatf("a frame cut short, its %0d bytes the first of frame %0d (%0d bytes), %0d with rx_er", size, expected[i].id,
                           expected[i].bytes.size(), errors);
        for (int j = i; j < expected.size() && j < i + 8; j++) begin
          for (int h = head < size - 4 ? head : size - 4; h >= 1; h--) begin
            for (int start = j == i ? h + 1 : 0; start + size - h <= expected[j].bytes.size(); start++) begin
              bit same = 1;
              for (int b = h; same && b < size; b++)
                same = got_error[b] || got_value[b] === expected[j].bytes[start + b - h];
              if (same)
                return $sformatf("a spliced frame, its first %0d bytes those of frame %0d (%0d bytes), the other %0d bytes %0d to %0d of frame %0d (%0d bytes), %0d with rx_er",
                                 h, expected[i].id, expected[i].bytes.size(), size - h, start, start + size - h - 1,
                                 expected[j].id, expected[j].bytes.size(), errors);
            end
          end
        end
      end
      return "";
    endfunction

    // A frame received at the wrong speed: every copy of each byte delivered as a byte, whole or
    // up to a cut. In QUSGMII the copies of the four bytes after the /S/ byte carry the stamp.
    // Bytes that would also begin the frame itself don't tell.
    function bit copies_of(frame f);
      int size = got_value.size() - (got_error.size() > 0 && got_error[$] ? 1 : 0);
      bit plain = size <= f.bytes.size();
      if (f.replication <= 1 || size == 0 || size > f.bytes.size() * f.replication) return 0;
      for (int k = 0; k < size; k++) begin
        int i = k / f.replication;
        if (got_error[k]) continue;
        if (plain && got_value[k] !== f.bytes[k]) plain = 0;
        if (f.qusgmii && i >= 1 && i <= 4) continue;
        if (got_value[k] !== f.bytes[i]) return 0;
      end
      return !plain;
    endfunction

    function void finish_frame(longint cycle);
      int index = -1;
      bit is_whole = 0;
      bit is_cut = got_error.size() > 0 && got_error[$];
      frame f;
      longint gap_here = idle_gap;
      in_frame = 0;
      cycles_in_frames += last_byte_cycle - start_cycle + 1;
      for (int i = 0; i < expected.size(); i++) begin
        if (whole(expected[i])) begin
          index = i;
          is_whole = 1;
          break;
        end
        if (is_cut && (expected[i].droppable || expected[i].sync_loss) && prefix(expected[i])) begin
          index = i;
          break;
        end
        if (!expected[i].droppable) break;
      end
      if (index < 0 && slip_mode) begin
        received_frame record = new();
        record.port = port;
        record.bytes = got_value;
        record.error = got_error;
        record.start_cycle = start_cycle;
        record.failed = slip_cleared && !is_cut;
        if (record.failed)
          fail($sformatf("port %0d frame at cycle %0d ends without rx_er after a slip whose disparity errors cleared the slot map: %s",
                         port, start_cycle, describe()));
        unmatched.push_back(record);
        previous_frame = null;
        return;
      end
      if (index < 0) begin
        for (int i = 0; i < expected.size(); i++) begin
          if (copies_of(expected[i])) begin
            index = i;
            break;
          end
          if (!expected[i].droppable) break;
        end
        if (index >= 0) begin
          for (int i = 0; i < index; i++) begin
            f = expected.pop_front();
            if (!f.drop_silent) counters.receive_frame(f, 0);
            lost++;
          end
          f = expected.pop_front();
          f.copies = 1;
          f.cut_short = is_cut;
          copied++;
          previous_frame = null;
          fail($sformatf("port %0d frame %0d (%0d bytes, sent at %0d Mb/s) arrives from cycle %0d with its copies as bytes, %0d for each byte sent: %s",
                         port, f.id, f.bytes.size(), 1000 / f.replication, start_cycle, f.replication, describe()));
          counters.add_maybe(port, RX_FRAMES);
          counters.add_maybe(port, RX_OCTETS, got_value.size());
          counters.add_maybe(port, RX_FRAGMENTS);
          counters.add_maybe(port, RX_ERROR_FRAMES);
          counters.add_maybe(port, RX_CUT_FRAMES);
          return;
        end
      end
      if (index < 0 && is_cut && splice_allowed) begin
        string splice = splice_text();
        $display("port %0d frame at cycle %0d ends with rx_er after a clock stop%s: %s", port, start_cycle,
                 splice == "" ? "" : {", ", splice}, describe());
        spliced++;
        cut++;
        previous_frame = null;
        counters.add(port, RX_CUT_FRAMES);
        counters.add_maybe(port, RX_FRAMES);
        counters.add_maybe(port, RX_OCTETS, got_value.size());
        counters.add_maybe(port, RX_ERROR_FRAMES);
        counters.add_maybe(port, RX_FRAGMENTS);
        return;
      end
      if (index < 0) begin
        string splice = splice_allowed ? splice_text() : "";
        if (!is_cut && splice != "")
          fail($sformatf("port %0d delivers %s, from cycle %0d without rx_er at its end: %s", port, splice, start_cycle, describe()));
        else if (is_cut && expected.size() > 0 && prefix(expected[0]))
          fail($sformatf("port %0d frame %0d (%0d bytes) from cycle %0d cut with rx_er after %0d bytes, on a lane that was not stopped",
                         port, expected[0].id, expected[0].bytes.size(), start_cycle, got_value.size()));
        else if (expected.size() == 0) fail($sformatf("port %0d spurious frame at cycle %0d, none expected: %s", port, start_cycle, describe()));
        else fail($sformatf("port %0d frame at cycle %0d matches no frame sent (next expected frame %0d of %0d bytes%s): %s",
                            port, start_cycle, expected[0].id, expected[0].bytes.size(),
                            expected[0].droppable ? ", droppable" : "", describe()));
        return;
      end
      if (index > 0) previous_frame = null;
      for (int i = 0; i < index; i++) begin
        f = expected.pop_front();
        if (f.sync_loss) fail($sformatf("port %0d frame %0d, which loses sync, was never delivered", port, f.id));
        if (!f.drop_silent) counters.receive_frame(f, 0);
        lost++;
      end
      f = expected.pop_front();
      f.delivered = 1;
      if (is_whole && f.sync_loss) begin
        fail($sformatf("port %0d frame %0d delivered whole through four bad code groups that lose sync", port, f.id));
        counters.receive_frame(f, 1);
      end else if (is_cut && f.sync_loss) begin
        // Ended by the loss of sync: an error frame and a fragment, not a cut frame
        sync_cut++;
        previous_frame = null;
        counters.add(port, RX_FRAMES);
        counters.add(port, RX_ERROR_FRAMES);
        counters.add(port, RX_SYNC_LOSSES);
        if (got_value.size() - 8 < 64) counters.add(port, RX_FRAGMENTS);
        counters.add(port, RX_OCTETS, got_value.size() - 1);
        counters.add_maybe(port, RX_OCTETS);
        counters.add(port, RX_CODE_ERRORS, f.code_errors - 1);
        counters.add_maybe(port, RX_CODE_ERRORS);
      end else if (is_whole) begin
        delivered++;
        counters.receive_frame(f, 1);
        if (slip_mode) previous_frame = null;
        if (resume_from >= 0 && resume_cycle < 0 && start_cycle >= resume_from && (resume_west < 0.0 || f.west_time > resume_west)) begin
          resume_cycle = start_cycle;

          // Every frame sent from the resumption on must arrive whole
          if (resume_strict) begin
            foreach (expected[i]) expected[i].droppable = 0;
            slip_mode = 0;
            slip_cleared = 0;
            carriers_free = 0;
            resumed = 1;
          end
        end

        // Idles between two whole frames differ from those sent by whole /I2/ pairs
        if (previous_frame != null && replication == 1) begin
          longint sent_gap = f.start_group - previous_frame.end_group - 1;
          longint difference = gap_here - sent_gap;
          if (difference % 2 != 0) begin
            odd_gaps++;
            fail($sformatf("port %0d: %0d idle cycles before frame %0d where %0d idle code groups were sent", port, gap_here, f.id, sent_gap));
          end
          idle_net += difference / 2;
        end
        previous_frame = f;
        if (f.west_time >= 0.0) begin
          real latency = (start_time - f.west_time) / period;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        if (frame_sfd) begin
          if (f.qusgmii) begin
            if (frame_stamp !== f.stamp)
              fail($sformatf("port %0d frame %0d: rx_ts %08h, the header carried %08h", port, f.id, frame_stamp, f.stamp));
          end else if (f.west_time >= 0.0) begin
            real offset = real'(int'(frame_stamp - tod_base)) - (f.west_time - time_zero) / period;

            // A pause can only make a stamp late, so an early one fails here and a late one at the end
            if (offset < -1.0)
              fail($sformatf("port %0d frame %0d: rx_ts %08h, %0.2f cycles from the /S/ at the west pins", port, f.id,
                             frame_stamp, offset));
            offsets.push_back(offset);
            offset_west_times.push_back(f.west_time);
            offset_frames.push_back(f.id);
            offset_stamps.push_back(frame_stamp);
          end
        end
      end else begin
        cut++;
        f.cut_short = 1;
        if (f.drop_silent)
          fail($sformatf("port %0d frame %0d (%0d bytes, sent at %0d Mb/s) from cycle %0d ends with rx_er after %0d bytes; it may only be dropped or delivered whole",
                         port, f.id, f.bytes.size(), 1000 / f.replication, start_cycle, got_value.size()));
        if (cut_start_last < 0 || start_cycle <= cut_start_last) last_cut_cycle = last_byte_cycle;
        previous_frame = null;
        counters.receive_frame(f, 0);
        counters.add(port, RX_CUT_FRAMES);
        counters.high[port][RX_CUT_FRAMES] -= 1;
      end
    endfunction

    // Start checking at the first strobe without rx_dv
    function void enable();
      armed = 1;
    endfunction

    function void sample(longint cycle, real now, bit ce, bit dv, bit er, logic [7:0] value, logic [31:0] stamp);
      bit sfd_now;
      if (armed && ce && !dv) begin
        armed = 0;
        enabled = 1;
        in_frame = 0;
        previous_frame = null;
        idle_cycles = 0;
      end
      if (!enabled) return;

      // Stamp holds from one SFD to the next
      sfd_now = ce && dv && in_frame && !frame_sfd && value == SFD && !er;
      if (sfd_now) foreach (got_value[i]) if (got_value[i] != PREAMBLE || got_error[i]) sfd_now = 0;
      // A frame decoded from a slipped line may carry 0xD5 anywhere, and one spliced across a clock
      // stop takes its first 0xD5 as the SFD
      if (slip_mode && ce && dv && value == SFD) sfd_now = 1;
      if (splice_allowed && ce && dv && in_frame && !frame_sfd && value == SFD && !er) sfd_now = 1;
      if (stamp_valid && !sfd_now && stamp !== held_stamp) begin
        fail($sformatf("port %0d rx_ts changed from %08h to %08h outside an SFD", port, held_stamp, stamp));
        held_stamp = stamp;
      end
      if (sfd_now) begin
        frame_stamp = stamp;
        frame_sfd = 1;
        held_stamp = stamp;
        stamp_valid = 1;
      end

      if (!ce) return;

      // Byte strobe spacing inside a frame
      if (in_frame && replication > 1) begin
        longint spacing = cycle - last_ce_cycle;
        if (spacing < replication - 1 || spacing > replication + 1)
          fail($sformatf("port %0d rx_ce spacing %0d inside a frame at %0d Mb/s", port, spacing, 10000 / replication));
      end
      last_ce_cycle = cycle;

      if (dv) begin
        if (quiet) fail($sformatf("port %0d delivers a byte while its lane is stopped", port));
        if (!in_frame) begin
          in_frame = 1;
          frame_sfd = 0;
          start_time = now;
          start_cycle = cycle;
          got_value.delete();
          got_error.delete();
          idle_gap = idle_cycles;
        end
        last_byte_cycle = cycle;
        if (log_octets) octet_cycles.push_back(cycle);
        got_value.push_back(value);
        got_error.push_back(er);
        bytes_in_frames++;
        in_false_carrier = 0;
        idle_cycles = 0;
      end else begin
        if (in_frame) finish_frame(cycle);
        idle_cycles++;
        if (er) begin
          if (value == 8'h0E) begin
            if (!in_false_carrier) begin
              false_carriers++;
              if (carriers_allowed > 0) carriers_allowed--;
              else if (!lenient && !carriers_free) fail($sformatf("port %0d unexpected false carrier at cycle %0d", port, cycle));
            end
            in_false_carrier = 1;
          end else if (!lenient) fail($sformatf("port %0d rx_er with rxd %02h outside a frame at cycle %0d", port, value, cycle));
        end else begin
          in_false_carrier = 0;
          if (value !== 8'h00 && !lenient) fail($sformatf("port %0d rxd %02h between frames at cycle %0d", port, value, cycle));
        end
      end
    endfunction
  endclass

endpackage
