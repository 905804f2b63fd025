// Clock gate as a wire, for equivalence references only
module pcs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  assign clk_gated = clk;

endmodule
