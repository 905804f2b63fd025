// Deliberate test fault: reset synchronizer whose flops see an undriven reset
module pcs_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic chain_rst_n;
  logic first;
  logic second;
  logic rst_n_level;

  assign chain_rst_n = rst_n_level | test_mode;

  sg13g2_dfrbpq_1 u_first (.CLK(clk), .D(1'b1), .RESET_B(chain_rst_n), .Q(first));
  sg13g2_dfrbpq_1 u_second (.CLK(clk), .D(first), .RESET_B(chain_rst_n), .Q(second));

  assign rst_n_out = second | test_mode;

endmodule
