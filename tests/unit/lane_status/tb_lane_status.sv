// Lane status crossing test
`timescale 1ns / 1ps

module tb_lane_status;

  localparam int CYCLES = 200000;
  localparam int WINDOW = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = 12'h002;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        lane_lock = 1'b1;
  logic        status_boundary_locked = 1'b0;
  logic        status_slot_map_valid = 1'b0;
  logic [3:0]  status_offset = 4'd0;
  logic [1:0]  status_slot0 = 2'd0;
  logic [3:0]  status_port_sync = 4'h0;
  logic        stopped = 1'b0;
  logic [3:0]  an_complete = 4'h0;
  logic [63:0] an_partner = '0;
  logic [7:0]  port_speed = 8'hAA;
  logic [35:0] buffer_fill = '0;
  logic        qusgmii;
  logic [17:0] link_timer;
  logic        run;
  logic        soft_reset;
  logic [3:0]  an_enable;
  logic [7:0]  forced_speed;
  logic [3:0]  an_restart;
  logic [63:0] an_advert;

  pcs_lane_csr u_csr (.*);

  // core_clk at 8 ns and the lane clock at the +100 ppm end
  always #4 clk = ~clk;
  always #3.9995 lane_clk = ~lane_clk;

  longint cycle = 0;
  int     seed;

  // Values the lane has had: each holds from its cycle to the next entry's
  logic [7:0] history_value [$];
  longint     history_from [$];

  function automatic logic [7:0] lane_status();
    return {status_slot0, status_offset, status_slot_map_valid, status_boundary_locked};
  endfunction

  function automatic string status_text(logic [7:0] value);
    return $sformatf("offset %0d slot %0d locked %0d valid %0d", value[5:2], value[7:6], value[0], value[1]);
  endfunction

  always @(posedge clk) cycle++;

  // Move the boundary and the slot at random lane edges, often between offsets 7 and 8
  bit lane_running = 1'b0;

  initial begin
    int wait_cycles;
    history_value.push_back(8'h00);
    history_from.push_back(0);
    wait (lane_running);
    while (lane_running) begin
      wait_cycles = $urandom_range(1, 24);
      repeat (wait_cycles) @(posedge lane_clk);
      if ($urandom_range(0, 2) == 0) begin
        status_offset <= (status_offset == 4'd7) ? 4'd8 : 4'd7;
      end else begin
        status_offset <= 4'($urandom_range(0, 9));
      end
      status_slot0 <= 2'($urandom_range(0, 3));
      status_boundary_locked <= ($urandom_range(0, 7) != 0);
      status_slot_map_valid <= ($urandom_range(0, 3) != 0);
      status_port_sync <= 4'($urandom());
      #0.1;
      if (lane_status() != history_value[$]) begin
        history_value.push_back(lane_status());
        history_from.push_back(cycle);
      end
      while (history_from.size() > 2 && history_from[1] < cycle - 4 * WINDOW) begin
        void'(history_value.pop_front());
        void'(history_from.pop_front());
      end
    end
  end

  // Check that a value read was the lane's within the window, and note how old it is
  int oldest = 0;

  function automatic bit lane_had(logic [7:0] value, longint now);
    for (int i = history_value.size() - 1; i >= 0; i--) begin
      longint ended = (i + 1 < history_value.size()) ? history_from[i + 1] : now;
      if (history_value[i] == value && ended >= now - WINDOW && history_from[i] <= now) begin
        if (now - ended > oldest) oldest = int'(now - ended);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  int reads = 0;
  int torn = 0;
  int high_offsets = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      reads++;
      if (csr_rdata[5:2] > 4'd9) high_offsets++;
      if (!lane_had(csr_rdata[7:0], cycle)) begin
        torn++;
        if (torn <= 10) begin
          $display("lane_status: cycle %0d reads %08h (%s), which the lane never had; last lane values %s, %s",
                   cycle, csr_rdata, status_text(csr_rdata[7:0]),
                   status_text(history_value[history_value.size() - 2]), status_text(history_value[$]));
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("lane_status: LANE_RX_STATUS read every cycle for %0d cycles while the boundary and slot move, seed %0d", CYCLES, seed);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge lane_clk);
    lane_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Read LANE_RX_STATUS in every cycle
    csr_req <= 1'b1;
    repeat (3) @(posedge clk);
    checking <= 1'b1;
    lane_running = 1'b1;
    for (int block = 0; block < 4; block++) begin
      repeat (CYCLES / 4) @(posedge clk);
      $display("lane_status: %0d reads, %0d of a value the lane never had, %0d with offset 10 to 15", reads, torn, high_offsets);
    end

    // The last value must be read once the lane holds still
    lane_running = 1'b0;
    repeat (4 * WINDOW) @(posedge clk);
    @(negedge clk);
    if (csr_rdata[7:0] != lane_status()) begin
      $display("lane_status: reads %s after %0d quiet cycles, the lane holds %s", status_text(csr_rdata[7:0]), 4 * WINDOW,
               status_text(lane_status()));
      torn++;
    end
    checking <= 1'b0;

    $display("FIGURE status_reads %0d", reads);
    $display("FIGURE status_torn_reads %0d", torn);
    $display("FIGURE status_offsets_over_9 %0d", high_offsets);
    $display("FIGURE status_age_max_cycles %0d", oldest);
    if (torn == 0) $display("lane_status: PASS");
    else $display("lane_status: FAIL, %0d of %0d reads returned a value that the lane never had", torn, reads);
    $finish;
  end

  // Watchdog
  initial begin
    #(8 * (CYCLES + 10000));
    $display("lane_status: FAIL, watchdog");
    $finish;
  end

endmodule
