// Kit cells behind the RTL wrappers, for property checks only
module sg13g2_dfrbpq_1 (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

// The gate as a wire: the checks judge the registers' next state against the
// enable on the free clock
module pcs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  assign clk_gated = clk;

endmodule
