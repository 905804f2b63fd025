// Lane transmit path
module pcs_lane_tx
  import pcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  gmii_txd,
  input  logic [3:0]   gmii_tx_en,
  input  logic [3:0]   gmii_tx_er,
  input  logic [127:0] gmii_tx_ts,
  input  logic         qusgmii,
  input  logic [7:0]   port_speed,
  input  logic [3:0]   an_send_config,
  input  logic [63:0]  an_config_word,
  output logic [39:0]  tx_word,
  output logic [3:0]   gmii_tx_ce,
  output logic [127:0] tx_stat_event
);

  // A byte sampled at the east pins on edge n leaves on tx_word at edge n + 4: capture,
  // header, ordered sets and encode, then the output register at the west edge.

  logic [3:0]  phase_units;
  logic [3:0]  phase_tens;
  logic        tick_100;
  logic        tick_10;
  logic [39:0] code_groups;
  logic [3:0]  event_octet;
  logic [3:0]  event_frame;
  logic [3:0]  event_error_frame;
  logic [3:0]  event_fragment;
  logic [6:0]  event_length [4];

  // Share one phase among the ports. Its low bit is the code group position, odd when set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_units <= '0;
      phase_tens <= '0;
    end else if (phase_units == 4'd9) begin
      phase_units <= '0;
      if (phase_tens == 4'd9) begin
        phase_tens <= '0;
      end else begin
        phase_tens <= phase_tens + 4'd1;
      end
    end else begin
      phase_units <= phase_units + 4'd1;
    end
  end

  assign tick_100 = (phase_units == 4'd9);
  assign tick_10 = tick_100 && (phase_tens == 4'd9);

  for (genvar p = 0; p < 4; p++) begin : g_port
    // Mark the slot of port 0 with K28.1
    localparam logic [7:0] PORT_COMMA = (p == 0) ? K28_1 : K28_5;

    pcs_tx_port #(
      .COMMA(PORT_COMMA)
    ) u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .txd(gmii_txd[8*p +: 8]),
      .tx_en(gmii_tx_en[p]),
      .tx_er(gmii_tx_er[p]),
      .tx_ts(gmii_tx_ts[32*p +: 32]),
      .qusgmii(qusgmii),
      .speed(port_speed[2*p +: 2]),
      .send_config(an_send_config[p]),
      .config_word(an_config_word[16*p +: 16]),
      .odd_position(phase_units[0]),
      .tick_100(tick_100),
      .tick_10(tick_10),
      .tx_ce(gmii_tx_ce[p]),
      .code_group(code_groups[10*p +: 10]),
      .event_octet(event_octet[p]),
      .event_frame(event_frame[p]),
      .event_error_frame(event_error_frame[p]),
      .event_fragment(event_fragment[p]),
      .event_length(event_length[p])
    );

    // Place the transmit counters, leaving the receive ones at zero
    always_comb begin
      tx_stat_event[32*p +: 32] = '0;
      tx_stat_event[32*p + STAT_TX_OCTETS] = event_octet[p];
      tx_stat_event[32*p + STAT_TX_FRAMES] = event_frame[p];
      tx_stat_event[32*p + STAT_TX_ERROR_FRAMES] = event_error_frame[p];
      tx_stat_event[32*p + STAT_TX_FRAGMENTS] = event_fragment[p];
      tx_stat_event[32*p + STAT_TX_FRAMES_64 +: 7] = event_length[p];
    end
  end

  // Register the word at the west edge. The encoders sit with the ports on the east side, and
  // the word crosses the partition in a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_word <= '0;
    end else begin
      tx_word <= code_groups;
    end
  end

endmodule
