// Two-flop synchronizer
module pcs_sync_cell #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // Store the complement for a reset value of one
  if (RESET_VALUE) begin : g_high
    sg13g2_dfrbpq_1 u_first (.CLK(clk), .D(~d), .RESET_B(rst_n), .Q(first));
    sg13g2_dfrbpq_1 u_second (.CLK(clk), .D(first), .RESET_B(rst_n), .Q(second));
    assign q = ~second;
  end else begin : g_low
    sg13g2_dfrbpq_1 u_first (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(first));
    sg13g2_dfrbpq_1 u_second (.CLK(clk), .D(first), .RESET_B(rst_n), .Q(second));
    assign q = second;
  end

endmodule
