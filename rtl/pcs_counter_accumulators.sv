// Counter accumulators
module pcs_counter_accumulators
  import pcs_pkg::*;
#(
  parameter int ACC_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [255:0]          stat_event,
  input  logic                  visit_valid,
  input  logic [7:0]            visit,
  output logic [FAST_WIDTH-1:0] taken
);

  logic [255:0]          event_q;
  logic [255:0]          selected;
  logic [FAST_WIDTH-1:0] count [256];
  logic [2:0]            visit_class;
  logic [23:0]           class_enable;
  logic [23:0]           class_clk;

  // Register the events at the bank edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= stat_event;
    end
  end

  // Decode the visited entry
  always_comb begin
    selected = '0;
    selected[visit] = visit_valid;
  end

  // Gate the clock of each port's accumulators of one class while none of them
  // has an event or a visit. The octet counters take an event in nearly every
  // cycle of traffic, so their accumulators stay on the free clock.
  assign visit_class[0] = visit[4:0] > 5'(STAT_TX_OCTETS) && visit[4:0] <= 5'(STAT_FAST_LAST);
  assign visit_class[1] = visit[4:0] > 5'(STAT_FAST_LAST) && visit[4:0] <= 5'(STAT_FRAGMENT_LAST);
  assign visit_class[2] = visit[4:0] > 5'(STAT_FRAGMENT_LAST);

  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar c = 0; c < 3; c++) begin : g_class
      localparam int FIRST = (c == 0) ? STAT_TX_OCTETS + 1 : (c == 1) ? STAT_FAST_LAST + 1 : STAT_FRAGMENT_LAST + 1;
      localparam int LAST = (c == 0) ? STAT_FAST_LAST : (c == 1) ? STAT_FRAGMENT_LAST : 31;

      assign class_enable[3 * p + c] = (|event_q[32 * p + LAST : 32 * p + FIRST])
                                       || (visit_valid && visit[7:5] == 3'(p) && visit_class[c]) || !rst_n;

      pcs_clock_gate u_class_gate (
        .clk(clk),
        .enable(class_enable[3 * p + c]),
        .test_enable(scan_en),
        .clk_gated(class_clk[3 * p + c])
      );
    end
  end

  // One accumulator an entry, sized by the class of its counter index.
  // An entry is visited every 256 cycles and restarts from the event of its
  // visit cycle, so between two visits it holds the events of 256 cycles:
  //   fast, one event a cycle:           256 <= 2^9 - 1 = 511
  //   fragment, one event in 6 cycles:   ceil(256 / 6) = 43 <= 2^6 - 1 = 63
  //   frame, one event in 65 cycles:     ceil(256 / 65) = 4 <= 2^3 - 1 = 7
  for (genvar e = 0; e < 256; e++) begin : g_entry
    localparam int INDEX = e % 32;
    localparam int WIDTH = (INDEX <= STAT_FAST_LAST) ? FAST_WIDTH :
                           (INDEX <= STAT_FRAGMENT_LAST) ? FRAGMENT_WIDTH : ACC_WIDTH;

    localparam bit GATED = INDEX > STAT_TX_OCTETS;
    localparam int CLASS = (INDEX <= STAT_FAST_LAST) ? 0 : (INDEX <= STAT_FRAGMENT_LAST) ? 1 : 2;
    localparam int GROUP = 3 * (e / 32) + CLASS;

    logic [WIDTH-1:0] acc;
    logic [WIDTH-1:0] acc_next;
    logic             acc_clk;
    logic             acc_enable;

    assign acc_next = selected[e] ? WIDTH'(event_q[e]) : acc + WIDTH'(event_q[e]);
    assign acc_clk = GATED ? class_clk[GROUP] : clk;
    assign acc_enable = GATED ? class_enable[GROUP] : 1'b1;

    always_ff @(posedge acc_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
      end else begin
        acc <= acc_next;
      end
    end

    a_class_gate: assert property (@(posedge clk) disable iff (!rst_n)
      acc_enable || acc_next == acc);

    assign count[e] = FAST_WIDTH'(acc);

    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(event_q[e] && !selected[e] && (&acc)));
  end

  // Take the visited accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= count[visit];
    end
  end

  a_width_accepted: assert property (@(posedge clk) ACC_WIDTH >= 3 && ACC_WIDTH <= 6);

endmodule
