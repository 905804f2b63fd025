// Receive buffer reader of one port
module pcs_rx_read
  import pcs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  speed,
  input  logic        qusgmii,
  input  logic        stopped,
  input  logic [8:0]  wr_ptr_gray,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  input  logic [15:0] read_data,
  output logic [8:0]  rd_ptr_gray,
  output logic [8:0]  fill,
  input  logic [31:0] stamp_head,
  output logic        stamp_pop,
  output logic [7:0]  gmii_rxd,
  output logic        gmii_rx_dv,
  output logic        gmii_rx_er,
  output logic        gmii_rx_ce,
  output logic [31:0] gmii_rx_ts,
  output logic        in_sync,
  output logic        config_valid,
  output logic [15:0] config_word,
  output logic        idle_valid,
  output logic        event_octet,
  output logic        event_code_error,
  output logic        event_disparity_error,
  output logic        event_idle_insert,
  output logic        event_idle_delete,
  output logic        event_false_carrier,
  output logic        event_frame_start,
  output logic        event_sync_loss,
  output logic        frame_byte,
  output logic        frame_end,
  output logic        frame_bad,
  output logic        frame_cut
);

  // Pipeline: the edge that reads the entry, the entry register, then the GMII
  // output registers, so a byte leaves 2 core_clk edges after its read. Idle
  // insertion and 10/100 pacing re-read an entry rather than hold it, so the
  // count is the same for every entry.

  logic [8:0]  wr_sync;
  logic [8:0]  wr_bin;
  logic [8:0]  wr_gray_bin;
  logic [8:0]  issue_ptr;
  logic [8:0]  rd_ptr;
  logic [8:0]  rd_ptr_next;
  logic [8:0]  base_ptr;
  logic        inflight_valid;
  logic        inflight_ce;
  logic        entry_valid;
  logic        entry_ce;
  logic [15:0] entry;
  logic [6:0]  slot_count;
  logic [1:0]  speed_last;
  logic        speed_change;
  logic        slot_now;
  logic        slow;
  logic        paced;
  logic        paced_next;
  logic [3:0]  start_wait;
  logic        start_ready;
  logic        can_issue;
  logic        fill_low;

  logic        in_frame;
  logic        hunt;
  logic        sfd_seen;
  logic        frame_error;
  logic        false_carrier;
  logic        after_comma;
  logic        after_end;
  logic        after_idle;
  logic        idle_done;
  logic [1:0]  config_left;
  logic [7:0]  config_low;
  logic [31:0] stamp_pending;
  logic [31:0] stamp_pending_next;
  logic [31:0] stamp_out_next;
  logic        stamp_enable;
  logic        stamp_clk;

  logic [7:0]  entry_byte;
  logic        entry_ctrl;
  logic        entry_no_sync;
  logic        is_comma;
  logic        is_start_code;
  logic        entry_cut;
  logic        is_start;
  logic        is_end;
  logic        is_extend;
  logic        is_idle_data;
  logic        is_config_data;
  logic        idle_end;
  logic        start_allowed;
  logic        live;
  logic        reject_insert;
  logic        reject_start;
  logic        reject;
  logic        accept;
  logic        rewind;
  logic        start_now;
  logic        stop_cut;
  logic        underrun_cut;
  logic        mark_cut;
  logic        cut_now;
  logic        cut_pending;
  logic        frame_entry;
  logic        frame_error_entry;
  logic        frame_close;
  logic        sfd_now;
  logic        carrier_start;
  logic        false_carrier_next;
  logic        dv_next;
  logic        er_next;
  logic [7:0]  rxd_next;

  // Synchronize the committed write pointer bit by bit
  for (genvar b = 0; b < 9; b++) begin : g_wr_sync
    pcs_sync_cell u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(wr_ptr_gray[b]),
      .q(wr_sync[b])
    );
  end

  // Convert to binary
  for (genvar b = 0; b < 9; b++) begin : g_wr_bin
    assign wr_gray_bin[b] = ^wr_sync[8:b];
  end

  // Register the binary pointer and the fill view
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= 9'd0;
      fill <= 9'd0;
    end else begin
      wr_bin <= wr_gray_bin;
      fill <= wr_bin - rd_ptr;
    end
  end

  assign fill_low = fill <= 9'(BUFFER_LOW_MARK);

  // Generate byte slots, one a cycle at 1000 Mb/s and one in 10 or 100 below
  assign slow = speed != SPEED_1000;
  assign slot_now = !slow || slot_count == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      speed_last <= SPEED_1000;
    end else begin
      speed_last <= speed;
    end
  end

  assign speed_change = speed != speed_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 7'd0;
    end else if (!slow) begin
      slot_count <= 7'd0;
    end else if (slot_count == 7'd0) begin
      slot_count <= speed == SPEED_10 ? 7'd99 : 7'd9;
    end else begin
      slot_count <= slot_count - 7'd1;
    end
  end

  // Decode the entry
  assign entry_byte = entry[7:0];
  assign entry_ctrl = entry[ENTRY_CTRL];
  assign entry_no_sync = entry[ENTRY_NO_SYNC];
  assign is_comma = entry_ctrl && entry_byte == K28_5;
  assign is_start_code = entry_ctrl && entry_byte == K27_7;
  // The write side marks a /S/ that starts no frame, and the entry at which its own view of
  // the speed changed inside a frame
  assign entry_cut = entry[ENTRY_CUT];
  assign is_start = is_start_code && !entry_no_sync && !entry_cut;
  assign is_end = entry_ctrl && entry_byte == K29_7 && !entry_no_sync;
  assign is_extend = entry_ctrl && entry_byte == K23_7;
  assign is_idle_data = !entry_ctrl && (entry_byte == D5_6 || entry_byte == D16_2);
  assign is_config_data = !entry_ctrl && (entry_byte == D21_5 || entry_byte == D2_2);

  // A /S/ starts a frame only right after an idle or a configuration set. An /I2/ pair that
  // the write side removed counts as such an idle.
  assign idle_end = !entry_no_sync && ((after_comma && is_idle_data) || (config_left == 2'd1 && !entry_ctrl));
  assign start_allowed = after_idle || entry[ENTRY_IDLE_DELETED];

  // A 10 Mb/s frame start waits at least 16 cycles after it is first seen. A 1,530-byte
  // frame at 10 Mb/s drifts 15 cycles at 100 ppm, and the margin keeps its last byte
  // from overtaking the write side when the fill sits at the low mark.
  assign start_ready = entry_ce && (speed == SPEED_100 || (paced && start_wait == 4'd0));

  // Accept or reject the entry. A rejected entry is read again, so an insertion
  // costs exactly two idle cycles.
  assign live = entry_valid && !stopped;
  assign reject_insert = live && !in_frame && idle_done && fill_low;
  assign reject_start = live && !in_frame && is_start && start_allowed && slow && !start_ready;
  assign reject = reject_insert || reject_start;
  assign accept = live && !reject;
  assign start_now = accept && !in_frame && is_start && start_allowed;
  assign rewind = reject || (start_now && slow);

  // Cut an open frame on a byte slot with no entry. A frame that a stop caught between
  // 10/100 slots stays open, with reads held off, until its next slot carries the cut. A
  // speed change cuts the open frame the same way, and so does a marked entry.
  assign cut_pending = in_frame && hunt;
  assign stop_cut = stopped && in_frame && entry_ce;
  assign underrun_cut = !stopped && !entry_valid && in_frame && entry_ce;
  assign mark_cut = accept && in_frame && entry_cut;
  assign cut_now = stop_cut || underrun_cut || mark_cut;

  // Classify frame entries
  assign frame_entry = accept && in_frame;
  assign frame_error_entry = frame_entry && (entry_no_sync || (entry_ctrl && !is_end));
  assign frame_close = frame_entry && (is_end || is_comma || entry_no_sync);
  assign sfd_now = frame_entry && !sfd_seen && !entry_ctrl && !entry[ENTRY_STAMP_BYTE] && entry_byte == 8'hD5;

  // Find false carrier outside frames, once an idle has shown where frames lie
  assign carrier_start = accept && !in_frame && !hunt && !entry_no_sync && !entry_cut && !is_comma && !start_now
                         && !after_comma && config_left == 2'd0 && !(after_end && is_extend);

  always_comb begin
    false_carrier_next = false_carrier;
    if (stopped || start_now || (accept && (is_comma || entry_no_sync))) begin
      false_carrier_next = 1'b0;
    end else if (carrier_start) begin
      false_carrier_next = 1'b1;
    end
  end

  // Pace reads at 10 and 100 Mb/s from a rejected frame start to the frame end
  assign paced_next = slow && !stopped && (reject_start || start_now || (paced && !(frame_close || cut_now)));

  // Issue the next read, never at the synchronized write pointer
  assign rd_ptr_next = rd_ptr + 9'(accept);
  assign base_ptr = rewind ? rd_ptr_next : issue_ptr;
  assign can_issue = !stopped && !cut_pending && base_ptr != wr_bin && (!paced_next || slot_now);
  assign read_enable = can_issue;
  assign read_addr = base_ptr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ptr <= 9'd0;
      rd_ptr <= 9'd0;
      rd_ptr_gray <= 9'd0;
      inflight_valid <= 1'b0;
      inflight_ce <= 1'b0;
      entry_valid <= 1'b0;
      entry_ce <= 1'b0;
      entry <= 16'd0;
      paced <= 1'b0;
      start_wait <= 4'd0;
    end else begin
      // Follow the write pointer while stopped, which drops what the buffer holds
      if (stopped) begin
        issue_ptr <= wr_bin;
        rd_ptr <= wr_bin;
        rd_ptr_gray <= wr_bin ^ (wr_bin >> 1);
      end else begin
        issue_ptr <= base_ptr + 9'(can_issue);
        rd_ptr <= rd_ptr_next;
        rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
      inflight_valid <= can_issue;
      inflight_ce <= slot_now;
      entry_valid <= inflight_valid && !rewind && !stopped;
      entry_ce <= inflight_ce;
      entry <= read_data;
      paced <= paced_next;

      // Time the 10 Mb/s start margin
      if (reject_start && !paced) begin
        start_wait <= 4'd15;
      end else if (start_wait != 4'd0) begin
        start_wait <= start_wait - 4'd1;
      end
    end
  end

  // Track frames, ordered sets and sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      hunt <= 1'b1;
      sfd_seen <= 1'b0;
      frame_error <= 1'b0;
      false_carrier <= 1'b0;
      after_comma <= 1'b0;
      after_end <= 1'b0;
      after_idle <= 1'b0;
      idle_done <= 1'b0;
      config_left <= 2'd0;
      config_low <= 8'd0;
      in_sync <= 1'b0;
    end else begin
      if (start_now) begin
        in_frame <= 1'b1;
      end else if (cut_now || frame_close) begin
        in_frame <= 1'b0;
      end

      // Hunt after a stop, cut, speed change or loss of sync until an idle or a frame start,
      // because the reader may resume inside a frame
      if (stopped || underrun_cut || speed_change || (accept && (entry_no_sync || entry_cut))) begin
        hunt <= 1'b1;
      end else if (start_now || (accept && idle_end)) begin
        hunt <= 1'b0;
      end

      if (start_now) begin
        sfd_seen <= 1'b0;
      end else if (sfd_now) begin
        sfd_seen <= 1'b1;
      end

      if (start_now) begin
        frame_error <= 1'b0;
      end else if (frame_error_entry) begin
        frame_error <= 1'b1;
      end

      false_carrier <= false_carrier_next;

      // Forget sync across a stop, so that the restart is not counted as a loss
      if (stopped) begin
        in_sync <= 1'b0;
      end else if (accept) begin
        in_sync <= !entry_no_sync;
      end

      // Forget the ordered set across a stop, because reads resume elsewhere
      if (stopped) begin
        after_comma <= 1'b0;
        after_end <= 1'b0;
        after_idle <= 1'b0;
        config_left <= 2'd0;
      end else if (accept) begin
        after_comma <= is_comma && !entry_no_sync;
        after_end <= (frame_entry && is_end) || (after_end && is_extend);
        after_idle <= idle_end;
        if (after_comma && is_config_data) begin
          config_left <= 2'd2;
        end else if (config_left != 2'd0 && !entry_ctrl && !entry_no_sync) begin
          config_left <= config_left - 2'd1;
        end else begin
          config_left <= 2'd0;
        end
      end

      // Keep inserting after an idle while the fill stays low. At 10 and 100 Mb/s insert
      // once an idle, because past a /S/ the write side stores one entry a byte and the
      // fill would stay low however long the frame start waited.
      if (accept) begin
        idle_done <= after_comma && is_idle_data;
        if (config_left == 2'd2) begin
          config_low <= entry_byte;
        end
      end else if (reject_insert && slow) begin
        idle_done <= 1'b0;
      end
    end
  end

  // Hand configuration words and idles to autonegotiation
  assign config_valid = accept && config_left == 2'd1 && !entry_ctrl && !entry_no_sync;
  assign config_word = {entry_byte, config_low};
  assign idle_valid = accept && after_comma && is_idle_data && !entry_no_sync;

  // Collect the frame's stamp: the queued tod in QSGMII, the header bytes in QUSGMII.
  // Pop only for a /S/ in sync, the entries for which the write side queued a stamp. A
  // /S/ of another port written out of sync while the slot map is cleared would
  // otherwise take the stamp of this port's next frame.
  assign stamp_pop = accept && is_start;

  always_comb begin
    stamp_pending_next = stamp_pending;
    if (start_now && !qusgmii) begin
      stamp_pending_next = stamp_head;
    end else if (frame_entry && entry[ENTRY_STAMP_BYTE]) begin
      stamp_pending_next = {entry_byte, stamp_pending[31:8]};
    end
  end

  assign stamp_out_next = sfd_now ? stamp_pending : gmii_rx_ts;

  // Gate the stamp registers' clock between a frame's stamp bytes and its SFD
  assign stamp_enable = (start_now && !qusgmii) || (frame_entry && entry[ENTRY_STAMP_BYTE]) || sfd_now || !rst_n;

  pcs_clock_gate u_stamp_gate (
    .clk(clk),
    .enable(stamp_enable),
    .test_enable(scan_en),
    .clk_gated(stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_pending <= 32'd0;
      gmii_rx_ts <= 32'd0;
    end else begin
      stamp_pending <= stamp_pending_next;
      gmii_rx_ts <= stamp_out_next;
    end
  end

  a_stamp_gate: assert property (@(posedge clk) disable iff (!rst_n)
    stamp_enable || (stamp_pending_next == stamp_pending && stamp_out_next == gmii_rx_ts));

  // Map the entry to GMII
  always_comb begin
    dv_next = 1'b0;
    er_next = false_carrier_next;
    rxd_next = false_carrier_next ? 8'h0E : 8'h00;
    if (cut_now) begin
      dv_next = 1'b1;
      er_next = 1'b1;
      rxd_next = gmii_rxd;
    end else if (start_now) begin
      dv_next = 1'b1;
      rxd_next = 8'h55;
    end else if (frame_entry) begin
      dv_next = !is_end;
      er_next = frame_error_entry;
      if (is_end) begin
        rxd_next = 8'h00;
      end else if (entry[ENTRY_STAMP_BYTE]) begin
        rxd_next = 8'h55;
      end else begin
        rxd_next = entry_byte;
      end
    end else if (in_frame) begin
      dv_next = 1'b1;
      rxd_next = gmii_rxd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gmii_rxd <= 8'h00;
      gmii_rx_dv <= 1'b0;
      gmii_rx_er <= 1'b0;
      gmii_rx_ce <= 1'b0;
      frame_byte <= 1'b0;
      frame_end <= 1'b0;
      frame_bad <= 1'b0;
      frame_cut <= 1'b0;
    end else begin
      gmii_rxd <= rxd_next;
      gmii_rx_dv <= dv_next;
      gmii_rx_er <= er_next;
      gmii_rx_ce <= entry_ce;
      frame_byte <= frame_entry && sfd_seen && !frame_close && !entry_cut;
      frame_end <= cut_now || frame_close;
      frame_bad <= cut_now || frame_error || frame_error_entry;
      frame_cut <= cut_now;
    end
  end

  // Count events. A stopped lane counts only its cut frame, through frame_end.
  assign event_octet = accept && (start_now || (frame_entry && !is_end && !entry_cut)) && entry_ce;
  assign event_code_error = accept && entry[ENTRY_CODE_ERROR];
  assign event_disparity_error = accept && entry[ENTRY_DISPARITY_ERROR];
  assign event_idle_insert = reject_insert;
  assign event_idle_delete = accept && entry[ENTRY_IDLE_DELETED];
  assign event_false_carrier = carrier_start && !false_carrier;
  assign event_frame_start = start_now;
  assign event_sync_loss = accept && entry_no_sync && in_sync;

endmodule
