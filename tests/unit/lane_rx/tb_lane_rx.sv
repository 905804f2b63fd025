// Lane receive unit test
`timescale 1ns / 10ps

module tb_lane_rx;

  import pcs_pkg::*;

  localparam int LATENCY = 6;
  localparam int MAX_GROUPS = 8192;
  localparam int WORDS = 700;
  localparam int SLOW_WORDS = 3200;
  localparam int RELOCK_WORDS = 1100;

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

  // Stream per port, one code group a word
  logic [9:0]  line_code [4][MAX_GROUPS];
  logic [15:0] expect_entry [4][MAX_GROUPS];
  bit          keep [4][MAX_GROUPS];
  bit          outside [4][MAX_GROUPS];
  bit          idle_pair [4][MAX_GROUPS];
  int          length [4];
  logic        port_rd [4];

  // Scenario state
  int          shift_before;
  int          shift_after;
  int          slip_word;
  int          check_from;
  int          edge_index = 0;
  int          errors = 0;
  int          checked [4];
  int          skipped_out_of_sync [4];
  int          deletions [4];
  int          stamps [4];
  int          error_entries [4];
  int          read_lag;
  bit          false_comma_run = 1'b0;
  bit          relock_run = 1'b0;
  int          relock_word = -1;
  int          gap_rank [4];
  int          gap_last [4];
  int          gap_checks;
  int          reset_assert_edge;
  int          reset_release_edge;
  int          reset_end_edge;

  // Buffer model and checker state
  logic [15:0] memory [4][256];
  int          memory_edge [4][256];
  logic [8:0]  committed_seen [4];
  logic [8:0]  read_pointer [4];
  int          last_group [4];
  bit          tracking [4];
  logic        sof_previous [4];
  logic [1:0]  heartbeat_previous;
  int          heartbeat_still;

  // Slot map model, started in steady state once every port's first idles have passed
  localparam int MODEL_START = 32;
  localparam int MODEL_LAG = 8;
  logic [8:0]  sent [4][MAX_GROUPS];
  int          injected [4][MAX_GROUPS];
  bit          seeding_error [4][MAX_GROUPS];
  bit          column_minus [1024];
  bit          column_plus [1024];
  bit          model_on = 1'b0;
  int          model_word;
  bit          model_map;
  int          model_clears;
  int          last_clear_word;
  int          open_from;
  int          sync_level [4];
  int          good_count [4];
  int          comma_count [4];
  bit          after_comma [4];
  bit          disparity_open [4];
  bit          map_history [MAX_GROUPS];
  logic [3:0]  sync_history [MAX_GROUPS];
  logic        map_seen [MAX_GROUPS];
  logic [3:0]  sync_seen [MAX_GROUPS];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at edge %0d: %s", edge_index, message);
    end
  endfunction

  // 8b/10b encoder, written from the code's sub-block rules
  function automatic logic [5:0] six_minus(input int x);
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_minus(input int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      default: return 4'b0110;
    endcase
  endfunction

  function automatic logic [3:0] k28_four_minus(input int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b0110;
      2: return 4'b1010;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b0101;
      6: return 4'b1001;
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

  // Running disparity after a sub-block, by the received-group rule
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

  // Place a..j on bits 0..9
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

  // Check the encoder against known groups and the code's properties
  task automatic check_encoder();
    logic [9:0] code;
    bit seen_minus [1024];
    bit seen_plus [1024];
    $display("checking the reference encoder");
    if (encode(8'hBC, 1, 0) != join_code(6'b001111, 4'b1010)) fail("K28.5 RD-");
    if (encode(8'hBC, 1, 1) != join_code(6'b110000, 4'b0101)) fail("K28.5 RD+");
    if (encode(8'h3C, 1, 0) != join_code(6'b001111, 4'b1001)) fail("K28.1 RD-");
    if (encode(8'hFC, 1, 0) != join_code(6'b001111, 4'b1000)) fail("K28.7 RD-");
    if (encode(8'hF7, 1, 0) != join_code(6'b111010, 4'b1000)) fail("K23.7 RD-");
    if (encode(8'hFB, 1, 0) != join_code(6'b110110, 4'b1000)) fail("K27.7 RD-");
    if (encode(8'hFD, 1, 1) != join_code(6'b010001, 4'b0111)) fail("K29.7 RD+");
    if (encode(8'hFE, 1, 0) != join_code(6'b011110, 4'b1000)) fail("K30.7 RD-");
    if (encode(8'h00, 0, 0) != join_code(6'b100111, 4'b0100)) fail("D0.0 RD-");
    if (encode(8'h03, 0, 0) != join_code(6'b110001, 4'b1011)) fail("D3.0 RD-");
    if (encode(8'hB5, 0, 0) != join_code(6'b101010, 4'b1010)) fail("D21.5 RD-");
    if (encode(8'h50, 0, 0) != join_code(6'b011011, 4'b0101)) fail("D16.2 RD-");
    if (encode(8'h50, 0, 1) != join_code(6'b100100, 4'b0101)) fail("D16.2 RD+");
    if (encode(8'hC5, 0, 0) != join_code(6'b101001, 4'b0110)) fail("D5.6 RD-");
    if (encode(8'hF1, 0, 0) != join_code(6'b100011, 4'b0111)) fail("D17.7 RD-");
    if (encode(8'hEB, 0, 1) != join_code(6'b110100, 4'b1000)) fail("D11.7 RD+");
    if (encode(8'hFF, 0, 0) != join_code(6'b101011, 4'b0001)) fail("D31.7 RD-");
    if (encode(8'hE7, 0, 0) != join_code(6'b111000, 4'b1110)) fail("D7.7 RD-");
    for (int rd = 0; rd < 2; rd++) begin
      for (int symbol = 0; symbol < 268; symbol++) begin
        logic k = (symbol >= 256);
        logic [7:0] value = k ? k_value(symbol - 256) : 8'(symbol);
        logic comma_expected = k && (value == 8'h3C || value == 8'hBC || value == 8'hFC);
        logic comma_found = 1'b0;
        code = encode(value, k, 1'(rd));
        if (rd == 0 && !(ones(code) == 5 || ones(code) == 6)) fail($sformatf("balance %h", value));
        if (rd == 1 && !(ones(code) == 5 || ones(code) == 4)) fail($sformatf("balance %h", value));
        if (ones(code) != 5 && disparity_after(code, 1'(rd)) == 1'(rd)) fail($sformatf("flip %h", value));
        for (int i = 0; i < 4; i++) begin
          if (code[i +: 7] == 7'b1111100 || code[i +: 7] == 7'b0000011) comma_found = 1'b1;
        end
        if (comma_found != comma_expected) fail($sformatf("comma in %h", value));
        if (rd == 0) begin
          if (seen_minus[code]) fail($sformatf("duplicate %h", value));
          seen_minus[code] = 1'b1;
        end else begin
          if (seen_plus[code]) fail($sformatf("duplicate %h", value));
          seen_plus[code] = 1'b1;
        end
      end
    end
  endtask

  function automatic logic [7:0] k_value(input int index);
    case (index)
      0: return 8'h1C;
      1: return 8'h3C;
      2: return 8'h5C;
      3: return 8'h7C;
      4: return 8'h9C;
      5: return 8'hBC;
      6: return 8'hDC;
      7: return 8'hFC;
      8: return 8'hF7;
      9: return 8'hFB;
      10: return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  // Mark the groups of each column of the code table
  function automatic void fill_code_columns();
    for (int symbol = 0; symbol < 268; symbol++) begin
      logic k = (symbol >= 256);
      logic [7:0] value = k ? k_value(symbol - 256) : 8'(symbol);
      column_minus[encode(value, k, 1'b0)] = 1'b1;
      column_plus[encode(value, k, 1'b1)] = 1'b1;
    end
  endfunction

  initial fill_code_columns();

  // Decode every group at both disparities through one slot decoder
  logic [9:0] probe_group = '0;
  logic       probe_rst_n = 1'b0;
  logic [7:0] probe_symbol;
  logic       probe_control;
  logic       probe_code_error;
  logic       probe_disparity_error;
  logic       probe_marker;
  logic       probe_comma;
  logic       probe_invalid;
  logic       probe_set_data;

  pcs_rx_decode probe (
    .clk(lane_clk),
    .rst_n(probe_rst_n),
    .restart(1'b0),
    .reseed(1'b0),
    .group(probe_group),
    .symbol(probe_symbol),
    .control(probe_control),
    .code_error(probe_code_error),
    .disparity_error(probe_disparity_error),
    .marker(probe_marker),
    .comma(probe_comma),
    .invalid(probe_invalid),
    .set_data(probe_set_data)
  );

  task automatic check_decoder();
    logic [8:0] table_minus [1024];
    bit         valid_minus [1024];
    logic [8:0] table_plus [1024];
    bit         valid_plus [1024];
    int         mismatches = 0;
    $display("checking the slot decoder on all 1024 groups at both disparities");
    for (int symbol = 0; symbol < 268; symbol++) begin
      logic k = (symbol >= 256);
      logic [7:0] value = k ? k_value(symbol - 256) : 8'(symbol);
      logic [9:0] code;
      code = encode(value, k, 1'b0);
      table_minus[code] = {k, value};
      valid_minus[code] = 1'b1;
      code = encode(value, k, 1'b1);
      table_plus[code] = {k, value};
      valid_plus[code] = 1'b1;
    end
    @(negedge lane_clk);
    probe_rst_n = 1'b1;
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) begin
        logic valid_here = rd ? valid_plus[code] : valid_minus[code];
        logic valid_other = rd ? valid_minus[code] : valid_plus[code];
        logic [8:0] expected = rd ? table_plus[code] : table_minus[code];
        // Seed the disparity with a K28.5 of the other column
        probe_group = rd ? join_code(6'b001111, 4'b1010) : join_code(6'b110000, 4'b0101);
        @(negedge lane_clk);
        probe_group = 10'(code);
        @(negedge lane_clk);
        @(negedge lane_clk);
        if (valid_here) begin
          if ({probe_control, probe_symbol} != expected || probe_code_error || probe_disparity_error) mismatches++;
          if (probe_marker != (expected == 9'h13C)) mismatches++;
        end else begin
          if ({probe_control, probe_symbol} != 9'h19C) mismatches++;
          if (probe_code_error != !valid_other || probe_disparity_error != valid_other) mismatches++;
        end
        probe_group = '0;
      end
    end
    if (mismatches != 0) fail($sformatf("decoder differs from the encoder in %0d cases", mismatches));
    $display("decoder: %0d mismatches", mismatches);
  endtask


  // Lane clock root and resets
  logic       control_core_rst_n = 1'b0;
  logic       control_lane_lock = 1'b1;
  logic       control_soft_reset = 1'b0;
  logic       control_run = 1'b1;
  logic       control_test_mode = 1'b0;
  logic       gated_clk;
  logic       run_sync;
  logic       reset_datapath_n;
  logic       reset_pointer_n;
  logic       reset_align_n;
  int         gated_edges = 0;
  realtime    last_gated_edge = 0;

  pcs_lane_clock clock_unit (
    .lane_rx_clk(lane_clk),
    .scan_clk(1'b0),
    .test_mode(control_test_mode),
    .run(control_run),
    .clock_rst_n(control_core_rst_n),
    .lane_clk(gated_clk),
    .run_sync(run_sync)
  );

  pcs_lane_reset reset_unit (
    .lane_clk(gated_clk),
    .core_rst_n(control_core_rst_n),
    .lane_lock(control_lane_lock),
    .soft_reset(control_soft_reset),
    .run_sync(run_sync),
    .test_mode(control_test_mode),
    .datapath_rst_n(reset_datapath_n),
    .pointer_rst_n(reset_pointer_n),
    .align_rst_n(reset_align_n)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
    last_gated_edge = $realtime;
  end

  // Count gated edges from a source release to the datapath release
  task automatic expect_release(input string source, input int from);
    while (!reset_datapath_n) @(posedge gated_clk);
    #0.1;
    if (gated_edges - from < 16) fail($sformatf("%s: datapath reset released after %0d edges", source, gated_edges - from));
    $display("%s: datapath reset released %0d lane edges after the source", source, gated_edges - from);
  endtask

  task automatic check_resets();
    realtime fall;
    int edges;
    $display("checking the lane clock root and resets");
    repeat (3) @(negedge lane_clk);
    if (reset_datapath_n || reset_pointer_n || reset_align_n) fail("resets not asserted by the core reset");
    #1 control_core_rst_n = 1'b1;
    edges = gated_edges;
    repeat (3) @(negedge lane_clk);
    if (!reset_pointer_n || !reset_align_n) fail("pointer or align reset not released after two edges");
    expect_release("core reset", edges);
    // Pulse each source for a fraction of a cycle
    @(negedge lane_clk);
    #1.3 control_lane_lock = 1'b0;
    #0.1;
    if (reset_datapath_n || reset_align_n || !reset_pointer_n) fail("lock loss must reset datapath and align only");
    #1 control_lane_lock = 1'b1;
    expect_release("lock pulse", gated_edges);
    @(negedge lane_clk);
    #2.2 control_soft_reset = 1'b1;
    #0.1;
    if (reset_datapath_n || reset_align_n || !reset_pointer_n) fail("soft reset must reset datapath and align only");
    @(negedge lane_clk);
    control_soft_reset = 1'b0;
    expect_release("soft reset", gated_edges);
    // Stop: the gate closes and the reset follows the last edge
    @(negedge lane_clk);
    control_run = 1'b0;
    @(negedge reset_datapath_n);
    fall = $realtime;
    edges = gated_edges;
    if (fall < last_gated_edge) fail("datapath reset before the last gated edge");
    repeat (10) @(negedge lane_clk);
    if (gated_edges != edges) fail("gated clock still runs after a stop");
    if (!reset_align_n || !reset_pointer_n) fail("a stop must not reset align or pointer logic");
    control_run = 1'b1;
    repeat (3) @(negedge lane_clk);
    if (gated_edges == edges) fail("gated clock did not restart");
    expect_release("restart", edges);
    // Test mode holds every reset inactive
    control_test_mode = 1'b1;
    control_core_rst_n = 1'b0;
    #1;
    if (!reset_datapath_n || !reset_pointer_n || !reset_align_n) fail("test mode must hold the resets inactive");
    control_test_mode = 1'b0;
    control_core_rst_n = 1'b1;
  endtask

  // Build the streams
  task automatic push(input int p, input logic [7:0] value, input logic k, input bit frame_group,
                      input bit kept, input bit stamp, input int inject);
    int g = length[p];
    logic [9:0] code;
    logic [7:0] shown = (k && value == 8'h3C) ? 8'hBC : value;
    if (g >= MAX_GROUPS) return;
    if (inject == 1) begin
      code = join_code(6'b111100, 4'b0101);
      expect_entry[p][g] = {2'b00, stamp, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, K28_4};
    end else if (inject == 2) begin
      code = encode(value, k, ~port_rd[p]);
      expect_entry[p][g] = {2'b00, stamp, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, K28_4};
    end else begin
      code = encode(value, k, port_rd[p]);
      expect_entry[p][g] = {2'b00, stamp, 1'b0, 1'b0, 1'b0, 1'b0, k, shown};
    end
    port_rd[p] = disparity_after(code, port_rd[p]);
    line_code[p][g] = code;
    sent[p][g] = {k, value};
    injected[p][g] = inject;
    seeding_error[p][g] = 1'b0;
    keep[p][g] = kept;
    outside[p][g] = !frame_group;
    idle_pair[p][g] = 1'b0;
    length[p] = g + 1;
  endtask

  task automatic push_idle(input int p);
    logic [7:0] comma = (p == 0) ? 8'h3C : 8'hBC;
    if (port_rd[p]) begin
      push(p, comma, 1, 0, 1, 0, 0);
      push(p, D5_6, 0, 0, 1, 0, 0);
    end else begin
      push(p, comma, 1, 0, 1, 0, 0);
      idle_pair[p][length[p] - 1] = 1'b1;
      push(p, D16_2, 0, 0, 1, 0, 0);
    end
  endtask

  task automatic push_frame(input int p, input int copies, input bit with_stamp, input int data_bytes);
    int inject = 0;
    int inject_at = 0;
    if ($urandom_range(0, 9) < 3) begin
      inject = $urandom_range(1, 2);
      inject_at = $urandom_range(9, 7 + data_bytes);
    end
    push(p, K27_7, 1, 1, 1, 0, 0);
    for (int c = 1; c < copies; c++) begin
      push(p, 8'h55, 0, 1, 0, 0, 0);
    end
    for (int i = 1; i <= 7 + data_bytes; i++) begin
      logic [7:0] value;
      bit stamp = with_stamp && i <= 4;
      if (stamp) value = 8'($urandom());
      else if (i < 7) value = 8'h55;
      else if (i == 7) value = 8'hD5;
      else if (inject == 2 && i == inject_at) value = 8'h00;
      else value = 8'($urandom());
      for (int c = 0; c < copies; c++) begin
        push(p, value, 0, 1, c == 0, stamp && c == 0, (c == 0 && i == inject_at) ? inject : 0);
      end
    end
    push(p, K29_7, 1, 0, 1, 0, 0);
    push(p, K23_7, 1, 0, 1, 0, 0);
    if (length[p] % 2 == 1) begin
      push(p, K23_7, 1, 0, 1, 0, 0);
    end
  endtask

  // Ports 0 and 1 send D21.3 at positive and D23.0 at negative disparity, which form a
  // comma across their groups in every word. Ports 2 and 3 send random data at the same
  // time, so that no comma arrives at the boundary and only the slots' sync holds it.
  task automatic build_false_comma_streams(input int words, input int run_bytes);
    for (int p = 0; p < 4; p++) begin
      length[p] = 0;
      port_rd[p] = 1'b0;
      for (int i = 0; i < 16 + 2 * p; i++) begin
        push_idle(p);
      end
      push(p, K27_7, 1, 1, 1, 0, 0);
      for (int i = 1; i < 7; i++) begin
        push(p, 8'h55, 0, 1, 1, 0, 0);
      end
      push(p, 8'hD5, 0, 1, 1, 0, 0);
      if (p < 2 && port_rd[p] == 1'(p)) begin
        push(p, 8'h03, 0, 1, 1, 0, 0);
      end
      for (int i = 0; i < run_bytes; i++) begin
        if (p == 0) push(p, 8'h75, 0, 1, 1, 0, 0);
        else if (p == 1) push(p, 8'h17, 0, 1, 1, 0, 0);
        else push(p, 8'($urandom()), 0, 1, 1, 0, 0);
      end
      push(p, K29_7, 1, 0, 1, 0, 0);
      push(p, K23_7, 1, 0, 1, 0, 0);
      if (length[p] % 2 == 1) begin
        push(p, K23_7, 1, 0, 1, 0, 0);
      end
      while (length[p] < words + 16) begin
        push_idle(p);
      end
    end
  endtask

  // Send a frame of random data whose /T/ lands near the given group
  task automatic push_clean_frame(input int p, input int end_group);
    push(p, K27_7, 1, 1, 1, 0, 0);
    for (int i = 1; i < 7; i++) begin
      push(p, 8'h55, 0, 1, 1, 0, 0);
    end
    push(p, 8'hD5, 0, 1, 1, 0, 0);
    while (length[p] < end_group) begin
      push(p, 8'($urandom()), 0, 1, 1, 0, 0);
    end
    push(p, K29_7, 1, 0, 1, 0, 0);
    push(p, K23_7, 1, 0, 1, 0, 0);
    if (length[p] % 2 == 1) begin
      push(p, K23_7, 1, 0, 1, 0, 0);
    end
  endtask

  // Every port is inside a long frame at the relock and then has one minimum gap of
  // five idles, at the time its rank gives. No other comma reaches the pins until the
  // last of these gaps has passed.
  task automatic build_relock_streams(input int words);
    for (int p = 0; p < 4; p++) begin
      length[p] = 0;
      port_rd[p] = 1'b0;
      for (int i = 0; i < 16 + 2 * p; i++) begin
        push_idle(p);
      end
      push_clean_frame(p, relock_word + 120 + 130 * gap_rank[p]);
      for (int i = 0; i < 5; i++) begin
        push_idle(p);
      end
      gap_last[p] = length[p] - 1;
      push_clean_frame(p, relock_word + 120 + 130 * 4 + 20);
      while (length[p] < words + 16) begin
        push_idle(p);
      end
    end
  endtask

  // Count commas off the code group boundary at the pins
  function automatic int false_commas_at_pins(input int words);
    int count = 0;
    logic [79:0] window;
    for (int n = 0; n < words; n++) begin
      window = {pin_word(n + 1), pin_word(n)};
      for (int i = 0; i < 40; i++) begin
        if ((window[i +: 7] == 7'b1111100 || window[i +: 7] == 7'b0000011) && (i + 40 - shift_of(n)) % 10 != 0) count++;
      end
    end
    return count;
  endfunction

  task automatic build_streams(input int words, input logic [7:0] speeds, input bit with_stamps);
    if (false_comma_run) begin
      build_false_comma_streams(words, words - 200);
      return;
    end
    if (relock_run) begin
      build_relock_streams(words);
      return;
    end
    for (int p = 0; p < 4; p++) begin
      int copies = (speeds[2 * p +: 2] == SPEED_10) ? 100 : (speeds[2 * p +: 2] == SPEED_100) ? 10 : 1;
      length[p] = 0;
      port_rd[p] = 1'b0;
      for (int i = 0; i < 16 + 2 * p; i++) begin
        push_idle(p);
      end
      while (length[p] < words + 16) begin
        int data_bytes = (copies == 1) ? $urandom_range(4, 60) : (copies == 10) ? $urandom_range(2, 12) : 2;
        push_frame(p, copies, with_stamps, data_bytes);
        for (int i = $urandom_range(1, 8); i > 0; i--) begin
          push_idle(p);
        end
      end
    end
  endtask

  // Form the word at the pins: the stream delayed by the shift in bits
  function automatic logic [39:0] tx_word(input int w);
    if (w < 0) return '0;
    return {line_code[3][w], line_code[2][w], line_code[1][w], line_code[0][w]};
  endfunction

  function automatic int shift_of(input int n);
    return (slip_word >= 0 && n >= slip_word) ? shift_after : shift_before;
  endfunction

  function automatic logic [39:0] pin_word(input int n);
    logic [79:0] pair = {tx_word(n), tx_word(n - 1)};
    return pair[40 - shift_of(n) +: 40];
  endfunction

  // Take writes at the clock edge, as the memory does
  always @(posedge lane_clk) begin
    logic start_written;
    edge_index = edge_index + 1;
    for (int p = 0; p < 4; p++) begin
      if (ram_write_enable[p]) begin
        memory[p][ram_write_addr[8 * p +: 8]] = ram_write_data[16 * p +: 16];
        memory_edge[p][ram_write_addr[8 * p +: 8]] = edge_index;
      end
      // Skip the edges at which a datapath reset clears the write data
      if (pointer_rst_n && datapath_rst_n) begin
        start_written = ram_write_enable[p] && ram_write_data[16 * p +: 12] == 12'h1FB;
        if ((sof_toggle[p] != sof_previous[p]) != start_written) fail($sformatf("port %0d start toggle", p));
      end
      sof_previous[p] = sof_toggle[p];
    end
  end

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    for (int i = 0; i < 9; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // Start the model in sync on every slot with the map set
  function automatic void model_start();
    model_map = 1'b1;
    open_from = -1;
    for (int p = 0; p < 4; p++) begin
      sync_level[p] = 1;
      good_count[p] = 0;
      comma_count[p] = 0;
      after_comma[p] = 1'b0;
      disparity_open[p] = 1'b0;
    end
  endfunction

  // Step one slot through Clause 36 synchronization and tell whether it errs. Level 0
  // is acquisition, levels 1 to 4 are SYNC_ACQUIRED_1 to SYNC_ACQUIRED_4.
  function automatic bit sync_step(input int p, input bit comma, input bit bad, input bit data);
    if (sync_level[p] == 0) begin
      if (after_comma[p]) begin
        after_comma[p] = 1'b0;
        if (!data) comma_count[p] = 0;
        else if (comma_count[p] == 3) sync_level[p] = 1;
      end else if (bad) begin
        comma_count[p] = 0;
      end else if (comma) begin
        comma_count[p]++;
        after_comma[p] = 1'b1;
      end
      good_count[p] = 0;
      return 1'b0;
    end
    if (bad) begin
      good_count[p] = 0;
      if (sync_level[p] == 4) begin
        sync_level[p] = 0;
        comma_count[p] = 0;
        return 1'b1;
      end
      sync_level[p]++;
    end else if (sync_level[p] > 1) begin
      if (good_count[p] == 3) begin
        sync_level[p]--;
        good_count[p] = 0;
      end else begin
        good_count[p]++;
      end
    end
    return sync_level[p] > 1;
  endfunction

  // Run one word through the model: each port's group, then the map. Errors in two
  // slots clear the map, and port 0's next K28.1 in sync sets it again and re-seeds
  // every slot's disparity from the second word after it.
  function automatic void model_step(input int n);
    int erring = 0;
    bit marker = 1'b0;
    bit in_reset;
    // A datapath reset clears the groups of the three words before it in the pipeline
    in_reset = reset_assert_edge > 0 && n >= reset_assert_edge - 3
               && (reset_end_edge < reset_assert_edge || n <= reset_end_edge);
    if (open_from >= 0 && n >= open_from) begin
      disparity_open = '{4{1'b1}};
      open_from = -1;
    end
    for (int p = 0; p < 4; p++) begin
      int g = n - (10 * p + shift_of(n)) / 40;
      logic [9:0] code;
      bit k;
      bit comma;
      bit bad;
      if (in_reset || g < 0 || g >= length[p]) begin
        sync_level[p] = 0;
        comma_count[p] = 0;
        after_comma[p] = 1'b0;
        disparity_open[p] = 1'b1;
        continue;
      end
      code = line_code[p][g];
      k = sent[p][g][8];
      comma = k && (sent[p][g][7:0] == K28_1 || sent[p][g][7:0] == K28_5);
      bad = injected[p][g] == 1 || (injected[p][g] == 2 && !disparity_open[p]);
      if (injected[p][g] == 2 && disparity_open[p]) seeding_error[p][g] = 1'b1;
      if (comma || column_minus[code] != column_plus[code]) disparity_open[p] = 1'b0;
      if (p == 0 && sync_level[0] > 0 && k && sent[0][g][7:0] == K28_1) marker = 1'b1;
      if (sync_step(p, comma, bad, !bad && !k)) erring++;
    end
    if (erring > 1) begin
      if (model_map) begin
        model_clears++;
        last_clear_word = n;
      end
      model_map = 1'b0;
    end else if (marker && !model_map) begin
      model_map = 1'b1;
      open_from = n + 2;
    end
    map_history[n] = model_map;
    for (int p = 0; p < 4; p++) begin
      sync_history[n][p] = model_map && sync_level[p] > 0;
    end
  endfunction

  // Tell whether the model's map and sync held over the pipeline's length up to word n
  function automatic bit model_held(input int n);
    for (int i = n - LATENCY; i < n; i++) begin
      if (map_history[i] != map_history[n] || sync_history[i] != sync_history[n]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Skip the words of a slip's transient and restart the model where the checks do
  function automatic void model_advance();
    if (slip_word < 0 || model_word < slip_word || model_word >= check_from) begin
      if (slip_word >= 0 && model_word == check_from) model_start();
      model_step(model_word);
    end
    model_word++;
  endfunction

  // Keep the model a few words behind the pins, ahead of the entry checks
  always @(posedge lane_clk) begin
    if (model_on) begin
      while (model_word <= edge_index - MODEL_LAG) model_advance();
    end
  end

  // Record the status after every edge
  always @(negedge lane_clk) begin
    if (model_on && edge_index >= 0 && edge_index < MAX_GROUPS) begin
      map_seen[edge_index] = status_slot_map_valid;
      sync_seen[edge_index] = status_port_sync;
    end
  end

  // Check one committed entry against the stream
  task automatic check_entry(input int p, input logic [15:0] entry, input int written_edge);
    int n = written_edge - LATENCY;
    int g = n - (10 * p + shift_of(n)) / 40;
    logic [15:0] expected;
    if (entry[ENTRY_NO_SYNC]) begin
      skipped_out_of_sync[p]++;
      tracking[p] = 1'b0;
      last_group[p] = -1;
      return;
    end
    if (n < check_from || g < 0 || g >= length[p]) begin
      tracking[p] = 1'b0;
      last_group[p] = -1;
      return;
    end
    if (reset_assert_edge > 0 && written_edge > reset_assert_edge && written_edge <= reset_release_edge) begin
      fail($sformatf("port %0d committed a write made during the reset (edge %0d)", p, written_edge));
    end
    expected = expect_entry[p][g];
    // The group that seeds a slot's disparity after a new map is taken at the disparity
    // it carries (Chongqing-PCS interface, Decode and synchronization)
    if (seeding_error[p][g]) begin
      expected = {expected[15:11], 11'h000};
      $display("port %0d group %0d: the injected disparity error seeds the disparity after a new map and is expected as its byte", p, g);
    end
    if (entry[11:0] != expected[11:0] || entry[15:14] != 2'b00) begin
      fail($sformatf("port %0d group %0d: entry %h, expected %h", p, g, entry, expected));
    end
    if (entry[ENTRY_CODE_ERROR] || entry[ENTRY_DISPARITY_ERROR]) error_entries[p]++;
    if (tracking[p] && last_group[p] >= 0) begin
      int missing = 0;
      int first_missing = -1;
      int last_missing = -1;
      if (!keep[p][g]) fail($sformatf("port %0d group %0d written but is a repeated copy", p, g));
      if (entry[ENTRY_STAMP_BYTE] != expected[ENTRY_STAMP_BYTE]) fail($sformatf("port %0d group %0d stamp flag", p, g));
      for (int i = last_group[p] + 1; i < g; i++) begin
        if (keep[p][i]) begin
          if (first_missing < 0) first_missing = i;
          last_missing = i;
          missing++;
        end
      end
      if (missing == 0) begin
        if (entry[ENTRY_IDLE_DELETED]) fail($sformatf("port %0d group %0d deletion flag without deletion", p, g));
      end else if (missing == 2 && last_missing == first_missing + 1 && idle_pair[p][first_missing] && outside[p][first_missing]) begin
        if (!entry[ENTRY_IDLE_DELETED]) fail($sformatf("port %0d group %0d deletion not flagged", p, g));
        deletions[p]++;
      end else begin
        fail($sformatf("port %0d lost %0d groups before group %0d", p, missing, g));
      end
      if (entry[ENTRY_STAMP_BYTE]) stamps[p]++;
    end
    if (outside[p][g] || expected[7:0] == K27_7) tracking[p] = 1'b1;
    last_group[p] = g;
    checked[p]++;
  endtask

  // Drive the pins, follow the committed pointers and move the read pointers
  always @(negedge lane_clk) begin
    logic [8:0] committed;
    logic [8:0] step;
    rx_word <= pin_word(edge_index + 1);
    for (int p = 0; p < 4; p++) begin
      committed = gray_to_binary(wr_ptr_gray[9 * p +: 9]);
      step = committed - committed_seen[p];
      if (step > 9'd1) fail($sformatf("port %0d committed pointer moved by %0d", p, step));
      if (step == 9'd1) begin
        check_entry(p, memory[p][committed_seen[p][7:0]], memory_edge[p][committed_seen[p][7:0]]);
      end
      committed_seen[p] = committed;
      if (9'(committed - read_pointer[p]) > 9'(read_lag)) begin
        read_pointer[p] = read_pointer[p] + 9'd1;
      end
      rd_ptr_gray[9 * p +: 9] <= read_pointer[p] ^ (read_pointer[p] >> 1);
    end
    if (heartbeat_gray == heartbeat_previous) heartbeat_still++;
    else heartbeat_still = 0;
    heartbeat_previous = heartbeat_gray;
  end

  // Check each port at the last group of its gap, or of port 0's gap where that comes
  // later, because no port shows sync before the slot map is set
  task automatic check_gap_sync(input int shift);
    if (edge_index == reset_release_edge + 10 && status_port_sync != 4'h0) begin
      fail($sformatf("relock: ports %b still in sync inside their frames", status_port_sync));
    end
    for (int p = 0; p < 4; p++) begin
      int window = gap_last[p] + (10 * p + shift) / 40;
      if (window < gap_last[0]) window = gap_last[0];
      if (edge_index == window + 5) begin
        gap_checks++;
        if (!status_port_sync[p]) fail($sformatf("relock: port %0d not in sync at the end of its gap", p));
        else $display("relock: port %0d in sync at the end of its gap, edge %0d", p, edge_index);
      end
    end
  endtask

  // Run the stream at one shift, with optional resets and a slip
  task automatic run_position(input int shift, input int words, input logic [7:0] speeds, input bit with_stamps,
                              input int lag, input int resets, input int slip_to);
    bit synced;
    int status_edge;
    bit expect_map;
    logic [3:0] expect_sync;
    logic seen_map;
    logic [3:0] seen_sync;
    // Reset everything between positions, away from the checker's edge
    @(negedge lane_clk);
    #1;
    model_on = 1'b0;
    pointer_rst_n = 1'b0;
    align_rst_n = 1'b0;
    datapath_rst_n = 1'b0;
    shift_before = shift;
    shift_after = (slip_to >= 0) ? slip_to : shift;
    slip_word = -1;
    reset_assert_edge = 0;
    reset_release_edge = 0;
    reset_end_edge = 0;
    read_lag = lag;
    port_speed = speeds;
    qusgmii = with_stamps;
    for (int p = 0; p < 4; p++) begin
      committed_seen[p] = '0;
      read_pointer[p] = '0;
      last_group[p] = -1;
      tracking[p] = 1'b0;
      checked[p] = 0;
      skipped_out_of_sync[p] = 0;
      deletions[p] = 0;
      stamps[p] = 0;
      error_entries[p] = 0;
    end
    build_streams(words, speeds, with_stamps);
    // Pad with idles for the edges that the datapath resets add
    for (int p = 0; p < 4; p++) begin
      while (length[p] < words + 16 + 24 * resets) push_idle(p);
    end
    repeat (4) @(negedge lane_clk);
    check_from = 0;
    // Number the edges so that edge n captures word n
    #1;
    edge_index = -1;
    rx_word = pin_word(0);
    pointer_rst_n = 1'b1;
    align_rst_n = 1'b1;
    datapath_rst_n = 1'b1;
    model_word = MODEL_START;
    model_clears = 0;
    last_clear_word = -1;
    model_start();
    model_on = !false_comma_run && !relock_run;
    synced = 1'b0;
    for (int w = 0; w < words; w++) begin
      @(negedge lane_clk);
      if (!synced && status_port_sync == 4'hF) begin
        synced = 1'b1;
        if (w > 120 && slip_word < 0) fail($sformatf("shift %0d: all ports in sync only after %0d words", shift, w));
      end
      // Drop the datapath reset at a random phase, then release after 20 cycles
      if (resets > 0 && w % 150 == 100) begin
        realtime phase = $urandom_range(5, 795) * 0.01;
        #(phase);
        datapath_rst_n = 1'b0;
        reset_assert_edge = edge_index;
        repeat (20) @(posedge lane_clk);
        reset_release_edge = edge_index;
        #0.5;
        datapath_rst_n = 1'b1;
        reset_end_edge = edge_index;
        resets--;
        if (heartbeat_still < 16) fail($sformatf("heartbeat stopped only %0d cycles", heartbeat_still));
      end
      // Relock inside the frames: align and datapath resets together at a random phase
      if (relock_run && w == relock_word) begin
        realtime phase = $urandom_range(5, 795) * 0.01;
        #(phase);
        align_rst_n = 1'b0;
        datapath_rst_n = 1'b0;
        reset_assert_edge = edge_index;
        repeat (20) @(posedge lane_clk);
        reset_release_edge = edge_index;
        #0.5;
        align_rst_n = 1'b1;
        datapath_rst_n = 1'b1;
      end
      if (relock_run && reset_release_edge > 0) begin
        check_gap_sync(shift);
      end
      if (slip_to >= 0 && w == words / 2) begin
        slip_word = edge_index + 1;
        check_from = slip_word + 100;
      end
    end
    // Compare the map and sync with the model at the last edge at which the model had
    // held for the pipeline's length, so that the status shows that state
    status_edge = edge_index;
    expect_map = 1'b1;
    expect_sync = 4'hF;
    seen_map = status_slot_map_valid;
    seen_sync = status_port_sync;
    if (model_on) begin
      while (model_word <= edge_index) model_advance();
      map_seen[edge_index] = status_slot_map_valid;
      sync_seen[edge_index] = status_port_sync;
      while (status_edge > MODEL_START + LATENCY && !model_held(status_edge)) status_edge--;
      expect_map = map_history[status_edge];
      expect_sync = sync_history[status_edge];
      seen_map = map_seen[status_edge];
      seen_sync = sync_seen[status_edge];
      model_on = 1'b0;
      if (!map_history[edge_index]) begin
        $display("shift %2d: slot map cleared by errors in two slots at word %0d and not set again by the end",
                 shift, last_clear_word);
      end
    end
    if (status_boundary_locked !== 1'b1) fail("boundary not found");
    if (status_offset != 4'(shift_after % 10) || status_slot0 != 2'(shift_after / 10)) begin
      fail($sformatf("offset %0d slot0 %0d, expected %0d and %0d", status_offset, status_slot0, shift_after % 10, shift_after / 10));
    end
    if (seen_map !== expect_map) fail($sformatf("slot map valid %b at edge %0d, expected %b", seen_map, status_edge, expect_map));
    if (seen_sync != expect_sync) fail($sformatf("ports in sync %b at edge %0d, expected %b", seen_sync, status_edge, expect_sync));
    for (int p = 0; p < 4; p++) begin
      int least = (speeds[2 * p +: 2] == SPEED_1000) ? words / 8 : 20;
      if (checked[p] < least) fail($sformatf("port %0d: only %0d entries checked", p, checked[p]));
    end
    $display("shift %2d: checked %0d %0d %0d %0d, out of sync %0d, deleted pairs %0d, stamps %0d, error entries %0d, map clears %0d",
             shift, checked[0], checked[1], checked[2], checked[3],
             skipped_out_of_sync[0] + skipped_out_of_sync[1] + skipped_out_of_sync[2] + skipped_out_of_sync[3],
             deletions[0] + deletions[1] + deletions[2] + deletions[3],
             stamps[0] + stamps[1] + stamps[2] + stamps[3],
             error_entries[0] + error_entries[1] + error_entries[2] + error_entries[3], model_clears);
  endtask

  initial begin
    int total_deletions = 0;
    int total_stamps = 0;
    check_encoder();
    fork
      check_decoder();
      check_resets();
    join
    for (int shift = 0; shift < 40; shift++) begin
      logic [7:0] speeds;
      bit use_stamps;
      int lag;
      int resets;
      speeds = 8'hAA;
      use_stamps = (shift % 3 == 1);
      lag = (shift % 2 == 0) ? 30 : 3;
      resets = (shift % 8 == 5) ? 3 : 0;
      if (shift % 5 == 3) speeds[2 * (shift % 4) +: 2] = SPEED_100;
      run_position(shift, WORDS, speeds, use_stamps, lag, resets, -1);
      for (int p = 0; p < 4; p++) begin
        total_deletions += deletions[p];
        total_stamps += stamps[p];
      end
    end
    $display("10 Mb/s on port 2");
    run_position(17, SLOW_WORDS, 8'b10_00_10_10, 1'b0, 3, 0, -1);
    $display("bit slip from shift 23 to 6");
    run_position(23, WORDS, 8'hAA, 1'b0, 3, 0, 6);
    $display("false commas across ports 0 and 1 at shift 12");
    false_comma_run = 1'b1;
    run_position(12, WORDS, 8'hAA, 1'b0, 30, 0, -1);
    begin
      int count;
      count = false_commas_at_pins(WORDS);
      $display("false commas at the pins: %0d", count);
      if (count < 400) fail("the stream formed too few false commas");
    end
    false_comma_run = 1'b0;
    $display("relock inside frames, then one minimum gap a port, port 0's first, at shift 7");
    relock_run = 1'b1;
    relock_word = 300;
    gap_rank = '{0, 1, 2, 3};
    gap_checks = 0;
    run_position(7, RELOCK_WORDS, 8'hAA, 1'b0, 30, 0, -1);
    if (gap_checks != 4) fail($sformatf("relock: %0d of 4 ports checked", gap_checks));
    $display("relock with port 2's gap first and port 0's second, at shift 26");
    gap_rank = '{1, 3, 0, 2};
    gap_checks = 0;
    run_position(26, RELOCK_WORDS, 8'hAA, 1'b0, 3, 0, -1);
    if (gap_checks != 4) fail($sformatf("relock: %0d of 4 ports checked", gap_checks));
    // At shift 28 ports 2 and 3 lag ports 0 and 1 by one word, so port 3's commas fall
    // between port 1's when both gaps start together and port 1's third comma moves the boundary
    $display("relock with ports 1 and 3 in gaps a word apart, port 0's gap last, at shift 28");
    gap_rank = '{2, 0, 1, 0};
    gap_checks = 0;
    run_position(28, RELOCK_WORDS, 8'hAA, 1'b0, 30, 0, -1);
    if (gap_checks != 4) fail($sformatf("relock: %0d of 4 ports checked", gap_checks));
    relock_run = 1'b0;
    if (total_deletions == 0) fail("no idle pair was deleted");
    if (total_stamps == 0) fail("no stamp flag was checked");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "lane receive unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog expired");
  end

endmodule
