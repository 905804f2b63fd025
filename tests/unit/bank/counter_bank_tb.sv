// Counter bank testbench
`timescale 1ns/1ps
module counter_bank_tb;

  parameter int ACC_WIDTH = 4;
  parameter int CYCLES = 100000;

  logic         clk;
  logic         rst_n;
  logic [255:0] stat_event;
  logic         access_req;
  logic         access_write;
  logic [7:0]   access_entry;
  logic         access_ack;
  logic [31:0]  access_rdata;
  logic         initial_done;

  pcs_counter_bank #(
    .ACC_WIDTH(ACC_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .stat_event(stat_event),
    .access_req(access_req),
    .access_write(access_write),
    .access_entry(access_entry),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .initial_done(initial_done)
  );

  initial clk = 1'b0;
  always #4 clk = ~clk;

  // Cycle c runs from posedge c to posedge c + 1; the bench drives cycle c
  // and reads the outputs of cycle c at the negedge inside it. Cycle 0 is
  // the first cycle with the reset released.
  int unsigned cycle;
  int unsigned model [256];
  logic [255:0] history [8];
  int unsigned last_event [256];
  int unsigned errors;
  int unsigned reads;
  int unsigned clears;
  int unsigned near_visits;
  int unsigned events_total;
  int unsigned max_wait;
  int unsigned seed;

  bit          busy;
  bit          burst;
  bit          quiet;
  int unsigned request_cycle;
  bit          request_write;
  int unsigned request_entry;
  int unsigned gap;

  function automatic int unsigned min_spacing(int unsigned entry);
    int unsigned index;
    index = entry % 32;
    if (index <= 9) begin
      return 1;
    end
    if (index <= 15) begin
      return 6;
    end
    return 65;
  endfunction

  // Events driven in the last cycles, which a visit at cycle v leaves in the
  // accumulator when they came in cycle v - 1 or later
  function automatic int unsigned recent(int unsigned entry, int unsigned from_cycle, int unsigned to_cycle);
    int unsigned total;
    total = 0;
    for (int unsigned c = from_cycle; c <= to_cycle; c++) begin
      total += history[c % 8][entry];
    end
    return total;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("counter_bank_tb: FAIL at cycle %0d: %s", cycle, text);
  endtask

  task automatic reset_bank(int unsigned length);
    rst_n = 1'b0;
    access_req = 1'b0;
    busy = 1'b0;
    repeat (length) @(negedge clk);
    for (int e = 0; e < 256; e++) begin
      model[e] = 0;
      last_event[e] = 0;
    end
    for (int h = 0; h < 8; h++) begin
      history[h] = '0;
    end
    cycle = 0;
    rst_n = 1'b1;
  endtask

  // Check the outputs of this cycle
  task automatic check_outputs();
    int unsigned visit_cycle;
    int unsigned expected;
    if (cycle < 259 && initial_done) begin
      fail("initial sweep ended early");
    end
    if (cycle >= 259 && !initial_done) begin
      fail("initial sweep has not ended");
    end
    if (!access_ack) begin
      if (busy && cycle - request_cycle > 258) begin
        fail($sformatf("no acknowledge %0d cycles after the request", cycle - request_cycle));
        busy = 1'b0;
      end
      return;
    end
    if (!busy) begin
      fail("acknowledge without a request");
      return;
    end
    visit_cycle = cycle - 2;
    if ((visit_cycle - 1) % 256 != request_entry) begin
      fail($sformatf("entry %0d served at the visit of %0d", request_entry, (visit_cycle - 1) % 256));
    end
    if (visit_cycle < request_cycle + 1 || visit_cycle > request_cycle + 256) begin
      fail($sformatf("entry %0d requested in cycle %0d served at the visit in cycle %0d", request_entry, request_cycle, visit_cycle));
    end
    if (cycle - request_cycle > max_wait) begin
      max_wait = cycle - request_cycle;
    end
    if (visit_cycle == request_cycle + 1) begin
      near_visits++;
    end
    if (request_write) begin
      if (access_rdata != 0) begin
        fail("clear returned data");
      end
      model[request_entry] = recent(request_entry, visit_cycle - 1, cycle - 1);
      clears++;
    end else begin
      expected = model[request_entry] - recent(request_entry, visit_cycle - 1, cycle - 1);
      if (access_rdata != expected) begin
        fail($sformatf("entry %0d read %0d, expected %0d", request_entry, access_rdata, expected));
      end
      reads++;
    end
    busy = 1'b0;
    gap = $urandom_range(0, 3);
  endtask

  // Drive the events of this cycle at each class's highest rate or at random
  task automatic drive_events();
    logic [255:0] events;
    events = '0;
    if (!quiet) begin
      for (int unsigned e = 0; e < 256; e++) begin
        if (cycle - last_event[e] >= min_spacing(e) || last_event[e] == 0) begin
          if (burst || $urandom_range(0, 3) == 0) begin
            events[e] = 1'b1;
            last_event[e] = cycle == 0 ? 1 : cycle;
          end
        end
      end
    end
    stat_event = events;
    history[cycle % 8] = events;
    for (int e = 0; e < 256; e++) begin
      model[e] += events[e];
      events_total += events[e];
    end
  endtask

  // Start a read or a clear, often on the entry that the sweep is about to
  // visit or has just left
  task automatic drive_access(bit force_read, int unsigned force_entry, bit use_entry);
    access_req = 1'b0;
    if (busy) begin
      return;
    end
    if (gap > 0 && !use_entry) begin
      gap--;
      return;
    end
    busy = 1'b1;
    request_cycle = cycle;
    request_write = force_read ? 1'b0 : ($urandom_range(0, 3) == 0);
    if (use_entry) begin
      request_entry = force_entry;
    end else if ($urandom_range(0, 1) == 0) begin
      request_entry = (cycle + 256 + $urandom_range(0, 4) - 2) % 256;
    end else begin
      request_entry = $urandom_range(0, 255);
    end
    access_req = 1'b1;
    access_write = request_write;
    access_entry = 8'(request_entry);
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("counter_bank_tb: ACC_WIDTH %0d, seed %0d", ACC_WIDTH, seed);
    errors = 0;
    reads = 0;
    clears = 0;
    near_visits = 0;
    events_total = 0;
    max_wait = 0;
    stat_event = '0;
    access_req = 1'b0;
    access_write = 1'b0;
    access_entry = '0;
    burst = 1'b1;
    quiet = 1'b0;
    gap = 0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);

    // Read in the first cycle after reset, with events at full rate
    reset_bank(2);
    $display("counter_bank_tb: read in the first cycle after reset");
    drive_events();
    drive_access(1'b1, 8'd5, 1'b1);
    for (int unsigned c = 1; c < CYCLES; c++) begin
      step();
      if (c % 2000 == 0) begin
        burst = !burst;
        $display("counter_bank_tb: cycle %0d, %0d reads, %0d clears, %0s events", c, reads, clears, burst ? "full-rate" : "random");
      end

      // Reset again in mid-traffic, then read in the first cycle after it
      if (c == CYCLES / 2) begin
        $display("counter_bank_tb: reset in mid-traffic");
        reset_bank(3);
        drive_events();
        drive_access(1'b1, 8'd200, 1'b1);
        continue;
      end
      drive_events();
      drive_access(1'b0, 0, 1'b0);
    end

    // Account for every event: stop them and read every entry
    $display("counter_bank_tb: reading all entries");
    quiet = 1'b1;
    for (int unsigned e = 0; e < 256; e++) begin
      while (busy) begin
        step();
        drive_events();
        access_req = 1'b0;
      end
      drive_access(1'b1, e, 1'b1);
      step();
      drive_events();
      access_req = 1'b0;
    end
    while (busy) begin
      step();
      drive_events();
    end

    $display("counter_bank_tb: %0d events, %0d reads, %0d clears, %0d served at once, longest wait %0d cycles",
      events_total, reads, clears, near_visits, max_wait);
    if (errors == 0 && reads > 400 && clears > 100 && near_visits > 20) begin
      $display("counter_bank_tb: PASS");
    end else begin
      $display("counter_bank_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
