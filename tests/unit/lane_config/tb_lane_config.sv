// Lane register unit test
`timescale 1ns / 1ps

module tb_lane_config;

  localparam int REQUESTS = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_clk = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        lane_lock = 1'b1;
  logic        status_boundary_locked = 1'b1;
  logic        status_slot_map_valid = 1'b1;
  logic [3:0]  status_offset = 4'd7;
  logic [1:0]  status_slot0 = 2'd2;
  logic [3:0]  status_port_sync = 4'b1011;
  logic        stopped = 1'b0;
  logic [3:0]  an_complete = 4'b0110;
  logic [63:0] an_partner = 64'h1234_d801_0000_9c01;
  logic [7:0]  port_speed = 8'b10_01_00_10;
  logic [35:0] buffer_fill = {9'd300, 9'd17, 9'd0, 9'd511};
  logic        qusgmii;
  logic [17:0] link_timer;
  logic        run;
  logic        soft_reset;
  logic [3:0]  an_enable;
  logic [7:0]  forced_speed;
  logic [3:0]  an_restart;
  logic [63:0] an_advert;

  pcs_lane_csr u_csr (.*);

  // core_clk at 8 ns and the lane clock slightly slower
  always #4 clk = ~clk;
  always #4.0003 lane_clk = ~lane_clk;

  // Register model, as the specification's lane register table gives it
  logic        model_qusgmii;
  logic [17:0] model_link_timer;
  logic        model_run;
  logic        model_soft_reset;
  logic [3:0]  model_an_enable;
  logic [7:0]  model_forced_speed;
  logic [63:0] model_an_advert;
  logic [3:0]  model_an_restart;

  int checks = 0;
  int failures = 0;
  int writes = 0;
  int reads = 0;
  int cycle = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) $display("lane_config: FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  task automatic model_reset();
    model_qusgmii = 1'b0;
    model_link_timer = 18'd200000;
    model_run = 1'b1;
    model_soft_reset = 1'b0;
    model_an_enable = 4'hF;
    model_forced_speed = 8'hAA;
    model_an_advert = {4{16'h4001}};
    model_an_restart = 4'h0;
  endtask

  // Apply a write that the last rising edge took
  task automatic model_write(logic [11:0] addr, logic [31:0] data);
    int p;
    model_an_restart = 4'h0;
    case (addr)
      12'h000: model_qusgmii = data[0];
      12'h001: model_link_timer = data[17:0];
      12'h003: begin
        model_run = data[0];
        model_soft_reset = data[1];
      end
      default: begin
        if (addr[11:4] >= 8'd1 && addr[11:4] <= 8'd4) begin
          p = int'(addr[11:4]) - 1;
          if (addr[3:0] == 4'h0) begin
            model_forced_speed[2*p +: 2] = data[1:0];
            model_an_enable[p] = data[2];
            model_an_restart[p] = data[3];
          end else if (addr[3:0] == 4'h2) begin
            model_an_advert[16*p +: 16] = data[15:0];
          end
        end
      end
    endcase
  endtask

  // Expected read data of an address, from the model and the status inputs
  function automatic logic [31:0] model_read(logic [11:0] addr);
    logic [31:0] value;
    int p;
    value = '0;
    case (addr)
      12'h000: value[0] = model_qusgmii;
      12'h001: value[17:0] = model_link_timer;
      12'h002: value[9:0] = {lane_lock, stopped, status_slot0, status_offset, status_slot_map_valid,
                             status_boundary_locked};
      12'h003: value[1:0] = {model_soft_reset, model_run};
      default: begin
        if (addr[11:4] >= 8'd1 && addr[11:4] <= 8'd4) begin
          p = int'(addr[11:4]) - 1;
          case (addr[3:0])
            4'h0: value[2:0] = {model_an_enable[p], model_forced_speed[2*p +: 2]};
            4'h1: value[4:0] = {port_speed[2*p +: 2], an_partner[16*p+15], an_complete[p], status_port_sync[p]};
            4'h2: value[15:0] = model_an_advert[16*p +: 16];
            4'h3: value[15:0] = an_partner[16*p +: 16];
            4'h4: value[8:0] = buffer_fill[9*p +: 9];
            default: value = '0;
          endcase
        end
      end
    endcase
    return value;
  endfunction

  // Compare every configuration output with the model
  task automatic check_outputs(string when);
    check(qusgmii == model_qusgmii, $sformatf("%s: qusgmii %0d, expected %0d", when, qusgmii, model_qusgmii));
    check(link_timer == model_link_timer,
          $sformatf("%s: link_timer %0d, expected %0d", when, link_timer, model_link_timer));
    check(run == model_run && soft_reset == model_soft_reset,
          $sformatf("%s: run %0d reset %0d, expected %0d %0d", when, run, soft_reset, model_run, model_soft_reset));
    check(an_enable == model_an_enable,
          $sformatf("%s: an_enable %h, expected %h", when, an_enable, model_an_enable));
    check(forced_speed == model_forced_speed,
          $sformatf("%s: forced_speed %h, expected %h", when, forced_speed, model_forced_speed));
    check(an_advert == model_an_advert,
          $sformatf("%s: an_advert %h, expected %h", when, an_advert, model_an_advert));
    check(an_restart == model_an_restart,
          $sformatf("%s: an_restart %b, expected %b", when, an_restart, model_an_restart));
  endtask

  // Pick an address: every register of the table, and some that are unused
  function automatic logic [11:0] pick_address();
    int choice;
    choice = $urandom_range(0, 31);
    if (choice < 4) return 12'(choice);
    if (choice < 24) return 12'(16 * $urandom_range(1, 4) + $urandom_range(0, 4));
    if (choice < 28) return 12'(16 * $urandom_range(1, 4) + $urandom_range(5, 15));
    if (choice < 30) return 12'($urandom_range(4, 15));
    return 12'($urandom_range(80, 4095));
  endfunction

  // Drive requests 1 ns after the rising edge, as the bank's registers do, and check the
  // outputs 1 ns after each rising edge and 1 ns before the next
  initial begin
    logic [11:0] addr;
    logic [31:0] data;
    bit          write;
    int          gap;
    bit          taken_write;
    logic [11:0] taken_addr;
    logic [31:0] taken_data;
    logic [31:0] expected_rdata;
    int          ack_due;
    int          next_request;

    model_reset();
    repeat (4) @(posedge clk);
    #1;
    check_outputs("in reset");
    rst_n = 1'b1;
    lane_rst_n = 1'b1;

    // Let the status words cross before the first read
    repeat (40) @(posedge clk);
    $display("lane_config: %0d requests at random gaps, outputs checked twice a cycle", REQUESTS);
    next_request = cycle + 1;
    ack_due = -1;
    taken_write = 1'b0;
    taken_addr = '0;
    taken_data = '0;
    expected_rdata = '0;
    while (reads + writes < REQUESTS || ack_due >= cycle) begin
      @(posedge clk);
      cycle++;
      #1;

      // The edge took the request driven in the cycle before
      model_an_restart = 4'h0;
      if (csr_req) begin
        if (csr_write) begin
          model_write(csr_addr, csr_wdata);
        end
        taken_write = csr_write;
        taken_addr = csr_addr;
        taken_data = csr_wdata;
        ack_due = cycle + 1;
      end
      if (cycle == ack_due) begin
        expected_rdata = taken_write ? 32'd0 : model_read(taken_addr);
      end
      check_outputs("after the edge");
      check(csr_ack == (cycle == ack_due), $sformatf("csr_ack %0d, expected %0d", csr_ack, cycle == ack_due));
      check(csr_rdata == ((cycle == ack_due) ? expected_rdata : 32'd0),
            $sformatf("csr_rdata %h, expected %h (%s of %h)", csr_rdata,
                      (cycle == ack_due) ? expected_rdata : 32'd0, taken_write ? "write" : "read", taken_addr));

      // Send the next request once the last one is answered
      csr_req = 1'b0;
      if (cycle >= next_request && ack_due < cycle && reads + writes < REQUESTS) begin
        addr = pick_address();
        write = $urandom_range(0, 1);
        data = $urandom();
        csr_req = 1'b1;
        csr_write = write;
        csr_addr = addr;
        csr_wdata = data;
        if (write) writes++;
        else reads++;
        gap = ($urandom_range(0, 3) == 0) ? $urandom_range(4, 20) : $urandom_range(3, 4);
        next_request = cycle + gap;
      end

      // Registers hold until the next rising edge
      #6;
      check_outputs("before the edge");
    end

    $display("lane_config: %0d writes, %0d reads, %0d checks, %0d failed", writes, reads, checks, failures);
    if (failures != 0) $fatal(1, "lane_config: FAIL");
    $display("lane_config: PASS");
    $finish;
  end

endmodule
