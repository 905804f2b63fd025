// Lane resets
module pcs_lane_reset (
  input  logic lane_clk,
  input  logic core_rst_n,
  input  logic lane_lock,
  input  logic soft_reset,
  input  logic run_sync,
  input  logic test_mode,
  output logic datapath_rst_n,
  output logic pointer_rst_n,
  output logic align_rst_n
);

  logic align_source_n;
  logic datapath_source_n;
  logic datapath_sync_n;
  logic [3:0] hold_count;
  logic datapath_release;

  // Combine the sources. A stop takes run_sync low just after the last edge
  // that the gate passes, so the reset asserts once the gate has closed and
  // no partial cycle reaches the datapath.
  assign align_source_n = core_rst_n & lane_lock & ~soft_reset;
  assign datapath_source_n = align_source_n & run_sync;

  pcs_reset_sync u_pointer_sync (
    .clk(lane_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pointer_rst_n)
  );

  pcs_reset_sync u_align_sync (
    .clk(lane_clk),
    .rst_n_in(align_source_n),
    .test_mode(test_mode),
    .rst_n_out(align_rst_n)
  );

  pcs_reset_sync u_datapath_sync (
    .clk(lane_clk),
    .rst_n_in(datapath_source_n),
    .test_mode(test_mode),
    .rst_n_out(datapath_sync_n)
  );

  // Hold the datapath reset 16 more cycles, so that the core side always sees the heartbeat stop
  always_ff @(posedge lane_clk or negedge datapath_sync_n) begin
    if (!datapath_sync_n) begin
      hold_count <= 4'd0;
      datapath_release <= 1'b0;
    end else begin
      if (hold_count != 4'd15) begin
        hold_count <= hold_count + 4'd1;
      end
      datapath_release <= (hold_count == 4'd15);
    end
  end

  assign datapath_rst_n = datapath_release | test_mode;

endmodule
