// Transmit path of one port
module pcs_tx_port
  import pcs_pkg::*;
#(
  parameter logic [7:0] COMMA = K28_5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  txd,
  input  logic        tx_en,
  input  logic        tx_er,
  input  logic [31:0] tx_ts,
  input  logic        qusgmii,
  input  logic [1:0]  speed,
  input  logic        send_config,
  input  logic [15:0] config_word,
  input  logic        odd_position,
  input  logic        tick_100,
  input  logic        tick_10,
  output logic        tx_ce,
  output logic [9:0]  code_group,
  output logic        event_octet,
  output logic        event_frame,
  output logic        event_error_frame,
  output logic        event_fragment,
  output logic [6:0]  event_length
);

  typedef enum logic [1:0] {
    LINE_IDLE,
    LINE_CONFIG,
    LINE_FRAME,
    LINE_END
  } line_state_t;

  logic        ce_next;
  logic [1:0]  frame_speed;
  logic [1:0]  pace_speed;
  logic        capture_valid;
  logic        capture_en;
  logic        capture_er;
  logic [7:0]  capture_data;
  logic        capture_config;
  logic [31:0] stamp;
  logic        stamp_hold;
  logic        stamp_enable;
  logic        stamp_clk;
  logic        frame_rise;
  logic        odd_start;
  logic [2:0]  stamp_step;
  logic [2:0]  stamp_step_next;
  logic        stamp_window;
  logic [1:0]  stamp_index;
  logic [7:0]  stamp_byte;
  logic        header_first;
  logic        header_start;
  logic        header_en;
  logic        header_er;
  logic        header_sfd;
  logic [7:0]  header_data;
  logic        header_config;
  line_state_t line_state;
  line_state_t line_state_next;
  logic        start_pending;
  logic        start_pending_next;
  logic        start_error;
  logic        start_error_next;
  logic        idle_ready;
  logic [1:0]  config_step;
  logic [1:0]  config_step_next;
  logic        frame_start;
  logic        frame_accepted;
  logic        frame_ended;
  logic        byte_accepted;
  logic        byte_taken;
  logic        symbol_data;
  logic        symbol_control;
  logic [7:0]  symbol_byte;
  logic        symbol_data_next;
  logic        symbol_control_next;
  logic [7:0]  symbol_byte_next;

  // Derive the byte strobe from the shared phase. Bytes at 10 and 100 Mb/s then always reach
  // the ordered sets in an even position, and only 1000 Mb/s frames can start odd. A speed
  // change waits for the end of the frame, which a restart of autonegotiation finishes first.
  assign pace_speed = stamp_hold ? frame_speed : speed;

  always_comb begin
    if (pace_speed[1]) begin
      ce_next = 1'b1;
    end else if (pace_speed[0]) begin
      ce_next = tick_100;
    end else begin
      ce_next = tick_10;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_ce <= 1'b0;
      frame_speed <= SPEED_1000;
    end else begin
      tx_ce <= ce_next;
      frame_speed <= pace_speed;
    end
  end

  // Capture the pins every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_en <= 1'b0;
      capture_er <= 1'b0;
      capture_data <= '0;
      capture_config <= 1'b0;
    end else begin
      capture_valid <= tx_ce;
      capture_en <= tx_en;
      capture_er <= tx_er;
      capture_data <= txd;
      capture_config <= send_config;
    end
  end

  // Take the stamp while the last sampled byte is outside a frame, so that it holds the
  // value sampled with the first byte even when the gap before the frame is one byte
  assign stamp_hold = capture_valid ? capture_en : header_en;

  // Gate the stamp's clock while it holds. The stamp loads tx_ts at every edge that the gate
  // lets through, so the gate alone holds it.
  assign stamp_enable = !stamp_hold || !rst_n;

  pcs_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(stamp_enable),
    .test_enable(scan_en),
    .clk_gated(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= tx_ts;
    end
  end

  // Check that the gate opens exactly when the stamp is taken, and that it holds otherwise
  a_stamp_gate: assert property (@(posedge clk) disable iff (!rst_n)
    stamp_enable == !stamp_hold);

  a_stamp_held: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(stamp_hold) || stamp == $past(stamp));

  // Step through the bytes after the start. Steps 3 to 6 carry the stamp. An odd start
  // begins one step earlier, because its first byte gives way to the end of an idle.
  assign frame_rise = capture_en && !header_en;
  assign odd_start = !odd_position;

  always_comb begin
    if (frame_rise) begin
      stamp_step_next = odd_start ? 3'd1 : 3'd2;
    end else if (stamp_step != 3'd0) begin
      stamp_step_next = stamp_step + 3'd1;
    end else begin
      stamp_step_next = stamp_step;
    end
  end

  assign stamp_window = qusgmii && (stamp_step_next >= 3'd3) && (stamp_step_next != 3'd7);
  assign stamp_index = stamp_step_next[1:0] + 2'd1;

  always_comb begin
    case (stamp_index)
      2'd0: stamp_byte = stamp[7:0];
      2'd1: stamp_byte = stamp[15:8];
      2'd2: stamp_byte = stamp[23:16];
      default: stamp_byte = stamp[31:24];
    endcase
  end

  // Hold each byte in the header stage until the next strobe, which repeats it at 10 and 100 Mb/s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_first <= 1'b0;
      header_config <= 1'b0;
      header_start <= 1'b0;
      header_en <= 1'b0;
      header_er <= 1'b0;
      header_sfd <= 1'b0;
      header_data <= '0;
      stamp_step <= '0;
    end else begin
      header_first <= capture_valid;
      header_config <= capture_config;
      if (capture_valid) begin
        header_start <= frame_rise;
        header_en <= capture_en;
        header_er <= capture_er;
        header_sfd <= capture_en && (capture_data == 8'hD5);
        header_data <= stamp_window ? stamp_byte : capture_data;
        stamp_step <= stamp_step_next;
      end
    end
  end

  // Run the ordered sets. A frame starts in an even position after a whole idle, or in the odd
  // position that completes an idle with /S/ in the next one. A frame whose first byte comes
  // with configuration requested, or while the line still ends a frame or a configuration set,
  // is dropped whole, because the fixed latency leaves no room to delay it. Only its octets count.
  // An error on the byte that /S/ replaces, or on the dropped first byte of an odd start, is
  // carried to the next position, as Clause 36 sends /V/ after the /S/ of a start with TX_ER.
  assign frame_start = header_first && header_start;

  always_comb begin
    line_state_next = line_state;
    start_pending_next = 1'b0;
    start_error_next = 1'b0;
    config_step_next = config_step;
    symbol_data_next = 1'b0;
    symbol_control_next = 1'b0;
    symbol_byte_next = COMMA;
    frame_accepted = 1'b0;
    frame_ended = 1'b0;
    case (line_state)
      LINE_IDLE: begin
        if (odd_position) begin
          if (frame_start && !header_config) begin
            frame_accepted = 1'b1;
            start_pending_next = 1'b1;
            start_error_next = header_er;
            line_state_next = LINE_FRAME;
          end
        end else if (frame_start && !header_config && idle_ready) begin
          frame_accepted = 1'b1;
          start_error_next = header_er;
          symbol_control_next = 1'b1;
          symbol_byte_next = K27_7;
          line_state_next = LINE_FRAME;
        end else begin
          symbol_control_next = 1'b1;
          config_step_next = 2'd0;
          if (header_config) begin
            line_state_next = LINE_CONFIG;
          end
        end
      end
      LINE_CONFIG: begin
        if (odd_position) begin
          config_step_next = config_step + 2'd1;
        end
        case ({config_step, odd_position})
          3'b000: symbol_control_next = 1'b1;
          3'b001: begin
            symbol_data_next = 1'b1;
            symbol_byte_next = D21_5;
          end
          3'b100: symbol_control_next = 1'b1;
          3'b101: begin
            symbol_data_next = 1'b1;
            symbol_byte_next = D2_2;
          end
          3'b010,
          3'b110: begin
            symbol_data_next = 1'b1;
            symbol_byte_next = config_word[7:0];
          end
          default: begin
            symbol_data_next = 1'b1;
            symbol_byte_next = config_word[15:8];
          end
        endcase
        if (!odd_position && !config_step[0] && !header_config) begin
          line_state_next = LINE_IDLE;
        end
      end
      LINE_FRAME: begin
        if (start_pending) begin
          start_error_next = start_error || header_er;
          symbol_control_next = 1'b1;
          symbol_byte_next = K27_7;
        end else if (!header_en) begin
          frame_ended = 1'b1;
          symbol_control_next = 1'b1;
          symbol_byte_next = K29_7;
          line_state_next = LINE_END;
        end else if (header_er || start_error) begin
          symbol_control_next = 1'b1;
          symbol_byte_next = K30_7;
        end else begin
          symbol_data_next = 1'b1;
          symbol_byte_next = header_data;
        end
      end
      default: begin
        symbol_control_next = 1'b1;
        symbol_byte_next = K23_7;
        if (odd_position) begin
          line_state_next = LINE_IDLE;
        end
      end
    endcase
  end

  assign byte_accepted = header_first && header_en && (frame_accepted || line_state == LINE_FRAME);

  // Count octets of dropped frames too, every byte sampled with tx_en
  assign byte_taken = header_first && header_en;

  // Reset leaves the second half of an idle in the symbol register, so the line starts with a
  // whole idle at negative disparity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state <= LINE_IDLE;
      start_pending <= 1'b0;
      start_error <= 1'b0;
      idle_ready <= 1'b0;
      config_step <= '0;
      symbol_data <= 1'b0;
      symbol_control <= 1'b0;
      symbol_byte <= '0;
    end else begin
      line_state <= line_state_next;
      start_pending <= start_pending_next;
      start_error <= start_error_next;
      idle_ready <= (line_state == LINE_IDLE) && odd_position;
      config_step <= config_step_next;
      symbol_data <= symbol_data_next;
      symbol_control <= symbol_control_next;
      symbol_byte <= symbol_byte_next;
    end
  end

  pcs_tx_encode u_encode (
    .clk(clk),
    .rst_n(rst_n),
    .symbol_data(symbol_data),
    .symbol_control(symbol_control),
    .symbol_byte(symbol_byte),
    .code_group(code_group)
  );

  pcs_tx_stats u_stats (
    .clk(clk),
    .rst_n(rst_n),
    .byte_accepted(byte_accepted),
    .byte_taken(byte_taken),
    .frame_accepted(frame_accepted),
    .frame_ended(frame_ended),
    .byte_error(header_er),
    .byte_sfd(header_sfd),
    .event_octet(event_octet),
    .event_frame(event_frame),
    .event_error_frame(event_error_frame),
    .event_fragment(event_fragment),
    .event_length(event_length)
  );

endmodule
