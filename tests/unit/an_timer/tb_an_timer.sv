// Link timer unit test
`timescale 1ns / 1ps

module tb_an_timer;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b1;
  logic        restart = 1'b0;
  logic [15:0] advert = 16'h4001;
  logic [17:0] link_timer = 18'd16;
  logic        sync = 1'b1;
  logic        config_valid = 1'b0;
  logic [15:0] config_word = '0;
  logic        idle_valid = 1'b0;
  logic        send_config;
  logic [15:0] send_word;
  logic [1:0]  speed;
  logic        complete;
  logic [15:0] partner;
  logic        event_restart;

  pcs_an u_an (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .forced_speed(2'b10),
    .restart(restart),
    .advert(advert),
    .link_timer(link_timer),
    .sync(sync),
    .config_valid(config_valid),
    .config_word(config_word),
    .idle_valid(idle_valid),
    .send_config(send_config),
    .send_word(send_word),
    .speed(speed),
    .complete(complete),
    .partner(partner),
    .event_restart(event_restart)
  );

  always #4 clk = ~clk;

  localparam logic [15:0] ACK = 16'h4000;

  // Timer values: every value of bits 1:0 at three sizes, the default and the largest
  localparam int TIMERS [14] = '{16, 17, 18, 19, 301, 302, 303, 304, 4097, 4098, 4099, 4100, 200000, 262143};

  // Edges so far; outputs read at a falling edge hold the state after the last one
  int edge_count = 0;
  int restarts_seen = 0;
  int checks = 0;
  int failures = 0;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n && event_restart) restarts_seen++;
  end

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) $display("an_timer: FAIL %s", what);
    end
  endfunction

  // Wait for a falling edge at which the condition holds, and return the last rising edge
  task automatic wait_state(input string what, input int limit, input int kind, input logic [15:0] value,
                            output int at);
    int waited;
    waited = 0;
    at = -1;
    forever begin
      @(negedge clk);
      case (kind)
        0: if (send_word == value) at = edge_count;
        1: if (partner == value) at = edge_count;
        2: if (!send_config) at = edge_count;
        3: if (complete) at = edge_count;
        default: if (send_config) at = edge_count;
      endcase
      if (at >= 0) return;
      waited++;
      if (waited > limit) begin
        check(1'b0, $sformatf("%s not reached within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Send one configuration word or idle from the partner in the next cycle
  task automatic partner_word(input logic [15:0] word);
    config_valid <= 1'b1;
    config_word <= word;
    @(negedge clk);
    config_valid <= 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic partner_idle();
    idle_valid <= 1'b1;
    @(negedge clk);
    idle_valid <= 1'b0;
    @(negedge clk);
  endtask

  // Send words in the background until told to stop
  bit   partner_on = 1'b0;
  bit   partner_idles = 1'b0;
  logic [15:0] partner_value;

  initial begin
    forever begin
      @(negedge clk);
      if (partner_on) begin
        if (partner_idles) partner_idle();
        else partner_word(partner_value);
      end
    end
  end

  // Negotiate once with the partner's word and time each state
  task automatic negotiate(input int timer, input logic [15:0] word, input string how);
    int restart_edge;
    int ability_edge;
    int complete_ack_edge;
    int idle_edge;
    int link_edge;
    int zero_edge;
    int passed_edge;
    string label;
    label = $sformatf("LINK_TIMER %0d, %s", timer, how);
    passed_edge = restarts_seen;

    // Restart by request, by a loss of sync or by the partner's word 0
    @(negedge clk);
    link_timer <= 18'(timer);
    partner_on <= 1'b0;
    partner_idles <= 1'b0;
    repeat (8) @(negedge clk);
    if (how == "restart") begin
      restart <= 1'b1;
      repeat (3) @(negedge clk);
      restart <= 1'b0;
    end else begin
      sync <= 1'b0;
      repeat (5) @(negedge clk);
      sync <= 1'b1;
    end
    restart_edge = edge_count;
    check(send_config && send_word == 16'd0, $sformatf("%s: no word 0 after the restart", label));

    // Word 0 for the link timer, then the ability
    wait_state({label, ": ability"}, timer + 40, 0, advert & ~ACK, ability_edge);
    check(ability_edge - restart_edge == timer + 1,
          $sformatf("%s: word 0 for %0d cycles after the last restart edge, expected %0d",
                    label, ability_edge - restart_edge, timer + 1));

    // The partner's ability, then its acknowledge
    partner_value <= word;
    partner_on <= 1'b1;
    wait_state({label, ": acknowledge"}, 200, 0, advert | ACK, passed_edge);
    partner_value <= word | ACK;
    wait_state({label, ": complete acknowledge"}, 200, 1, word | ACK, complete_ack_edge);

    // Acknowledge for the link timer, then idles
    wait_state({label, ": idle detect"}, timer + 40, 2, '0, idle_edge);
    check(idle_edge - complete_ack_edge == timer + 1,
          $sformatf("%s: acknowledge for %0d cycles after the partner's word was taken, expected %0d",
                    label, idle_edge - complete_ack_edge, timer + 1));
    partner_idles <= 1'b1;
    wait_state({label, ": link"}, timer + 40, 3, '0, link_edge);
    check(link_edge - idle_edge == timer + 1,
          $sformatf("%s: idle detect for %0d cycles, expected %0d", label, link_edge - idle_edge, timer + 1));
    @(negedge clk);
    check(speed == word[11:10], $sformatf("%s: speed %0d after completion, expected %0d", label, speed, word[11:10]));
    $display("an_timer: %s: word 0 %0d, acknowledge %0d, idle detect %0d cycles", label,
             ability_edge - restart_edge, idle_edge - complete_ack_edge, link_edge - idle_edge);

    // The partner's word 0 restarts from idle detect as well
    partner_idles <= 1'b0;
    partner_on <= 1'b0;
    repeat (8) @(negedge clk);
    restart <= 1'b1;
    @(negedge clk);
    restart <= 1'b0;
    wait_state({label, ": ability again"}, timer + 40, 0, advert & ~ACK, passed_edge);
    partner_value <= word;
    partner_on <= 1'b1;
    wait_state({label, ": acknowledge again"}, 200, 0, advert | ACK, passed_edge);
    partner_value <= word | ACK;
    wait_state({label, ": idle detect again"}, timer + 400, 2, '0, passed_edge);
    partner_value <= 16'd0;
    wait_state({label, ": restart by word 0"}, 200, 4, '0, zero_edge);
    partner_on <= 1'b0;
    wait_state({label, ": ability after word 0"}, timer + 40, 0, advert & ~ACK, ability_edge);
    check(ability_edge - zero_edge == timer + 1,
          $sformatf("%s: word 0 for %0d cycles after the partner's word 0, expected %0d",
                    label, ability_edge - zero_edge, timer + 1));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    $display("an_timer: %0d timer values, each timed state measured from the rising edge that enters it", $size(TIMERS));
    foreach (TIMERS[i]) begin
      negotiate(TIMERS[i], 16'h8001 | 16'(i << 1) | ((i % 3 == 2) ? 16'h0400 : 16'h0800), (i % 2 == 0) ? "restart" : "sync loss");
    end
    check(restarts_seen >= 3 * $size(TIMERS), $sformatf("%0d restart events for %0d restarts", restarts_seen, 3 * $size(TIMERS)));
    $display("an_timer: %0d checks, %0d failed", checks, failures);
    if (failures != 0) $fatal(1, "an_timer: FAIL");
    $display("an_timer: PASS");
    $finish;
  end

endmodule
