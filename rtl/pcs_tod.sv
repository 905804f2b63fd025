// Time of day distribution
module pcs_tod (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  tod,
  output logic [127:0] lane_tod
);

  logic [31:0] tod_pin_q;

  // Capture at the north pins, then one copy a partition, so every partition
  // sees tod two cycles after the pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_pin_q <= '0;
      lane_tod <= '0;
    end else begin
      tod_pin_q <= tod;
      lane_tod <= {4{tod_pin_q}};
    end
  end

endmodule
