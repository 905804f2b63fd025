// Lane core-side unit testbench
`timescale 1ns / 1fs

module tb_lane_core;
  import pcs_pkg::*;

  // Frame record shared by the writer model and the scoreboard
  class frame_t;
    byte unsigned bytes[$];
    int           length;
    bit           optional;
    bit           written;
    bit           expect_error;
    bit           restart_open;
    bit           early;
    int           copies;
    int           start_addr;
    longint       start_tod;
    logic [31:0]  stamp;
  endclass

  localparam real CORE_HALF = 4.0;
  localparam logic [15:0] PARTNER_1000 = 16'h9801;
  localparam logic [15:0] PARTNER_100 = 16'h9401;

  // Run options
  bit     lane_slow;
  bit     qusgmii;
  real    lane_half;
  int     errors;
  longint cycle;

  logic core_clk;
  logic lane_free_clk;
  logic lane_run;
  logic lane_clk;
  logic core_rst_n;

  // Lane side of the buffers, driven by the writer model
  logic [3:0]   ram_write_enable;
  logic [31:0]  ram_write_addr;
  logic [63:0]  ram_write_data;
  logic [35:0]  wr_ptr_gray;
  logic [3:0]   sof_toggle;
  logic [1:0]   heartbeat_gray;

  // Core side
  logic [3:0]   read_enable;
  logic [31:0]  read_addr;
  logic [63:0]  read_data;
  logic [35:0]  rd_ptr_gray;
  logic [31:0]  gmii_rxd;
  logic [3:0]   gmii_rx_dv;
  logic [3:0]   gmii_rx_er;
  logic [3:0]   gmii_rx_ce;
  logic [127:0] gmii_rx_ts;
  logic         stopped;
  logic [35:0]  buffer_fill;
  logic [3:0]   port_in_sync;
  logic [3:0]   config_valid;
  logic [63:0]  config_word;
  logic [3:0]   idle_valid;
  logic [127:0] rx_stat_event;
  logic [31:0]  tod;

  logic [3:0]   an_enable;
  logic [7:0]   forced_speed;
  logic [3:0]   an_restart;
  logic [3:0]   an_send_config;
  logic [63:0]  an_send_word;
  logic [7:0]   port_speed;
  logic [3:0]   an_complete;
  logic [3:0]   an_negotiating;
  logic [63:0]  an_partner;
  logic [3:0]   an_event_restart;

  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         qusgmii_reg;
  logic [17:0]  link_timer;
  logic         run;
  logic         soft_reset;
  logic [63:0]  an_advert;

  // Lane side of the buffers, driven by the port writers in the line cases
  string        case_name;
  bit           line_writers;
  logic         writer_rst_n;
  logic [47:0]  line_now;
  logic [47:0]  line_ahead;
  logic [3:0]   port_write_enable;
  logic [31:0]  port_write_addr;
  logic [63:0]  port_write_data;
  logic [35:0]  port_wr_ptr_gray;
  logic [3:0]   port_sof_toggle;

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    lane_free_clk = 1'b0;
    #(1.37);
    forever #(lane_half) lane_free_clk = ~lane_free_clk;
  end

  // Gate the lane clock only while it is low, as the kit's gate does
  logic lane_clk_enable;

  always @(negedge lane_free_clk) begin
    lane_clk_enable <= lane_run;
  end

  assign lane_clk = lane_free_clk && lane_clk_enable;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  assign tod = 32'(cycle);

  // Units under test
  for (genvar p = 0; p < 4; p++) begin : g_ram
    pcs_buffer_ram u_ram (
      .write_clk(lane_clk),
      .write_enable(line_writers ? port_write_enable[p] : ram_write_enable[p]),
      .write_addr(line_writers ? port_write_addr[8*p+7:8*p] : ram_write_addr[8*p+7:8*p]),
      .write_data(line_writers ? port_write_data[16*p+15:16*p] : ram_write_data[16*p+15:16*p]),
      .read_clk(core_clk),
      .read_enable(read_enable[p]),
      .read_addr(read_addr[8*p+7:8*p]),
      .read_data(read_data[16*p+15:16*p])
    );
  end

  pcs_lane_rxcore u_rxcore (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .heartbeat_gray(heartbeat_gray),
    .wr_ptr_gray(line_writers ? port_wr_ptr_gray : wr_ptr_gray),
    .sof_toggle(line_writers ? port_sof_toggle : sof_toggle),
    .tod(tod),
    .qusgmii(qusgmii_reg),
    .port_speed(port_speed),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(read_data),
    .rd_ptr_gray(rd_ptr_gray),
    .gmii_rxd(gmii_rxd),
    .gmii_rx_dv(gmii_rx_dv),
    .gmii_rx_er(gmii_rx_er),
    .gmii_rx_ce(gmii_rx_ce),
    .gmii_rx_ts(gmii_rx_ts),
    .stopped(stopped),
    .buffer_fill(buffer_fill),
    .port_in_sync(port_in_sync),
    .config_valid(config_valid),
    .config_word(config_word),
    .idle_valid(idle_valid),
    .an_event_restart(an_event_restart),
    .rx_stat_event(rx_stat_event)
  );

  for (genvar p = 0; p < 4; p++) begin : g_an
    pcs_an u_an (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .enable(an_enable[p]),
      .forced_speed(forced_speed[2*p+1:2*p]),
      .restart(an_restart[p]),
      .advert(an_advert[16*p+15:16*p]),
      .link_timer(link_timer),
      .sync(port_in_sync[p]),
      .config_valid(config_valid[p]),
      .config_word(config_word[16*p+15:16*p]),
      .idle_valid(idle_valid[p]),
      .send_config(an_send_config[p]),
      .send_word(an_send_word[16*p+15:16*p]),
      .speed(port_speed[2*p+1:2*p]),
      .complete(an_complete[p]),
      .negotiating(an_negotiating[p]),
      .partner(an_partner[16*p+15:16*p]),
      .event_restart(an_event_restart[p])
    );
  end

  pcs_lane_csr u_csr (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .lane_lock(1'b1),
    .status_boundary_locked(1'b1),
    .status_slot_map_valid(1'b1),
    .status_offset(4'd3),
    .status_slot0(2'd1),
    .status_port_sync(4'hF),
    .stopped(stopped),
    .an_complete(an_complete),
    .an_partner(an_partner),
    .port_speed(port_speed),
    .buffer_fill(buffer_fill),
    .qusgmii(qusgmii_reg),
    .link_timer(link_timer),
    .run(run),
    .soft_reset(soft_reset),
    .an_enable(an_enable),
    .forced_speed(forced_speed),
    .an_restart(an_restart),
    .an_advert(an_advert)
  );

  for (genvar p = 0; p < 4; p++) begin : g_writer
    pcs_rx_port u_port (
      .clk(lane_clk),
      .datapath_rst_n(writer_rst_n),
      .pointer_rst_n(writer_rst_n),
      .datapath_active(writer_rst_n),
      .qusgmii(qusgmii_reg),
      .speed(port_speed[2*p+1:2*p]),
      .negotiating(an_negotiating[p]),
      .rd_ptr_gray(rd_ptr_gray[9*p+8:9*p]),
      .group(line_now[12*p+11:12*p]),
      .group_next(line_ahead[12*p+11:12*p]),
      .write_enable(port_write_enable[p]),
      .write_addr(port_write_addr[8*p+7:8*p]),
      .write_data(port_write_data[16*p+15:16*p]),
      .wr_ptr_gray(port_wr_ptr_gray[9*p+8:9*p]),
      .sof_toggle(port_sof_toggle[p])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane writer model: one code group entry a lane cycle a port, commits the
  // pointer three cycles after the write, removes /I2/ pairs at the high mark
  // and writes only the kept copies inside 10 and 100 Mb/s frames.

  logic [15:0] line_entry[4][$];
  int          line_hold[4][$];
  frame_t      line_frame[4][$];
  frame_t      expect_frames[4][$];
  bit          writer_active;
  bit          writer_no_sync;
  bit          writer_stall;
  int          hold_left[4];
  int          idle_phase[4];
  bit          deleted_ahead[4];
  logic [8:0]  write_ptr[4];
  logic [8:0]  commit_pipe[4][4];
  logic [8:0]  read_gray_lane[4][2];
  int          sent_deletes[4];
  int          sent_code_errors[4];
  int          sent_sync_losses[4];
  int          expected_cuts[4];

  function automatic logic [8:0] to_gray(input logic [8:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] g);
    logic [8:0] b;
    b[8] = g[8];
    for (int i = 7; i >= 0; i--) begin
      b[i] = b[i + 1] ^ g[i];
    end
    return b;
  endfunction

  function automatic logic [15:0] ctrl(input logic [7:0] code);
    return {8'h01, code};
  endfunction

  function automatic logic [15:0] data(input logic [7:0] value);
    return {8'h00, value};
  endfunction

  always @(posedge lane_clk) begin
    heartbeat_gray <= writer_active ? {heartbeat_gray[0], ~heartbeat_gray[1]} : heartbeat_gray;
    for (int p = 0; p < 4; p++) begin
      logic [15:0] entry;
      logic [8:0]  fill;
      frame_t      record;
      bit          do_write;

      read_gray_lane[p][0] <= rd_ptr_gray[9*p+:9];
      read_gray_lane[p][1] <= read_gray_lane[p][0];
      commit_pipe[p][0] <= write_ptr[p];
      for (int i = 1; i < 4; i++) begin
        commit_pipe[p][i] <= commit_pipe[p][i - 1];
      end
      wr_ptr_gray[9*p+:9] <= to_gray(commit_pipe[p][3]);
      ram_write_enable[p] <= 1'b0;
      do_write = 1'b0;

      if (writer_stall) begin
        // Writes pause while the heartbeat runs on
      end else if (writer_active && hold_left[p] > 0) begin
        hold_left[p]--;
      end else if (writer_active && writer_no_sync) begin
        entry = 16'h0800 | 16'($urandom_range(0, 255));
        do_write = 1'b1;
      end else if (writer_active) begin
        fill = commit_pipe[p][3] - from_gray(read_gray_lane[p][1]);
        if (line_entry[p].size() == 0 || idle_phase[p] == 1) begin
          // Remove an idle pair at the high mark, else send /I2/. The flag of a removal
          // rides on the next entry, so one pair is written between two removals.
          if (idle_phase[p] == 0 && fill >= 9'(BUFFER_HIGH_MARK) && !deleted_ahead[p]) begin
            deleted_ahead[p] = 1'b1;
            hold_left[p] = 1;
          end else begin
            entry = idle_phase[p] == 0 ? ctrl(K28_5) : data(D16_2);
            idle_phase[p] = 1 - idle_phase[p];
            do_write = 1'b1;
          end
        end else begin
          entry = line_entry[p].pop_front();
          hold_left[p] = line_hold[p].pop_front() - 1;
          record = line_frame[p].pop_front();
          if (record != null) begin
            record.start_addr = int'(write_ptr[p][7:0]);
            record.start_tod = cycle;
            record.written = 1'b1;
          end
          // Mark every /S/ written, a false start included, as the write side does
          if (entry == ctrl(K27_7)) begin
            sof_toggle[p] <= ~sof_toggle[p];
          end
          do_write = 1'b1;
        end
      end

      if (do_write) begin
        if (deleted_ahead[p]) begin
          entry[ENTRY_IDLE_DELETED] = 1'b1;
          deleted_ahead[p] = 1'b0;
          sent_deletes[p]++;
        end
        if (entry[ENTRY_CODE_ERROR]) begin
          sent_code_errors[p]++;
        end
        ram_write_enable[p] <= 1'b1;
        ram_write_addr[8*p+:8] <= write_ptr[p][7:0];
        ram_write_data[16*p+:16] <= entry;
        write_ptr[p] <= write_ptr[p] + 9'd1;
      end
    end
  end

  // Queue an /I2/, because a /S/ starts a frame only right after an idle
  task automatic send_idle(input int p);
    line_entry[p].push_back(ctrl(K28_5));
    line_entry[p].push_back(data(D16_2));
    repeat (2) begin
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
  endtask

  // Queue a frame of the given length (bytes after the SFD) on a port
  task automatic send_frame(input int p, input int length, input int speed_div, input bit broadcast,
                            input bit multicast);
    frame_t record;
    int     hold;
    record = new();
    record.length = length;
    record.stamp = $urandom();
    hold = speed_div;
    send_idle(p);
    line_entry[p].push_back(ctrl(K27_7));
    line_hold[p].push_back(hold);
    line_frame[p].push_back(record);
    record.bytes.push_back(8'h55);
    for (int i = 0; i < 6; i++) begin
      logic [15:0] entry;
      entry = data(8'h55);
      if (qusgmii && i < 4) begin
        entry = data(record.stamp[8*i+:8]) | 16'h2000;
      end
      line_entry[p].push_back(entry);
      line_hold[p].push_back(hold);
      line_frame[p].push_back(null);
      record.bytes.push_back(8'h55);
    end
    line_entry[p].push_back(data(8'hD5));
    line_hold[p].push_back(hold);
    line_frame[p].push_back(null);
    record.bytes.push_back(8'hD5);
    for (int i = 0; i < length; i++) begin
      byte unsigned value;
      value = 8'($urandom());
      if (i < 6 && broadcast) begin
        value = 8'hFF;
      end else if (i == 0 && multicast) begin
        value = value | 8'h01;
      end else if (i == 0) begin
        value = value & 8'hFE;
      end
      line_entry[p].push_back(data(value));
      line_hold[p].push_back(hold);
      line_frame[p].push_back(null);
      record.bytes.push_back(value);
    end
    line_entry[p].push_back(ctrl(K29_7));
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
    line_entry[p].push_back(ctrl(K23_7));
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
    if ((length + 8) % 2 == 1) begin
      line_entry[p].push_back(ctrl(K23_7));
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
    expect_frames[p].push_back(record);
  endtask

  // Queue a frame that loses sync after the given number of bytes, then idles in sync
  task automatic send_sync_loss(input int p, input int bytes_before);
    frame_t record;
    record = new();
    record.length = bytes_before;
    record.expect_error = 1'b1;
    send_idle(p);
    line_entry[p].push_back(ctrl(K27_7));
    line_hold[p].push_back(1);
    line_frame[p].push_back(record);
    for (int i = 0; i < bytes_before + 8; i++) begin
      line_entry[p].push_back(data(i == 7 ? 8'hD5 : 8'h55));
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
    for (int i = 0; i < 12; i++) begin
      line_entry[p].push_back(16'h0800 | 16'($urandom_range(0, 255)));
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
    expect_frames[p].push_back(record);
    sent_sync_losses[p]++;
  endtask

  // Queue one data group outside a frame, then close the ordered set with /I2/
  task automatic send_false_carrier(input int p);
    line_entry[p].push_back(data(8'h4A));
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
    line_entry[p].push_back(data(8'h4A));
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
  endtask

  // Queue a /S/ straight after the previous frame's /T/ /R/, which is a false carrier
  task automatic send_false_start(input int p);
    line_entry[p].push_back(ctrl(K27_7));
    repeat (4) begin
      line_entry[p].push_back(data(8'h55));
    end
    line_entry[p].push_back(ctrl(K29_7));
    line_entry[p].push_back(ctrl(K23_7));
    repeat (7) begin
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
  endtask

  // Queue an idle whose second group carries a code error
  task automatic send_code_error(input int p);
    line_entry[p].push_back(ctrl(K28_5));
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
    line_entry[p].push_back(ctrl(K28_4) | 16'h0200);
    line_hold[p].push_back(1);
    line_frame[p].push_back(null);
  endtask

  // Queue a configuration set
  task automatic send_config(input int p, input logic [15:0] word, input bit second);
    line_entry[p].push_back(ctrl(K28_5));
    line_entry[p].push_back(data(second ? D2_2 : D21_5));
    line_entry[p].push_back(data(word[7:0]));
    line_entry[p].push_back(data(word[15:8]));
    repeat (4) begin
      line_hold[p].push_back(1);
      line_frame[p].push_back(null);
    end
  endtask

  task automatic wait_line_empty(input int p);
    while (line_entry[p].size() != 0) begin
      @(posedge lane_free_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Simple link partner on port 0: sends its word until it has seen our word
  // three times, then acknowledges, and goes idle once it has seen our
  // acknowledge three times and a few more sets have passed.

  logic [15:0] partner_word;
  bit          partner_active;

  task automatic partner_negotiate(input logic [15:0] word, input int zero_sets);
    logic [15:0] last_seen;
    int          seen;
    int          acked;
    bit          second;
    partner_word = word;
    seen = 0;
    acked = 0;
    second = 1'b0;
    last_seen = 16'hFFFF;
    partner_active = 1'b1;
    repeat (zero_sets) begin
      send_config(0, 16'h0000, second);
      second = !second;
      wait_line_empty(0);
    end
    while (acked < 12) begin
      logic [15:0] ours;
      ours = an_send_config[0] ? an_send_word[15:0] : 16'hFFFF;
      if (ours != 16'hFFFF && ours != 16'h0000 && (ours & 16'hBFFF) == (last_seen & 16'hBFFF)) begin
        seen++;
      end else begin
        seen = 0;
      end
      last_seen = ours;
      if (seen >= 3 && ours[14]) begin
        acked++;
      end
      send_config(0, seen >= 3 ? word | 16'h4000 : word, second);
      second = !second;
      wait_line_empty(0);
    end
    partner_active = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Far end of port 0 in the line cases. It sends code groups as the slot map
  // hands them to the writer: idles, Clause 37 configuration sets and frames with
  // every byte repeated at 10 and 100 Mb/s. Ports 1 to 3 send idles.

  localparam logic [15:0] FAR_1000 = 16'h9801;
  localparam logic [15:0] FAR_100 = 16'h9401;
  localparam logic [15:0] FAR_10 = 16'h9001;
  localparam int FAR_RESTART = 0;
  localparam int FAR_ABILITY = 1;
  localparam int FAR_COMPLETE = 2;
  localparam int FAR_IDLE_DETECT = 3;
  localparam int FAR_LINK_OK = 4;

  int          far_state;
  logic [15:0] far_word;
  logic [15:0] far_next_word;
  int          far_timer;
  int          far_seen;
  int          far_acked;
  logic [15:0] far_last_seen;
  bit          far_odd;
  bit          far_second;
  logic [11:0] far_groups[$];
  int          far_group_byte[$];
  bit          far_in_frame;
  frame_t      far_current;
  frame_t      far_queue[$];
  int          far_gap;
  bit          far_restart_pending;
  bit          far_leave_frame;
  frame_t      far_target;
  int          far_target_byte;
  bit          far_leaves_target;
  bit          far_at_target;
  int          far_frames;
  int          far_restarts;
  int          idle_odd[4];
  longint      complete_cycle = 0;

  // Note the cycle in which port 0 completes
  bit     early_case;
  longint far_aim = -1;
  bit     complete_last;

  always @(posedge core_clk) begin
    complete_last <= an_complete[0];
    if (an_complete[0] && !complete_last) complete_cycle <= cycle;
  end

  // Count marked /S/ entries of port 0 that are read after port 0 completes
  bit held_start[256];
  int held_read_after;

  always @(posedge lane_clk) begin
    if (line_writers && port_write_enable[0]) begin
      held_start[port_write_addr[7:0]] = port_write_data[ENTRY_CUT] && port_write_data[ENTRY_CTRL]
                                          && port_write_data[7:0] == K27_7;
    end
  end

  always @(posedge core_clk) begin
    if (line_writers && read_enable[0] && held_start[read_addr[7:0]]) begin
      held_start[read_addr[7:0]] = 1'b0;
      if (an_complete[0]) held_read_after++;
    end
  end

  function automatic int far_copies();
    return far_word[11:10] == 2'b10 ? 1 : (far_word[11:10] == 2'b01 ? 10 : 100);
  endfunction

  function automatic void far_restart();
    far_state = FAR_RESTART;
    far_timer = $urandom_range(300, 800);
    far_seen = 0;
    far_acked = 0;
    far_last_seen = 16'hFFFF;
    far_restarts++;
  endfunction

  function automatic void far_push(input logic [11:0] group, input int index);
    far_groups.push_back(group);
    far_group_byte.push_back(index);
  endfunction

  // Queue a frame with payload bytes after the SFD
  function automatic frame_t far_send(input int payload);
    frame_t record;
    record = new();
    record.length = payload;
    for (int i = 0; i < 7; i++) record.bytes.push_back(8'h55);
    record.bytes.push_back(8'hD5);
    for (int i = 0; i < payload; i++) record.bytes.push_back(8'($urandom()));
    far_queue.push_back(record);
    return record;
  endfunction

  // Start the next frame, with /S/ in place of its first byte, then /T/ /R/ and the /R/ that ends it even
  function automatic void far_start_frame();
    int copies;
    copies = far_copies();
    far_current = far_queue.pop_front();
    far_in_frame = 1'b1;
    far_frames++;
    far_current.copies = copies;
    far_current.early = early_case && (!an_complete[0] || cycle - complete_cycle < 20);
    expect_frames[0].push_back(far_current);
    far_push(ctrl(K27_7), 0);
    for (int c = 1; c < copies; c++) far_push(data(8'h55), 0);
    for (int b = 1; b < far_current.bytes.size(); b++) begin
      for (int c = 0; c < copies; c++) far_push(data(far_current.bytes[b]), b);
    end
    far_push(ctrl(K29_7), -1);
    far_push(ctrl(K23_7), -1);
    if (far_groups.size() % 2 == 1) far_push(ctrl(K23_7), -1);
    if (far_current == far_target) begin
      far_target_byte = far_leaves_target ? $urandom_range(1, far_current.bytes.size() - 1)
                                          : $urandom_range(0, far_current.bytes.size() - 2);
    end
  endfunction

  // Send one configuration set with the word of the far end's state
  function automatic void far_start_config();
    logic [15:0] ours;
    logic [15:0] word;
    ours = an_send_config[0] ? an_send_word[15:0] : 16'hFFFF;
    word = 16'h0000;
    if (far_state == FAR_ABILITY) begin
      if (ours != 16'hFFFF && ours != 16'h0000 && (ours & 16'hBFFF) == (far_last_seen & 16'hBFFF)) far_seen++;
      else far_seen = 0;
      far_last_seen = ours;
      if (far_seen >= 3 && ours[14]) far_acked++;
      word = far_seen >= 3 ? far_word | 16'h4000 : far_word;
      if (far_acked >= 3) begin
        far_state = FAR_COMPLETE;
        far_timer = $urandom_range(300, 800);
      end
    end else if (far_state == FAR_COMPLETE) begin
      word = far_word | 16'h4000;
    end
    far_push(ctrl(K28_5), -1);
    far_push(data(far_second ? D2_2 : D21_5), -1);
    far_push(data(word[7:0]), -1);
    far_push(data(word[15:8]), -1);
    far_second = !far_second;
  endfunction

  function automatic logic [11:0] far_end_group();
    logic [11:0] group;
    int          index;
    if (far_timer > 0) far_timer--;
    if (far_gap > 0) far_gap--;

    // Restart after our configuration sets once the frame on the line is over
    if (far_state == FAR_LINK_OK && an_send_config[0]) far_restart_pending = 1'b1;

    // Leave the frame at an even position for configuration sets, without /T/
    if (far_leave_frame && !far_odd) begin
      far_groups.delete();
      far_group_byte.delete();
      far_in_frame = 1'b0;
      far_leave_frame = 1'b0;
      far_word = far_next_word;
      far_restart();
    end

    // Choose what starts at an even position
    if (far_groups.size() == 0 && !far_odd) begin
      if (far_in_frame) begin
        far_in_frame = 1'b0;
        far_gap = $urandom_range(12, 16) * far_copies();
      end
      if (far_restart_pending && far_state == FAR_LINK_OK) begin
        far_restart_pending = 1'b0;
        far_word = far_next_word;
        far_restart();
      end
      if (far_state == FAR_RESTART && far_timer == 0) far_state = FAR_ABILITY;
      if (far_state == FAR_COMPLETE && far_timer == 0) begin
        far_state = FAR_IDLE_DETECT;
        far_timer = $urandom_range(300, 800);
      end
      // In early_partner the far end also waits for our idles, as Clause 37's idle match does
      if (far_state == FAR_IDLE_DETECT && far_timer == 0 && (!early_case || !an_send_config[0])) begin
        far_state = FAR_LINK_OK;
      end
      if (far_state == FAR_LINK_OK && !far_restart_pending && far_gap == 0 && far_queue.size() != 0
          && (far_aim < 0 || cycle >= far_aim)) begin
        far_start_frame();
      end else if (far_state <= FAR_COMPLETE) begin
        far_start_config();
      end else begin
        far_push(ctrl(K28_5), -1);
        far_push(data(D16_2), -1);
      end
    end

    group = far_groups.pop_front();
    index = far_group_byte.pop_front();
    if (far_in_frame && far_current == far_target && index == far_target_byte && !far_at_target) begin
      far_at_target = 1'b1;
      far_leave_frame = far_leaves_target;
    end
    far_odd = !far_odd;
    return group;
  endfunction

  function automatic logic [11:0] idle_group(input int p);
    idle_odd[p] = 1 - idle_odd[p];
    return idle_odd[p] == 1 ? ctrl(K28_5) : data(D16_2);
  endfunction

  always @(posedge lane_clk) begin
    if (line_writers) begin
      line_now <= line_ahead;
      line_ahead[11:0] <= far_end_group();
      for (int p = 1; p < 4; p++) begin
        line_ahead[12*p+:12] <= idle_group(p);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // GMII monitor and scoreboard, sampled on the core clock

  byte unsigned current[4][$];
  bit           current_er[4];
  bit           in_gmii_frame[4];
  bit           sfd_checked[4];
  int           good_frames[4];
  int           error_frames[4];
  int           octet_cycles[4];
  int           expected_bins[4][7];
  int           expected_broadcast[4];
  int           expected_multicast[4];
  int           expected_fragments[4];
  int           event_count[4][32];
  int           read_cycle[4][256];
  longint       first_delivery_after_restart;
  longint       restart_time;
  bit           watch_resume;
  int           latency_checks;
  int           stamp_checks;

  task automatic fail(input string message);
    $display("%t  FAIL %s", $realtime, message);
    errors++;
  endtask

  // Match a frame of the line cases. Frames arrive whole and in order, except one open at a
  // restart, which must end with rx_er after a run of its first bytes.
  int line_cut_frames;
  int line_whole_open;
  int line_copied;
  int line_lost;
  int early_copied;
  int early_whole;
  int early_cut;
  int early_dropped;

  function automatic bit starts_with(input byte unsigned whole[$], input byte unsigned part[$]);
    if (part.size() > whole.size()) return 1'b0;
    foreach (part[i]) begin
      if (part[i] != whole[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string first_bytes(input byte unsigned a[$]);
    string text;
    text = "";
    for (int i = 0; i < a.size() && i < 12; i++) text = {text, $sformatf(" %02h", a[i])};
    return text;
  endfunction

  task automatic finish_line_frame(input int p);
    frame_t head;
    if (expect_frames[p].size() == 0) begin
      fail($sformatf("port %0d: spurious frame of %0d bytes%s", p, current[p].size(), current_er[p] ? " with rx_er" : ""));
      current[p].delete();
      return;
    end
    // A frame that the far end started before this end completed, or within 20 cycles after,
    // may be dropped, cut or whole, but no copy may come out as a byte
    head = expect_frames[p].pop_front();
    while (head.early) begin
      byte unsigned copied[$];
      foreach (head.bytes[i]) begin
        for (int c = 0; c < head.copies; c++) copied.push_back(head.bytes[i]);
      end
      if (!current_er[p] && current[p] == head.bytes) begin
        good_frames[p]++;
        early_whole++;
      end else if (current_er[p] && starts_with(head.bytes, current[p])) begin
        error_frames[p]++;
        expected_cuts[p]++;
        early_cut++;
      end else if (!current_er[p] && current[p] == copied) begin
        good_frames[p]++;
        early_copied++;
        fail($sformatf("port %0d: frame of %0d bytes sent before completion delivered with its copies as %0d bytes", p,
                       head.bytes.size(), current[p].size()));
      end else if (current_er[p] && starts_with(copied, current[p])) begin
        error_frames[p]++;
        expected_cuts[p]++;
        early_copied++;
        fail($sformatf("port %0d: frame of %0d bytes sent before completion cut after %0d bytes of its copies", p,
                       head.bytes.size(), current[p].size()));
      end else begin
        early_dropped++;
        if (expect_frames[p].size() == 0) begin
          fail($sformatf("port %0d: frame of %0d bytes%s matches no frame sent, first bytes%s", p, current[p].size(),
                         current_er[p] ? " with rx_er" : "", first_bytes(current[p])));
          current[p].delete();
          return;
        end
        head = expect_frames[p].pop_front();
        continue;
      end
      current[p].delete();
      return;
    end
    if (head.restart_open) begin
      if (!current_er[p]) begin
        good_frames[p]++;
        if (current[p] == head.bytes) begin
          line_whole_open++;
          fail($sformatf("port %0d: frame of %0d bytes open at the restart delivered whole without rx_er", p,
                         head.bytes.size()));
        end else begin
          line_copied++;
          fail($sformatf("port %0d: frame of %0d bytes open at the restart delivered as %0d bytes without rx_er, first bytes%s",
                         p, head.bytes.size(), current[p].size(), first_bytes(current[p])));
        end
      end else begin
        error_frames[p]++;
        if (!head.expect_error) expected_cuts[p]++;
        if (!starts_with(head.bytes, current[p])) begin
          fail($sformatf("port %0d: frame of %0d bytes open at the restart ended with rx_er after %0d bytes that are not its first, first bytes%s",
                         p, head.bytes.size(), current[p].size(), first_bytes(current[p])));
        end else begin
          line_cut_frames++;
          $display("lane_core: frame of %0d bytes open at the restart ended with rx_er after %0d bytes", head.bytes.size(),
                   current[p].size());
        end
      end
    end else if (current_er[p]) begin
      error_frames[p]++;
      expected_cuts[p]++;
      fail($sformatf("port %0d: frame of %0d bytes ended with rx_er after %0d bytes", p, head.bytes.size(), current[p].size()));
    end else if (current[p] == head.bytes) begin
      good_frames[p]++;
    end else if (expect_frames[p].size() != 0 && current[p] == expect_frames[p][0].bytes) begin
      good_frames[p]++;
      line_lost++;
      void'(expect_frames[p].pop_front());
      fail($sformatf("port %0d: frame of %0d bytes lost without rx_er, the next one of %0d bytes delivered", p,
                     head.bytes.size(), current[p].size()));
    end else begin
      good_frames[p]++;
      fail($sformatf("port %0d: frame of %0d bytes delivered as %0d bytes, first difference %0d", p, head.bytes.size(),
                     current[p].size(), first_difference(head.bytes, current[p])));
    end
    current[p].delete();
  endtask

  task automatic finish_frame(input int p);
    frame_t head;
    if (line_writers) begin
      finish_line_frame(p);
      return;
    end
    if (current_er[p]) begin
      error_frames[p]++;
      if (expect_frames[p].size() == 0) begin
        fail($sformatf("port %0d: cut frame with nothing expected", p));
      end else begin
        head = expect_frames[p].pop_front();
        if (!head.optional && !head.expect_error) begin
          fail($sformatf("port %0d: frame of %0d bytes ended with rx_er", p, head.length));
        end
        if (!head.expect_error) begin
          expected_cuts[p]++;
        end
        if (current[p].size() < 72) begin
          expected_fragments[p]++;
        end
      end
    end else begin
      bit matched;
      matched = 1'b0;
      while (expect_frames[p].size() != 0 && !matched) begin
        head = expect_frames[p].pop_front();
        if (head.bytes == current[p]) begin
          matched = 1'b1;
        end else if (!head.optional) begin
          fail($sformatf("port %0d: frame of %0d bytes delivered as %0d bytes, first difference %0d", p,
                         head.length, current[p].size(), first_difference(head.bytes, current[p])));
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("port %0d: spurious frame of %0d bytes", p, current[p].size()));
      end else begin
        int length;
        good_frames[p]++;
        length = current[p].size() - 8;
        if (length < 64) expected_fragments[p]++;
        else if (length == 64) expected_bins[p][0]++;
        else if (length <= 127) expected_bins[p][1]++;
        else if (length <= 255) expected_bins[p][2]++;
        else if (length <= 511) expected_bins[p][3]++;
        else if (length <= 1023) expected_bins[p][4]++;
        else if (length <= 1518) expected_bins[p][5]++;
        else expected_bins[p][6]++;
        if (length >= 64 && all_ones(current[p])) begin
          expected_broadcast[p]++;
        end else if (length >= 64 && current[p][8][0]) begin
          expected_multicast[p]++;
        end
      end
    end
    current[p].delete();
  endtask

  function automatic bit all_ones(input byte unsigned a[$]);
    for (int i = 8; i < 14; i++) begin
      if (a[i] != 8'hFF) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(input byte unsigned a[$], input byte unsigned b[$]);
    for (int i = 0; i < a.size() && i < b.size(); i++) begin
      if (a[i] != b[i]) begin
        return i;
      end
    end
    return a.size() < b.size() ? a.size() : b.size();
  endfunction

  bit stopped_before;

  always @(posedge core_clk) begin
    stopped_before <= stopped;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (read_enable[p]) begin
        read_cycle[p][read_addr[8*p+:8]] = int'(cycle);
      end
      for (int i = 0; i < 32; i++) begin
        if (rx_stat_event[32*p+i]) begin
          event_count[p][i]++;
        end
      end
      if (core_rst_n && gmii_rx_ce[p]) begin
        if (gmii_rx_dv[p]) begin
          if (!in_gmii_frame[p]) begin
            frame_t head;
            in_gmii_frame[p] = 1'b1;
            current_er[p] = 1'b0;
            sfd_checked[p] = 1'b0;
            if (watch_resume && first_delivery_after_restart == 0) begin
              first_delivery_after_restart = cycle;
            end
            // Check the read-to-pin latency of the /S/ entry
            if (expect_frames[p].size() != 0) begin
              head = expect_frames[p][0];
              if (head.written && !head.optional) begin
                if (int'(cycle) - 1 - read_cycle[p][head.start_addr] != 2) begin
                  fail($sformatf("port %0d: /S/ read at %0d left at %0d", p, read_cycle[p][head.start_addr],
                                 cycle - 1));
                end
                latency_checks++;
              end
            end
          end
          if (stopped_before && !gmii_rx_er[p]) begin
            fail($sformatf("port %0d: byte delivered while stopped", p));
          end
          octet_cycles[p]++;
          current_er[p] |= gmii_rx_er[p];
          if (!gmii_rx_er[p]) begin
            current[p].push_back(gmii_rxd[8*p+:8]);
          end
          // Check the stamp from the SFD on
          if (!line_writers && !sfd_checked[p] && gmii_rxd[8*p+:8] == 8'hD5 && !gmii_rx_er[p] && expect_frames[p].size() != 0) begin
            frame_t head;
            head = expect_frames[p][0];
            sfd_checked[p] = 1'b1;
            if (!head.optional && !head.expect_error) begin
              if (qusgmii && gmii_rx_ts[32*p+:32] != head.stamp) begin
                fail($sformatf("port %0d: stamp %h, sent %h", p, gmii_rx_ts[32*p+:32], head.stamp));
              end
              if (!qusgmii && (longint'(gmii_rx_ts[32*p+:32]) < head.start_tod
                               || longint'(gmii_rx_ts[32*p+:32]) > head.start_tod + 5)) begin
                fail($sformatf("port %0d: stamp %0d for /S/ written at %0d", p, gmii_rx_ts[32*p+:32],
                               head.start_tod));
              end
              stamp_checks++;
            end
          end
        end else if (in_gmii_frame[p]) begin
          in_gmii_frame[p] = 1'b0;
          finish_frame(p);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access

  task automatic csr_access(input bit write, input logic [11:0] addr, input logic [31:0] value,
                            output logic [31:0] result);
    @(negedge core_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = value;
    @(negedge core_clk);
    csr_req = 1'b0;
    if (csr_ack) begin
      fail("acknowledge one cycle after the request");
    end
    @(negedge core_clk);
    if (!csr_ack) begin
      fail($sformatf("no acknowledge two cycles after the request to %h", addr));
    end
    result = csr_rdata;
    @(negedge core_clk);
    if (csr_ack) begin
      fail("acknowledge longer than one cycle");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stop the lane clock in the middle of the frames on every port

  task automatic stop_and_restart(input bit by_reset, input bit drain_first);
    int      detect;
    // Every frame not yet delivered may be lost or cut
    for (int p = 0; p < 4; p++) begin
      foreach (expect_frames[p][i]) begin
        expect_frames[p][i].optional = 1'b1;
      end
    end
    // Let the readers drain to the write pointer inside their frames before the flag
    if (drain_first) begin
      writer_stall = 1'b1;
      repeat (40) @(posedge lane_free_clk);
    end
    @(negedge lane_free_clk);
    if (by_reset) begin
      writer_active = 1'b0;
    end else begin
      lane_run = 1'b0;
    end
    @(posedge lane_free_clk);
    detect = 0;
    while (!stopped) begin
      @(posedge core_clk);
      detect++;
      if (detect > 40) begin
        break;
      end
    end
    // The last lane edge was half a lane cycle before the count began
    detect++;
    $display("%t  lane %s, flagged after %0d core cycles", $realtime, by_reset ? "reset" : "stopped", detect);
    if (detect > 16) begin
      fail($sformatf("stop flagged %0d cycles after the last lane edge", detect));
    end

    // Lose what was on the line
    for (int p = 0; p < 4; p++) begin
      line_entry[p].delete();
      line_hold[p].delete();
      line_frame[p].delete();
      hold_left[p] = 0;
      idle_phase[p] = 0;
    end
    repeat (150) @(posedge core_clk);
    if (!stopped) begin
      fail("stop flag cleared while the lane was stopped");
    end

    // Restart: reset held, then a burst out of sync, then idles
    restart_time = cycle;
    first_delivery_after_restart = 0;
    writer_active = 1'b0;
    writer_stall = 1'b0;
    lane_run = 1'b1;
    repeat (20) @(posedge lane_free_clk);
    writer_no_sync = 1'b1;
    writer_active = 1'b1;
    repeat (30) @(posedge lane_free_clk);
    writer_no_sync = 1'b0;
    if (stopped) begin
      fail("stop flag still set after the restart");
    end
    watch_resume = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Line cases: autonegotiation restarts inside frames received on port 0

  function automatic int mbps(input logic [15:0] word);
    return word[11:10] == 2'b10 ? 1000 : (word[11:10] == 2'b01 ? 100 : 10);
  endfunction

  task automatic wait_negotiated(input string what, output bit ok);
    longint start;
    logic [1:0] expected;
    start = cycle;
    while (!(an_complete[0] && far_state == FAR_LINK_OK) && cycle - start < 200000) begin
      @(posedge core_clk);
    end
    ok = an_complete[0] && far_state == FAR_LINK_OK;
    if (!ok) begin
      fail($sformatf("port 0: %s, neither end completes within 200000 cycles (ours %0d, far end state %0d)",
                     what, an_complete[0], far_state));
      return;
    end
    expected = far_word[11:10];
    // The speed in use follows our completion by a few cycles
    for (int k = 0; k < 8 && port_speed[1:0] != expected; k++) @(posedge core_clk);
    if (port_speed[1:0] != expected) fail($sformatf("port 0 runs at speed %0d, the far end offers %0d", port_speed[1:0], expected));
    $display("lane_core: %s, both ends complete after %0d cycles at %0d Mb/s", what, cycle - start, mbps(far_word));
  endtask

  task automatic drain_line();
    while (far_queue.size() != 0 || far_in_frame) begin
      @(posedge core_clk);
    end
    repeat (far_copies() * 40) @(posedge core_clk);
  endtask

  // Renegotiate from idle when the far end should offer another speed
  task automatic offer(input logic [15:0] word, output bit ok);
    ok = 1'b1;
    if (far_word == word) return;
    far_next_word = word;
    far_restart_pending = 1'b1;
    wait (far_state != FAR_LINK_OK);
    wait_negotiated($sformatf("renegotiation to %0d Mb/s from idle", mbps(word)), ok);
  endtask

  function automatic int payload(input logic [15:0] word);
    return word == FAR_10 ? $urandom_range(4, 12) : $urandom_range(12, 72);
  endfunction

  // Three frames, and a restart at a random byte of the second
  task automatic line_trial(input int number, input logic [15:0] word, input logic [15:0] next_word, output bit ok);
    frame_t target;
    longint start;
    logic [31:0] value;
    void'(far_send(payload(word)));
    target = far_send(payload(word));
    void'(far_send(payload(word)));
    target.restart_open = 1'b1;
    target.expect_error = case_name != "local_restart";
    far_leaves_target = case_name != "local_restart";
    far_next_word = next_word;
    far_at_target = 1'b0;
    far_target = target;
    wait (far_at_target);
    if (case_name == "local_restart") begin
      csr_access(1'b1, 12'h010, 32'hC, value);
    end
    $display("lane_core: trial %0d at %0d Mb/s, %s restart at byte %0d of a frame of %0d bytes", number, mbps(word),
             case_name == "local_restart" ? "local" : "far end", far_target_byte, target.bytes.size());
    start = cycle;
    while (far_state == FAR_LINK_OK && cycle - start < 20000) begin
      @(posedge core_clk);
    end
    wait_negotiated($sformatf("trial %0d", number), ok);
    if (!ok) return;
    void'(far_send(payload(next_word)));
    void'(far_send(payload(next_word)));
    drain_line();
  endtask

  // Review row W7: the far end completes first, with a link timer of 300 to 800 cycles
  // against our 3,000, and sends frames at 100 or 10 Mb/s before this end completes
  task automatic run_early_case();
    logic [31:0] value;
    bit          ok;
    int          sent_early;
    int          trial_frames;
    longint      start;
    csr_access(1'b1, 12'h001, 3000, value);
    csr_access(1'b1, 12'h000, 32'd0, value);
    far_word = FAR_100;
    far_next_word = far_word;
    far_restart();
    wait_negotiated("first negotiation", ok);
    sent_early = 0;
    for (int t = 0; t < 8 && ok; t++) begin
      offer(t < 4 ? FAR_100 : FAR_10, ok);
      if (!ok) break;
      drain_line();

      // Restart here while the line is idle, with frames queued for the far end's completion
      trial_frames = far_frames;
      csr_access(1'b1, 12'h010, 32'hC, value);
      start = cycle;
      while ((an_complete[0] || far_state == FAR_LINK_OK) && cycle - start < 2000) @(posedge core_clk);
      for (int f = 0; f < 16; f++) void'(far_send(payload(far_word)));
      wait_negotiated($sformatf("trial %0d", t), ok);
      if (!ok) break;
      $display("lane_core: trial %0d at %0d Mb/s, %0d frames started before this end completed", t, mbps(far_word),
               far_frames - trial_frames);
      sent_early += far_frames - trial_frames;
      drain_line();
    end
    repeat (200) @(posedge core_clk);

    foreach (expect_frames[0][i]) begin
      if (expect_frames[0][i].early) early_dropped++;
      else fail($sformatf("port 0: frame of %0d bytes never delivered", expect_frames[0][i].bytes.size()));
    end
    $display("lane_core: early_partner: %0d frames started in the far end's lead in 8 negotiations: %0d dropped, %0d cut with rx_er, %0d whole, %0d delivered with their copies as bytes",
             sent_early, early_dropped, early_cut, early_whole, early_copied);
    if (sent_early == 0) fail("no frame started before this end completed");
    $display("port 0: %0d good, %0d with rx_er (%0d cut), %0d false carriers, %0d restarts", good_frames[0], error_frames[0],
             expected_cuts[0], event_count[0][STAT_RX_FALSE_CARRIERS], event_count[0][STAT_AN_RESTARTS]);
    check_count(0, "rx_frames", STAT_RX_FRAMES, good_frames[0] + error_frames[0]);
    check_count(0, "rx_error_frames", STAT_RX_ERROR_FRAMES, error_frames[0]);
    check_count(0, "rx_cut_frames", STAT_RX_CUT_FRAMES, expected_cuts[0]);
    check_count(0, "rx_code_errors", STAT_RX_CODE_ERRORS, 0);
    check_count(0, "rx_sync_losses", STAT_RX_SYNC_LOSSES, 0);
  endtask

  // A far end that completes first sends one frame aimed at port 0's completion, from 31
  // cycles before it to 14 after, so that some /S/ are written before the completion and
  // read after it
  task automatic run_buffered_case();
    logic [31:0] value;
    bit          ok;
    longint      idle_start;
    longint      start;
    int          offset;
    int          link_timer;
    int          whole_before;
    string       outcome;
    link_timer = 3000;
    csr_access(1'b1, 12'h001, 32'(link_timer), value);
    csr_access(1'b1, 12'h000, 32'd0, value);
    far_word = FAR_100;
    far_next_word = far_word;
    far_restart();
    wait_negotiated("first negotiation", ok);
    for (int t = 0; t < 16 && ok; t++) begin
      offer(t % 2 == 0 ? FAR_100 : FAR_10, ok);
      if (!ok) break;
      drain_line();

      // Restart, find the start of this end's idle detect, and aim the frame from there
      csr_access(1'b1, 12'h010, 32'hC, value);
      start = cycle;
      while ((an_complete[0] || far_state == FAR_LINK_OK) && cycle - start < 2000) @(posedge core_clk);
      while (!an_send_config[0] && cycle - start < 20000) @(posedge core_clk);
      while (an_send_config[0] && cycle - start < 40000) @(posedge core_clk);
      idle_start = cycle;
      offset = 3 * t - 30;
      far_aim = idle_start + link_timer + offset;
      void'(far_send(payload(far_word)));
      void'(far_send(payload(far_word)));
      whole_before = early_whole;
      wait_negotiated($sformatf("trial %0d", t), ok);
      if (!ok) break;
      drain_line();
      if (early_whole > whole_before) outcome = "delivered whole";
      else outcome = "not delivered whole";
      $display("lane_core: trial %0d at %0d Mb/s, frame aimed %0d cycles from completion (cycle %0d), %s",
               t, mbps(far_word), far_aim - complete_cycle, complete_cycle, outcome);
      far_aim = -1;
    end
    repeat (200) @(posedge core_clk);

    foreach (expect_frames[0][i]) begin
      if (expect_frames[0][i].early) early_dropped++;
      else fail($sformatf("port 0: frame of %0d bytes never delivered", expect_frames[0][i].bytes.size()));
    end
    $display("lane_core: early_buffered: %0d frames started around completion: %0d dropped, %0d cut with rx_er, %0d whole, %0d delivered with their copies as bytes; %0d marked /S/ read after completion",
             early_dropped + early_cut + early_whole + early_copied, early_dropped, early_cut, early_whole, early_copied,
             held_read_after);
    if (held_read_after == 0) fail("no marked /S/ was read after completion");
    $display("port 0: %0d good, %0d with rx_er (%0d cut), %0d false carriers, %0d restarts", good_frames[0], error_frames[0],
             expected_cuts[0], event_count[0][STAT_RX_FALSE_CARRIERS], event_count[0][STAT_AN_RESTARTS]);
    check_count(0, "rx_frames", STAT_RX_FRAMES, good_frames[0] + error_frames[0]);
    check_count(0, "rx_error_frames", STAT_RX_ERROR_FRAMES, error_frames[0]);
    check_count(0, "rx_cut_frames", STAT_RX_CUT_FRAMES, expected_cuts[0]);
    check_count(0, "rx_false_carriers", STAT_RX_FALSE_CARRIERS, 0);
    check_count(0, "rx_code_errors", STAT_RX_CODE_ERRORS, 0);
    check_count(0, "rx_sync_losses", STAT_RX_SYNC_LOSSES, 0);
  endtask

  task automatic run_line_case();
    logic [31:0] value;
    bit          ok;
    int          restarts;
    int          trials;
    if (case_name == "early_partner") begin
      run_early_case();
      return;
    end
    if (case_name == "early_buffered") begin
      run_buffered_case();
      return;
    end
    if (case_name != "local_restart" && case_name != "partner_restart" && case_name != "partner_restart_down") begin
      fail($sformatf("unknown case %s", case_name));
      return;
    end
    csr_access(1'b1, 12'h001, 300, value);
    csr_access(1'b1, 12'h000, 32'd0, value);
    far_word = case_name == "partner_restart_down" ? FAR_1000 : FAR_100;
    far_next_word = far_word;
    far_restart();
    wait_negotiated("first negotiation", ok);
    restarts = 0;
    trials = case_name == "partner_restart_down" ? 12 : 24;
    for (int t = 0; t < trials && ok; t++) begin
      if (case_name == "partner_restart_down") begin
        offer(FAR_1000, ok);
        if (ok) line_trial(t, FAR_1000, t % 2 == 0 ? FAR_100 : FAR_10, ok);
      end else begin
        offer(t < trials / 2 ? FAR_100 : FAR_10, ok);
        if (ok) line_trial(t, far_word, far_word, ok);
      end
      restarts++;
    end
    repeat (200) @(posedge core_clk);

    foreach (expect_frames[0][i]) fail($sformatf("port 0: frame of %0d bytes never delivered", expect_frames[0][i].bytes.size()));
    $display("lane_core: %s: %0d restarts, %0d open frames ended with rx_er, %0d delivered with extra bytes, %0d whole, %0d later frames lost",
             case_name, restarts, line_cut_frames, line_copied, line_whole_open, line_lost);
    $display("port 0: %0d good, %0d with rx_er (%0d cut), %0d false carriers, %0d restarts", good_frames[0], error_frames[0],
             expected_cuts[0], event_count[0][STAT_RX_FALSE_CARRIERS], event_count[0][STAT_AN_RESTARTS]);
    check_count(0, "rx_frames", STAT_RX_FRAMES, good_frames[0] + error_frames[0]);
    check_count(0, "rx_error_frames", STAT_RX_ERROR_FRAMES, error_frames[0]);
    check_count(0, "rx_cut_frames", STAT_RX_CUT_FRAMES, expected_cuts[0]);
    check_count(0, "rx_octets", STAT_RX_OCTETS, octet_cycles[0] - expected_cuts[0]);
    check_count(0, "rx_false_carriers", STAT_RX_FALSE_CARRIERS, 0);
    check_count(0, "rx_code_errors", STAT_RX_CODE_ERRORS, 0);
    check_count(0, "rx_sync_losses", STAT_RX_SYNC_LOSSES, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence

  int          sizes[6] = '{64, 65, 128, 300, 1018, 1518};
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("lane_slow=%d", lane_slow)) begin
      lane_slow = 1'b0;
    end
    if (!$value$plusargs("qusgmii=%d", qusgmii)) begin
      qusgmii = 1'b0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    line_writers = case_name != "";
    early_case = case_name == "early_partner" || case_name == "early_buffered";
    // 200 ppm either way, twice the line tolerance, to exercise both marks
    lane_half = lane_slow ? 4.0008 : 3.9992;
    $display("lane_core: lane clock %s, %s", lane_slow ? "slow" : "fast", qusgmii ? "QUSGMII" : "QSGMII");

    errors = 0;
    cycle = 0;
    core_rst_n = 1'b0;
    lane_run = 1'b1;
    writer_active = 1'b0;
    writer_no_sync = 1'b0;
    writer_stall = 1'b0;
    heartbeat_gray = 2'b00;
    sof_toggle = 4'b0000;
    ram_write_enable = 4'b0000;
    ram_write_addr = 32'd0;
    ram_write_data = 64'd0;
    wr_ptr_gray = 36'd0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 12'd0;
    csr_wdata = 32'd0;
    partner_active = 1'b0;
    watch_resume = 1'b0;
    for (int p = 0; p < 4; p++) begin
      write_ptr[p] = 9'd0;
      for (int i = 0; i < 4; i++) begin
        commit_pipe[p][i] = 9'd0;
      end
      read_gray_lane[p][0] = 9'd0;
      read_gray_lane[p][1] = 9'd0;
      hold_left[p] = 0;
      idle_phase[p] = 0;
    end

    writer_rst_n = 1'b0;
    line_now = {4{ctrl(K28_5)}};
    line_ahead = {4{data(D16_2)}};
    for (int p = 0; p < 4; p++) begin
      idle_odd[p] = 1;
    end
    far_odd = 1'b0;
    far_second = 1'b0;
    far_state = FAR_LINK_OK;
    far_target = null;
    far_in_frame = 1'b0;
    far_gap = 0;
    far_timer = 0;
    far_restart_pending = 1'b0;
    far_leave_frame = 1'b0;
    far_restarts = 0;
    far_frames = 0;

    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    writer_rst_n = 1'b1;

    // Run a line case instead of the sequence
    if (line_writers) begin
      $display("lane_core: case %s", case_name);
      writer_active = 1'b1;
      run_line_case();
      if (errors == 0) begin
        $display("lane_core: %s PASS", case_name);
      end else begin
        $display("lane_core: %s FAIL with %0d errors", case_name, errors);
      end
      $finish;
    end

    // Check the register defaults and set up: port 0 negotiates, port 1 forced 1000,
    // port 2 forced 10, port 3 forced 100
    csr_access(1'b0, 12'h003, 0, value);
    if (value != 32'h1) fail($sformatf("LANE_CONTROL reads %h", value));
    csr_access(1'b0, 12'h001, 0, value);
    if (value != 32'd200000) fail($sformatf("LINK_TIMER reads %0d", value));
    csr_access(1'b0, 12'h012, 0, value);
    if (value != 32'h4001) fail($sformatf("AN_ADVERT reads %h", value));
    csr_access(1'b0, 12'h010, 0, value);
    if (value != 32'h6) fail($sformatf("PORT_CONFIG reads %h", value));
    csr_access(1'b0, 12'h00F, 0, value);
    if (value != 32'h0) fail($sformatf("unused address reads %h", value));
    csr_access(1'b0, 12'h002, 0, value);
    if (value[8] != 1'b1) fail("LANE_RX_STATUS does not show the stop before the lane runs");
    csr_access(1'b1, 12'h001, 300, value);
    csr_access(1'b1, 12'h000, {31'd0, qusgmii}, value);
    csr_access(1'b1, 12'h020, 32'h2, value);
    csr_access(1'b1, 12'h030, 32'h0, value);
    csr_access(1'b1, 12'h040, 32'h1, value);

    // Start the lane
    writer_active = 1'b1;
    repeat (40) @(posedge core_clk);
    if (stopped) fail("stop flag still set with the lane running");

    // Negotiate 1000 Mb/s on port 0
    partner_negotiate(PARTNER_1000, 0);
    repeat (1000) @(posedge core_clk);
    if (!an_complete[0]) fail("autonegotiation did not complete");
    if (an_partner[15:0] != (PARTNER_1000 | 16'h4000)) fail($sformatf("partner word %h", an_partner[15:0]));
    if (port_speed[1:0] != SPEED_1000) fail("port 0 speed after negotiation");
    csr_access(1'b0, 12'h011, 0, value);
    if (value[4:0] != 5'b10111) fail($sformatf("PORT_STATUS of port 0 reads %h", value));
    $display("%t  port 0 negotiated, partner %h, %0d restarts", $realtime, an_partner[15:0],
             event_count[0][STAT_AN_RESTARTS]);

    // Frames on every port
    for (int i = 0; i < 6; i++) begin
      send_frame(0, sizes[i], 1, i == 1, i == 2);
      send_frame(1, sizes[5 - i], 1, i == 3, i == 0);
    end
    send_frame(0, 20, 1, 0, 0);
    send_false_carrier(1);
    send_frame(1, 64, 1, 0, 0);
    send_code_error(1);
    send_frame(1, 70, 1, 1, 0);
    send_false_start(1);
    send_frame(1, 64, 1, 0, 0);
    send_frame(2, 64, 100, 0, 1);
    send_frame(3, 64, 10, 1, 0);
    send_frame(3, 100, 10, 0, 0);
    send_frame(3, 46, 10, 0, 0);
    for (int p = 0; p < 4; p++) begin
      wait_line_empty(p);
    end
    repeat (300) @(posedge core_clk);
    csr_access(1'b0, 12'h014, 0, value);
    $display("%t  frames on all ports done, port 0 fill %0d", $realtime, value);
    if (value > 40) fail($sformatf("BUFFER_FILL of port 0 reads %0d", value));

    // The partner restarts negotiation at 100 Mb/s from link OK
    partner_negotiate(PARTNER_100, 6);
    repeat (1000) @(posedge core_clk);
    if (!an_complete[0] || port_speed[1:0] != SPEED_100) fail("renegotiation to 100 Mb/s failed");
    send_frame(0, 64, 10, 0, 0);
    send_frame(0, 65, 10, 1, 0);
    wait_line_empty(0);
    repeat (300) @(posedge core_clk);

    // A register restart
    csr_access(1'b1, 12'h010, 32'hE, value);
    repeat (5) @(posedge core_clk);
    if (an_complete[0]) fail("restart bit did not restart negotiation");
    partner_negotiate(PARTNER_1000, 0);
    repeat (1000) @(posedge core_clk);
    if (!an_complete[0] || port_speed[1:0] != SPEED_1000) fail("negotiation after the restart bit failed");
    send_frame(0, 64, 1, 0, 0);
    wait_line_empty(0);
    repeat (400) @(posedge core_clk);

    // Stop the lane clock in mid-frame, restart, and send again
    send_frame(0, 1518, 1, 0, 0);
    send_frame(1, 1518, 1, 0, 0);
    send_frame(3, 300, 10, 0, 0);
    repeat (600) @(posedge lane_free_clk);
    stop_and_restart(1'b0, 1'b0);
    repeat (40) @(posedge lane_free_clk);
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        send_frame(p, 64 + 30 * i, p == 3 ? 10 : p == 2 ? 100 : 1, 0, 0);
      end
    end
    wait_line_empty(0);
    wait_line_empty(1);
    wait_line_empty(3);
    repeat (300) @(posedge core_clk);
    if (first_delivery_after_restart == 0 || first_delivery_after_restart - restart_time > 2000) begin
      fail($sformatf("data resumed %0d cycles after the restart", first_delivery_after_restart - restart_time));
    end
    $display("%t  data resumed %0d cycles after the restart", $realtime, first_delivery_after_restart - restart_time);
    watch_resume = 1'b0;
    wait_line_empty(2);
    repeat (300) @(posedge core_clk);

    // A lane reset with the clock running stops the heartbeat and the writes alike
    send_frame(0, 1000, 1, 0, 0);
    send_frame(1, 1000, 1, 0, 0);
    repeat (300) @(posedge lane_free_clk);
    stop_and_restart(1'b1, 1'b0);
    repeat (40) @(posedge lane_free_clk);
    send_frame(0, 200, 1, 0, 0);
    send_frame(1, 200, 1, 0, 1);
    wait_line_empty(0);
    wait_line_empty(1);
    repeat (300) @(posedge core_clk);
    watch_resume = 1'b0;

    // Writes end well before the clock, so the readers reach the write pointer in mid-frame
    send_frame(0, 800, 1, 0, 0);
    send_frame(1, 800, 1, 0, 0);
    send_frame(3, 200, 10, 0, 0);
    repeat (400) @(posedge lane_free_clk);
    stop_and_restart(1'b0, 1'b1);
    repeat (40) @(posedge lane_free_clk);
    send_frame(0, 100, 1, 0, 0);
    send_frame(1, 100, 1, 0, 0);
    send_frame(3, 70, 10, 0, 0);
    wait_line_empty(0);
    wait_line_empty(1);
    wait_line_empty(3);
    repeat (300) @(posedge core_clk);
    watch_resume = 1'b0;

    // Loss of sync inside a frame on port 1
    send_sync_loss(1, 40);
    send_frame(1, 64, 1, 0, 0);
    wait_line_empty(1);
    repeat (300) @(posedge core_clk);

    check_counters();
    $display("lane_core: %0d latency checks, %0d stamp checks", latency_checks, stamp_checks);
    if (latency_checks < 20 || stamp_checks < 20) begin
      fail("too few latency or stamp checks");
    end
    if (errors == 0) begin
      $display("lane_core: PASS");
    end else begin
      $display("lane_core: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Compare the counter events with the scoreboard
  task automatic check_counters();
    for (int p = 0; p < 4; p++) begin
      int frames;
      for (int i = 0; i < expect_frames[p].size(); i++) begin
        if (!expect_frames[p][i].optional) begin
          fail($sformatf("port %0d: frame of %0d bytes never delivered", p, expect_frames[p][i].length));
        end
      end
      frames = good_frames[p] + error_frames[p];
      $display("port %0d: %0d good, %0d cut, %0d inserts, %0d deletes (%0d sent), %0d false carriers, %0d restarts",
               p, good_frames[p], error_frames[p], event_count[p][STAT_RX_IDLE_INSERTS],
               event_count[p][STAT_RX_IDLE_DELETES], sent_deletes[p], event_count[p][STAT_RX_FALSE_CARRIERS],
               event_count[p][STAT_AN_RESTARTS]);
      check_count(p, "rx_frames", STAT_RX_FRAMES, frames);
      check_count(p, "rx_octets", STAT_RX_OCTETS, octet_cycles[p] - expected_cuts[p]);
      check_count(p, "rx_error_frames", STAT_RX_ERROR_FRAMES, error_frames[p]);
      check_count(p, "rx_cut_frames", STAT_RX_CUT_FRAMES, expected_cuts[p]);
      check_count(p, "rx_sync_losses", STAT_RX_SYNC_LOSSES, sent_sync_losses[p]);
      check_count(p, "rx_fragments", STAT_RX_FRAGMENTS, expected_fragments[p]);
      for (int b = 0; b < 7; b++) begin
        check_count(p, $sformatf("length bin %0d", b), STAT_RX_FRAMES_64 + b, expected_bins[p][b]);
      end
      check_count(p, "rx_broadcast", STAT_RX_BROADCAST, expected_broadcast[p]);
      check_count(p, "rx_multicast", STAT_RX_MULTICAST, expected_multicast[p]);
      check_count(p, "rx_code_errors", STAT_RX_CODE_ERRORS, sent_code_errors[p]);
      check_count(p, "rx_false_carriers", STAT_RX_FALSE_CARRIERS, p == 1 ? 2 : 0);
      check_count(p, "rx_idle_deletes", STAT_RX_IDLE_DELETES, sent_deletes[p]);
      if (lane_slow && event_count[p][STAT_RX_IDLE_INSERTS] == 0) begin
        fail($sformatf("port %0d: no idle insertion with a slow lane", p));
      end
    end
    // One restart from link OK and one by the register; stops restart uncounted
    check_count(0, "an_restarts", STAT_AN_RESTARTS, 2);
    for (int p = 1; p < 4; p++) begin
      check_count(p, "an_restarts", STAT_AN_RESTARTS, 0);
    end
  endtask

  task automatic check_count(input int p, input string name, input int index, input int expected);
    if (event_count[p][index] != expected) begin
      fail($sformatf("port %0d: %s counted %0d, expected %0d", p, name, event_count[p][index], expected));
    end
  endtask

  // Watchdog
  initial begin
    #(3ms);
    if (line_writers) #(5ms);
    $display("lane_core: FAIL, watchdog");
    $finish;
  end

endmodule
