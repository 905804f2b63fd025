// Clause 37 autonegotiation of one port
module pcs_an
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  forced_speed,
  input  logic        restart,
  input  logic [15:0] advert,
  input  logic [17:0] link_timer,
  input  logic        sync,
  input  logic        config_valid,
  input  logic [15:0] config_word,
  input  logic        idle_valid,
  output logic        send_config,
  output logic [15:0] send_word,
  output logic [1:0]  speed,
  output logic        complete,
  output logic        negotiating,
  output logic [15:0] partner,
  output logic        event_restart
);

  typedef enum logic [2:0] {
    DISABLED,
    RESTART,
    ABILITY_DETECT,
    ACKNOWLEDGE_DETECT,
    COMPLETE_ACKNOWLEDGE,
    IDLE_DETECT,
    LINK_OK
  } an_state_t;

  localparam logic [15:0] ACK_BIT = 16'h4000;
  localparam logic [1:0] SPEED_RESERVED = 2'b11;

  an_state_t   state;
  an_state_t   state_next;
  logic [15:0] rx_word;
  logic [15:0] ability_word;
  logic [1:0]  ability_count;
  logic [1:0]  ack_count;
  logic [1:0]  idle_count;
  logic        ability_match;
  logic        ack_match;
  logic        idle_match;
  logic        consistent;
  logic        rx_zero;
  logic [17:0] timer;
  logic        timer_done;
  logic        same_ability;
  logic [1:0]  speed_next;
  logic [15:0] rx_word_next;
  logic [1:0]  ability_count_next;
  logic [1:0]  ack_count_next;
  logic [1:0]  idle_count_next;
  logic [15:0] ability_word_next;
  logic [15:0] partner_next;
  logic [17:0] timer_next;
  logic        protocol_enable;
  logic        protocol_clk;

  // Match received words and idles
  assign same_ability = (config_word & ~ACK_BIT) == (rx_word & ~ACK_BIT);

  always_comb begin
    rx_word_next = rx_word;
    ability_count_next = ability_count;
    ack_count_next = ack_count;
    idle_count_next = idle_count;
    if (config_valid) begin
      rx_word_next = config_word;
      idle_count_next = 2'd0;
      if (!same_ability) begin
        ability_count_next = 2'd1;
      end else if (ability_count != 2'd3) begin
        ability_count_next = ability_count + 2'd1;
      end
      if (!config_word[14]) begin
        ack_count_next = 2'd0;
      end else if (config_word != rx_word) begin
        ack_count_next = 2'd1;
      end else if (ack_count != 2'd3) begin
        ack_count_next = ack_count + 2'd1;
      end
    end else if (idle_valid) begin
      ability_count_next = 2'd0;
      ack_count_next = 2'd0;
      if (idle_count != 2'd3) begin
        idle_count_next = idle_count + 2'd1;
      end
    end
  end

  assign ability_match = ability_count == 2'd3;
  assign ack_match = ack_count == 2'd3;
  assign idle_match = idle_count == 2'd3;
  assign rx_zero = rx_word == 16'd0;
  assign consistent = (rx_word & ~ACK_BIT) == (ability_word & ~ACK_BIT);
  assign timer_done = timer == 18'd0;

  // Arbitrate
  always_comb begin
    state_next = state;
    case (state)
      RESTART: begin
        if (timer_done) begin
          state_next = ABILITY_DETECT;
        end
      end
      ABILITY_DETECT: begin
        if (ability_match && !rx_zero) begin
          state_next = ACKNOWLEDGE_DETECT;
        end
      end
      ACKNOWLEDGE_DETECT: begin
        if ((ack_match && !consistent) || (ability_match && rx_zero)) begin
          state_next = RESTART;
        end else if (ack_match) begin
          state_next = COMPLETE_ACKNOWLEDGE;
        end
      end
      COMPLETE_ACKNOWLEDGE: begin
        if (ability_match && rx_zero) begin
          state_next = RESTART;
        end else if (timer_done) begin
          state_next = IDLE_DETECT;
        end
      end
      IDLE_DETECT: begin
        if (ability_match && rx_zero) begin
          state_next = RESTART;
        end else if (idle_match && timer_done) begin
          state_next = LINK_OK;
        end
      end
      LINK_OK: begin
        if (ability_match) begin
          state_next = RESTART;
        end
      end
      default: begin
        state_next = RESTART;
      end
    endcase

    // Restart on loss of sync or by request, and leave the protocol when disabled
    if (!enable) begin
      state_next = DISABLED;
    end else if (restart || !sync) begin
      state_next = RESTART;
    end
  end

  always_comb begin
    ability_word_next = ability_word;
    partner_next = partner;
    timer_next = timer;
    if (state == ABILITY_DETECT && state_next == ACKNOWLEDGE_DETECT) begin
      ability_word_next = rx_word;
    end
    if (state == ACKNOWLEDGE_DETECT && state_next == COMPLETE_ACKNOWLEDGE) begin
      partner_next = rx_word;
    end

    // Start the link timer on entry to each timed state, and hold it while restarting
    if (state_next == RESTART && (state != RESTART || !sync || restart)) begin
      timer_next = link_timer;
    end else if (state_next != state && (state_next == COMPLETE_ACKNOWLEDGE || state_next == IDLE_DETECT)) begin
      timer_next = link_timer;
    end else if (!timer_done) begin
      timer_next = timer - 18'd1;
    end
  end

  // Gate the protocol's clock while no word or idle arrives, the state holds and the timer
  // has expired, which is most of the time once the link is up
  assign protocol_enable = config_valid || idle_valid || state_next != state || !timer_done
                           || (state_next == RESTART && (!sync || restart)) || !rst_n;

  pcs_clock_gate u_protocol_gate (
    .clk(clk),
    .enable(protocol_enable),
    .test_enable(scan_en),
    .clk_gated(protocol_clk)
  );

  always_ff @(posedge protocol_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word <= 16'd0;
      ability_count <= 2'd0;
      ack_count <= 2'd0;
      idle_count <= 2'd0;
      state <= RESTART;
      ability_word <= 16'd0;
      partner <= 16'd0;
      timer <= 18'd0;
    end else begin
      rx_word <= rx_word_next;
      ability_count <= ability_count_next;
      ack_count <= ack_count_next;
      idle_count <= idle_count_next;
      state <= state_next;
      ability_word <= ability_word_next;
      partner <= partner_next;
      timer <= timer_next;
    end
  end

  a_protocol_gate: assert property (@(posedge clk) disable iff (!rst_n)
    protocol_enable || (rx_word_next == rx_word && ability_count_next == ability_count
                        && ack_count_next == ack_count && idle_count_next == idle_count
                        && state_next == state && ability_word_next == ability_word
                        && partner_next == partner && timer_next == timer));

  assign event_restart = state_next == RESTART && (state != RESTART || restart);

  // Send the advertisement, acknowledged once the partner's ability matches
  assign send_config = state == RESTART || state == ABILITY_DETECT
                       || state == ACKNOWLEDGE_DETECT || state == COMPLETE_ACKNOWLEDGE;

  always_comb begin
    case (state)
      ABILITY_DETECT: send_word = advert & ~ACK_BIT;
      ACKNOWLEDGE_DETECT: send_word = advert | ACK_BIT;
      COMPLETE_ACKNOWLEDGE: send_word = advert | ACK_BIT;
      default: send_word = 16'd0;
    endcase
  end

  // Pick the speed in use: the partner's once complete, the forced one when disabled.
  // Register it because the lane side synchronizes it.
  assign complete = state == LINK_OK;

  always_comb begin
    if (state_next == LINK_OK) begin
      speed_next = partner[11:10];
    end else if (state_next == DISABLED) begin
      speed_next = forced_speed;
    end else begin
      speed_next = SPEED_1000;
    end
    if (speed_next == SPEED_RESERVED) begin
      speed_next = SPEED_1000;
    end
  end

  // Flag a negotiation under way, so that the write side starts no frame until it completes.
  // The flag rises with the speed's change and falls a cycle after it, because the two cross
  // bit by bit and a /S/ must never be taken at the old speed without the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed <= SPEED_1000;
      negotiating <= 1'b0;
    end else begin
      speed <= speed_next;
      negotiating <= (state != LINK_OK && state != DISABLED) || (state_next != LINK_OK && state_next != DISABLED);
    end
  end

endmodule
