// Kit cells behind the RTL wrappers
//
// The kit's own models use unnamed primitive instances, which the simulator
// refuses. These follow the Liberty functions and keep an unknown reset,
// select or clock unknown at the output instead of resolving it.

module sg13g2_dfrbpq_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);
  reg state;
  wire clear = ~RESET_B;

  always @(posedge CLK or posedge clear) begin
    if (clear === 1'b1) state <= 1'b0;
    else if (clear !== 1'b0) state <= 1'bx;
    else state <= D;
  end

  assign Q = state;
endmodule

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  // Keep the consensus term, so that an unknown select between equal inputs
  // gives their value, as the cell does
  assign X = (~S & A0) | (S & A1) | (A0 & A1);
endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable;

  always @* begin
    if (CLK === 1'b0) enable = GATE | SCE;
    else if (CLK !== 1'b1 && (GATE | SCE) !== enable) enable = 1'bx;
  end

  assign GCLK = CLK & enable;
endmodule
