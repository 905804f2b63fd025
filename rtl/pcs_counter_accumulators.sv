// Counter accumulators
module pcs_counter_accumulators
  import pcs_pkg::*;
#(
  parameter int ACC_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [255:0]          stat_event,
  input  logic                  visit_valid,
  input  logic [7:0]            visit,
  output logic [FAST_WIDTH-1:0] taken
);

  logic [255:0]          event_q;
  logic [255:0]          selected;
  logic [FAST_WIDTH-1:0] count [256];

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

    logic [WIDTH-1:0] acc;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc <= '0;
      end else if (selected[e]) begin
        acc <= WIDTH'(event_q[e]);
      end else begin
        acc <= acc + WIDTH'(event_q[e]);
      end
    end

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
