// Lane stop detector
module pcs_stop_detect (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] heartbeat_gray,
  output logic       stopped
);

  logic [1:0] heartbeat_sync;
  logic [1:0] heartbeat_last;
  logic [2:0] still_count;
  logic [3:0] restart_count;
  logic       moved;

  // Synchronize the Gray heartbeat bit by bit
  for (genvar b = 0; b < 2; b++) begin : g_sync
    pcs_sync_cell u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(heartbeat_gray[b]),
      .q(heartbeat_sync[b])
    );
  end

  assign moved = heartbeat_sync != heartbeat_last;

  // Count core cycles without a heartbeat step, and steps after a stop. The lane starts in
  // reset, so the flag starts set.
  //
  // Clear the flag only on the twelfth step after a stop. A clock stop without a reset leaves
  // groups in the lane pipeline and a word at the pins, which are written only after the
  // restart, so the readers must go on following the write pointer until these are committed
  // on the tenth edge. The two further steps cover skew between the synchronizers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heartbeat_last <= 2'b00;
      still_count <= 3'd0;
      restart_count <= 4'd0;
      stopped <= 1'b1;
    end else begin
      heartbeat_last <= heartbeat_sync;
      if (moved) begin
        still_count <= 3'd0;
        if (restart_count == 4'd11) begin
          stopped <= 1'b0;
        end else begin
          restart_count <= restart_count + 4'd1;
        end
      end else if (still_count == 3'd7) begin
        stopped <= 1'b1;
        restart_count <= 4'd0;
      end else begin
        still_count <= still_count + 3'd1;
      end
    end
  end

endmodule
