// Power window of the bench
`timescale 1ns/1ps

module power_window (
  input longint      cycle,
  input logic        core_clk,
  input logic        lane_clock [4],
  input logic [15:0] rx_valid,
  input logic [15:0] tx_enable
);
  import "DPI-C" function void power_window_begin();
  import "DPI-C" function void power_window_open(input int until_end);
  import "DPI-C" function void power_window_close();

  longint from_cycle = -1;
  longint to_cycle = -1;
  real from_ns = -1.0;
  real to_ns = -1.0;

  initial begin
    bit by_cycle;
    bit by_time;
    bit until_end;

    // Read the window
    if (!$test$plusargs("power_saif")) begin
      $display("power_window: no activity file asked for, the run only reports its cycles");
    end else begin
      by_cycle = $value$plusargs("power_from_cycle=%d", from_cycle) | $value$plusargs("power_to_cycle=%d", to_cycle);
      by_time = $value$plusargs("power_from_ns=%f", from_ns) | $value$plusargs("power_to_ns=%f", to_ns);
      if (by_cycle && by_time) $fatal(1, "power_window: FAIL the window is given both in cycles and in ns");
      if (to_cycle >= 0 && to_cycle <= from_cycle)
        $fatal(1, "power_window: FAIL empty window from cycle %0d to cycle %0d", from_cycle, to_cycle);
      if (to_ns >= 0.0 && to_ns <= from_ns)
        $fatal(1, "power_window: FAIL empty window from %0.3f ns to %0.3f ns", from_ns, to_ns);
      until_end = to_cycle < 0 && to_ns < 0.0;
      power_window_begin();

      // Open at the start of the window
      if (from_cycle >= 0) wait (cycle >= from_cycle);
      else if (from_ns > $realtime) #(from_ns - $realtime);
      power_window_open(int'(until_end));
      $display("power_window: opened in cycle %0d at %0.3f ns", cycle, $realtime);

      // Close at its end
      if (until_end) begin
        $display("power_window: open until the end of the run");
      end else begin
        if (to_cycle >= 0) wait (cycle >= to_cycle);
        else #(to_ns - $realtime);
        power_window_close();
        $display("power_window: closed in cycle %0d at %0.3f ns", cycle, $realtime);
      end
    end
  end

  // Note the last cycle that carried a frame at the GMII pins
  longint last_frame_cycle = -1;
  always @(posedge core_clk) if ((rx_valid | tx_enable) != 16'h0) last_frame_cycle = cycle;

  final $display("power_window: the last frame at the GMII pins was in cycle %0d", last_frame_cycle);

  // Report every stop of a lane clock longer than two core cycles
  for (genvar n = 0; n < 4; n++) begin : g_lane
    longint last_edge = -1;
    bit stopped = 0;

    always @(posedge lane_clock[n]) begin
      if (stopped) $display("power_window: lane %0d clock restarts in cycle %0d", n, cycle);
      stopped = 0;
      last_edge = cycle;
    end

    always @(posedge core_clk) begin
      if (!stopped && last_edge >= 0 && cycle - last_edge > 2) begin
        stopped = 1;
        $display("power_window: lane %0d clock stops after cycle %0d", n, last_edge);
      end
    end
  end
endmodule

bind pcs_bank_tb power_window u_power_window (
  .cycle(cycle),
  .core_clk(core_clk),
  .lane_clock(lane_clock),
  .rx_valid(gmii_rx_dv),
  .tx_enable(gmii_tx_en)
);
