// Register port testbench
`timescale 1ns/1ps
module reg_port_tb;

  parameter int TRANSACTIONS = 3000;

  localparam logic [31:0] ID_VALUE = 32'h5043_5301;

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         core_rst_sync_n;
  logic         reg_rst_sync_n;

  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         req_level;
  logic         req_write;
  logic [15:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         core_ack;
  logic         core_busy;
  logic         bus_req;
  logic         bus_write;
  logic [15:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_ack;
  logic [31:0]  bus_rdata;

  logic [3:0]   csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_ack;
  logic [127:0] csr_rdata;
  logic [511:0] stat_event;
  logic [1:0]   counter_req;
  logic         counter_write;
  logic [7:0]   counter_entry;
  logic [1:0]   counter_ack;
  logic [63:0]  counter_rdata;
  logic [1:0]   counter_done;

  // Register path of the bank, wired as at the top level
  pcs_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_sync_n)
  );

  pcs_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_rst_sync_n)
  );

  pcs_reg_slave u_reg_slave (
    .clk(reg_clk),
    .rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .core_rdata(bus_rdata)
  );

  pcs_reg_core u_reg_core (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_level(req_level),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack)
  );

  pcs_reg_bus u_reg_bus (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .counter_req(counter_req),
    .counter_write(counter_write),
    .counter_entry(counter_entry),
    .counter_ack(counter_ack),
    .counter_rdata(counter_rdata),
    .counter_done(counter_done)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pcs_counter_bank u_counter_bank (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .stat_event(stat_event[256*b +: 256]),
      .access_req(counter_req[b]),
      .access_write(counter_write),
      .access_entry(counter_entry),
      .access_ack(counter_ack[b]),
      .access_rdata(counter_rdata[32*b +: 32]),
      .initial_done(counter_done[b])
    );
  end

  // Clocks with a slowly moving phase
  initial core_clk = 1'b0;
  always #4 core_clk = ~core_clk;
  initial reg_clk = 1'b0;
  always #10.013 reg_clk = ~reg_clk;

  int unsigned errors;
  int unsigned seed;

  task automatic fail(string text);
    errors++;
    $display("reg_port_tb: FAIL at %0t: %s", $time, text);
  endtask

  // Host transaction in flight, and the last one cut by a register reset
  bit          active;
  bit          cur_write;
  logic [15:0] cur_addr;
  logic [31:0] cur_wdata;
  bit          cut_valid;
  bit          cut_write;
  logic [15:0] cut_addr;
  logic [31:0] cut_wdata;

  // Lanes: register files that answer two cycles after a request
  logic [31:0] lane_regs [4][4096];
  bit          lane_pending [4][2];
  logic [31:0] lane_answer [4][2];
  bit          performed_valid;
  bit          performed_write;
  logic [15:0] performed_addr;
  logic [31:0] performed_wdata;
  logic [31:0] performed_rdata;
  int unsigned lane_accesses;

  function automatic logic [31:0] lane_reset_value(int n, int a);
    return 32'hA500_0000 | (n << 16) | a;
  endfunction

  initial begin
    for (int n = 0; n < 4; n++) begin
      for (int a = 0; a < 4096; a++) begin
        lane_regs[n][a] = lane_reset_value(n, a);
      end
    end
  end

  function automatic bit request_of(bit write, logic [15:0] addr, logic [31:0] wdata, int n);
    return write == csr_write && addr == 16'(32'h2000 + 32'h1000 * n + 32'(csr_addr)) && (!write || wdata == csr_wdata);
  endfunction

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      csr_ack[n] = lane_pending[n][1];
      csr_rdata[32*n +: 32] = lane_pending[n][1] ? lane_answer[n][1] : 32'($urandom);
      lane_pending[n][1] = lane_pending[n][0];
      lane_answer[n][1] = lane_answer[n][0];
      lane_pending[n][0] = 1'b0;
      if (!core_rst_n) begin
        lane_pending[n][1] = 1'b0;
      end else if (csr_req[n]) begin
        if (!(active && request_of(cur_write, cur_addr, cur_wdata, n)) && !(cut_valid && request_of(cut_write, cut_addr, cut_wdata, n))) begin
          fail($sformatf("lane %0d got a request that the host did not make: write %0d address 0x%03x data 0x%08x", n, csr_write, csr_addr, csr_wdata));
        end
        lane_pending[n][0] = 1'b1;
        lane_answer[n][0] = csr_write ? 32'd0 : lane_regs[n][csr_addr];
        if (csr_write) begin
          lane_regs[n][csr_addr] = csr_wdata;
        end
        performed_valid = 1'b1;
        performed_write = csr_write;
        performed_addr = 16'(32'h2000 + 32'h1000 * n + 32'(csr_addr));
        performed_wdata = csr_wdata;
        performed_rdata = lane_answer[n][0];
        lane_accesses++;
      end
    end
  end

  // Counter events, driven only in the directed part, and the counts that
  // reads must return (known is clear where a cut clear left two outcomes)
  int unsigned counter_expect [16'h1000:16'h11FF];
  bit          counter_known [16'h1000:16'h11FF];
  int unsigned event_count [512];

  task automatic forget_counters();
    for (int a = 16'h1000; a <= 16'h11FF; a++) begin
      counter_expect[a] = 0;
      counter_known[a] = 1'b1;
    end
  endtask

  task automatic drive_events(int entry, int count, int spacing);
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      stat_event[entry] = 1'b1;
      @(negedge core_clk);
      stat_event[entry] = 1'b0;
      repeat (spacing - 2) @(negedge core_clk);
    end
    counter_expect[16'h1000 + entry] += count;
  endtask

  // Register port host on reg_clk
  bit          core_release_seen;
  bit          reg_reset_seen;
  int unsigned core_cycles;
  int unsigned acks;
  int unsigned cuts;
  int unsigned waits;

  always @(posedge core_rst_n) core_release_seen = 1'b1;

  // The initial sweep ends in the 259th cycle after the core reset. Counter
  // answers wait for it, and COUNTER_STATUS shows it one cycle later.
  always @(negedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_cycles = 0;
    end else begin
      core_cycles++;
      if (bus_ack && bus_addr[15:9] == 7'b0001_000 && core_cycles < 260) begin
        fail($sformatf("counter 0x%04x answered %0d cycles after the core reset", bus_addr, core_cycles));
      end
      if (bus_ack && !bus_write && bus_addr == 16'h0001 && bus_rdata != 32'(core_cycles >= 260)) begin
        fail($sformatf("COUNTER_STATUS read %0d, %0d cycles after the core reset", bus_rdata, core_cycles));
      end
    end
  end
  always @(negedge reg_rst_n) reg_reset_seen = 1'b1;

  task automatic start(bit write, logic [15:0] addr, logic [31:0] wdata);
    active = 1'b1;
    cur_write = write;
    cur_addr = addr;
    cur_wdata = wdata;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  task automatic check_answer(logic [31:0] rdata);
    logic [15:0] a;
    a = cur_addr;
    if (cur_write) begin
      if (a >= 16'h1000 && a <= 16'h11FF) begin
        counter_expect[a] = 0;
        counter_known[a] = 1'b1;
      end
      if (rdata != 0) begin
        fail($sformatf("write to 0x%04x answered 0x%08x", a, rdata));
      end
    end else if (a == 16'h0000) begin
      if (rdata != ID_VALUE) begin
        fail($sformatf("ID read 0x%08x", rdata));
      end
    end else if (a == 16'h0001) begin
      if (rdata > 1) begin
        fail($sformatf("COUNTER_STATUS read 0x%08x", rdata));
      end
    end else if (a >= 16'h1000 && a <= 16'h11FF) begin
      if (counter_known[a] && rdata != counter_expect[a]) begin
        fail($sformatf("counter 0x%04x read %0d, expected %0d", a, rdata, counter_expect[a]));
      end
      if (!counter_known[a] && rdata != counter_expect[a] && rdata != 0) begin
        fail($sformatf("counter 0x%04x read %0d, expected %0d or 0", a, rdata, counter_expect[a]));
      end
      counter_expect[a] = rdata;
      counter_known[a] = 1'b1;
    end else if (a >= 16'h2000 && a <= 16'h5FFF) begin
      if (!performed_valid || performed_write != cur_write || performed_addr != a) begin
        fail($sformatf("lane read 0x%04x answered without a matching lane access", a));
      end else if (rdata != performed_rdata) begin
        fail($sformatf("lane read 0x%04x returned 0x%08x, the lane gave 0x%08x", a, rdata, performed_rdata));
      end
    end else if (rdata != 0) begin
      fail($sformatf("unused address 0x%04x read 0x%08x", a, rdata));
    end
  endtask

  // Run one access to its end; a register reset may cut it. Returns 1 when
  // the host saw the acknowledge.
  task automatic access(bit write, logic [15:0] addr, logic [31:0] wdata, output bit done);
    int unsigned cycles;
    bit          started_in_reset;
    logic [31:0] rdata;
    done = 1'b0;
    started_in_reset = !core_rst_n;
    core_release_seen = 1'b0;
    if (reg_ack) begin
      fail("acknowledge high before a request");
    end
    reg_reset_seen = 1'b0;
    start(write, addr, wdata);
    cycles = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      if (reg_reset_seen) begin
        cut_valid = 1'b1;
        cut_write = cur_write;
        cut_addr = cur_addr;
        cut_wdata = cur_wdata;
        if (write && addr >= 16'h1000 && addr <= 16'h11FF) begin
          counter_known[addr] = 1'b0;
        end
        reg_req = 1'b0;
        active = 1'b0;
        cuts++;
        return;
      end
      if (!core_rst_n) begin
        cycles = 0;
      end else begin
        cycles++;
      end
      if (cycles > 300) begin
        fail($sformatf("no acknowledge for 0x%04x: port states %0d and %0d, counter waits %b, bank pending %b %b",
          addr, u_reg_slave.state, u_reg_core.state, u_reg_bus.counter_wait, g_bank[0].u_counter_bank.pending, g_bank[1].u_counter_bank.pending));
        reg_req = 1'b0;
        active = 1'b0;
        return;
      end
    end
    if (started_in_reset && !core_release_seen) begin
      fail("request made in core reset acknowledged before the reset ended");
    end
    if (started_in_reset) begin
      waits++;
    end
    rdata = reg_rdata;
    check_answer(rdata);
    acks++;
    done = 1'b1;

    // Hold the request a little, then release it; a register reset ends
    // the handshake at once
    repeat ($urandom_range(0, 2)) begin
      @(negedge reg_clk);
      if (!reg_reset_seen && (!reg_ack || reg_rdata != rdata)) begin
        fail("acknowledge or data moved while the request was held");
      end
    end
    reg_req = 1'b0;
    active = 1'b0;
    while (reg_ack) begin
      if (!reg_reset_seen && reg_rdata != rdata) begin
        fail("data moved while the acknowledge was high");
      end
      @(negedge reg_clk);
    end
  endtask

  task automatic pulse_reg_reset(int unsigned length);
    reg_rst_n = 1'b0;
    repeat (length) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  function automatic logic [15:0] random_address();
    int unsigned pick;
    pick = $urandom_range(0, 99);
    if (pick < 15) begin
      return 16'h0000;
    end
    if (pick < 20) begin
      return 16'h0001;
    end
    if (pick < 25) begin
      case ($urandom_range(0, 3))
        0: return 16'h0002;
        1: return 16'h1200;
        2: return 16'h6000;
        default: return 16'hFFFF;
      endcase
    end
    if (pick < 60) begin
      return 16'(32'h2000 + 32'h1000 * $urandom_range(0, 3) + $urandom_range(0, 7));
    end
    case ($urandom_range(0, 3))
      0: return 16'h1005;
      1: return 16'h1014;
      2: return 16'h1083;
      default: return 16'h1182;
    endcase
  endfunction

  // Inject resets of either domain at random times
  bit inject;

  initial begin
    forever begin
      @(negedge reg_clk);
      if (inject && $urandom_range(0, 599) == 0) begin
        pulse_reg_reset($urandom_range(1, 3));
      end
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (inject && $urandom_range(0, 2999) == 0) begin
        core_rst_n = 1'b0;
        repeat ($urandom_range(1, 40)) @(negedge core_clk);
        forget_counters();
        core_rst_n = 1'b1;
      end
    end
  end

  bit done;
  logic [15:0] address;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("reg_port_tb: seed %0d", seed);
    errors = 0;
    acks = 0;
    cuts = 0;
    waits = 0;
    inject = 1'b0;
    active = 1'b0;
    cut_valid = 1'b0;
    performed_valid = 1'b0;
    lane_accesses = 0;
    stat_event = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    forget_counters();
    repeat (4) @(negedge reg_clk);

    // Requests made while the core domain is in reset wait for its end.
    // The counter read is the first after the core reset, so it must not
    // show the unknown memory.
    $display("reg_port_tb: requests during the core reset");
    reg_rst_n = 1'b1;
    fork
      begin
        access(1'b0, 16'h0000, 0, done);
        access(1'b0, 16'h1083, 0, done);
        access(1'b0, 16'h0001, 0, done);
      end
      begin
        repeat (30) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join

    // Count events, read and clear
    $display("reg_port_tb: counts, reads and clears");
    drive_events(9'h005, 300, 2);
    drive_events(9'h014, 6, 65);
    drive_events(9'h182, 40, 6);
    repeat (5) @(negedge core_clk);
    access(1'b0, 16'h1005, 0, done);
    access(1'b0, 16'h1014, 0, done);
    access(1'b0, 16'h1182, 0, done);
    access(1'b1, 16'h1014, 32'hFFFF_FFFF, done);
    access(1'b0, 16'h1014, 0, done);
    access(1'b0, 16'h0001, 0, done);

    // A read in the first cycle after a core reset sees none of the old counts
    $display("reg_port_tb: counter read across a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      access(1'b0, 16'h1005, 0, done);
      begin
        repeat (20) @(negedge core_clk);
        forget_counters();
        core_rst_n = 1'b1;
      end
    join
    access(1'b0, 16'h1182, 0, done);

    // Cut a counter read by a register reset, then ask for a lane register
    // in the first cycle after that reset
    $display("reg_port_tb: register reset during counter reads");
    drive_events(9'h005, 50, 1);
    for (int trial = 0; trial < 40; trial++) begin
      fork
        access(1'b0, 16'h1005, 0, done);
        begin
          repeat ($urandom_range(1, 60)) @(negedge reg_clk);
          pulse_reg_reset($urandom_range(1, 3));
        end
      join
      access(1'b0, 16'(32'h2000 + 32'h1000 * (trial % 4) + trial), 0, done);
      if (!done) begin
        fail("lane read after a register reset was not answered");
      end
    end

    // Random traffic with resets of either domain
    $display("reg_port_tb: random traffic with resets");
    inject = 1'b1;
    for (int t = 0; t < TRANSACTIONS; t++) begin
      repeat ($urandom_range(0, 3)) @(negedge reg_clk);
      while (!reg_rst_n) begin
        @(negedge reg_clk);
      end
      address = random_address();
      access($urandom_range(0, 2) == 0, address, $urandom, done);
      if (t % 500 == 0) begin
        $display("reg_port_tb: %0d transactions, %0d answered, %0d cut, %0d waited for the core reset", t, acks, cuts, waits);
      end
    end
    inject = 1'b0;

    $display("reg_port_tb: %0d answered, %0d cut by a register reset, %0d waited for a core reset, %0d lane accesses",
      acks, cuts, waits, lane_accesses);
    if (errors == 0 && cuts > 20 && waits > 3) begin
      $display("reg_port_tb: PASS");
    end else begin
      $display("reg_port_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
