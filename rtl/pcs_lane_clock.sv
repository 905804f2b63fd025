// Lane clock root
module pcs_lane_clock (
  input  logic lane_rx_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic run,
  input  logic clock_rst_n,
  output logic lane_clk,
  output logic run_sync
);

  logic lane_root_clk;

  pcs_clock_mux u_root_mux (
    .clk_func(lane_rx_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(lane_root_clk)
  );

  // Synchronize the run bit on the ungated clock, so that it can reopen the gate
  pcs_sync_cell #(.RESET_VALUE(1'b1)) u_run_sync (
    .clk(lane_root_clk),
    .rst_n(clock_rst_n),
    .d(run),
    .q(run_sync)
  );

  pcs_clock_gate u_stop_gate (
    .clk(lane_root_clk),
    .enable(run_sync),
    .test_enable(test_mode),
    .clk_gated(lane_clk)
  );

endmodule
