// Lane heartbeat
module pcs_heartbeat (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       datapath_active,
  output logic [1:0] heartbeat_gray
);

  // Step the Gray count 00, 01, 11, 10 while the datapath runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat_gray <= 2'b00;
    end else if (datapath_active) begin
      heartbeat_gray <= {heartbeat_gray[0], ~heartbeat_gray[1]};
    end
  end

endmodule
