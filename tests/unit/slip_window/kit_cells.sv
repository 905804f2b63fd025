// Behavioural model of the one kit cell that pcs_lane_rx uses (the flops of
// pcs_sync_cell), for the slip window bench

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
