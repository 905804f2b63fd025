// Port buffer writer
module pcs_rx_port (
  input  logic        clk,
  input  logic        datapath_rst_n,
  input  logic        pointer_rst_n,
  input  logic        datapath_active,
  input  logic        qusgmii,
  input  logic [1:0]  speed,
  input  logic        negotiating,
  input  logic [8:0]  rd_ptr_gray,
  input  logic [11:0] group,
  input  logic [11:0] group_next,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [15:0] write_data,
  output logic [8:0]  wr_ptr_gray,
  output logic        sof_toggle
);

  import pcs_pkg::*;

  logic [1:0] speed_sync;
  logic [1:0] speed_last;
  logic       speed_cut;
  logic       negotiating_sync;
  logic       start_held;
  logic       cut;
  logic [8:0] read_gray_sync;
  logic [8:0] read_binary;
  logic [8:0] read_pointer;
  logic [8:0] fill;
  logic       fill_high;

  logic       out_of_sync;
  logic       is_control;
  logic       is_idle_comma;
  logic       is_start;
  logic       is_end;
  logic       is_close;
  logic       next_is_idle_data;
  logic [6:0] copy_last;
  logic [6:0] copy_count;
  logic [6:0] copy_after_start;
  logic [6:0] copy_after_current;
  logic       in_frame;
  logic [2:0] stamp_count;
  logic       stamp;
  logic       idle_pending;
  logic       skip_second;
  logic       delete_pair;
  logic       write;
  logic [4:0] code_held;
  logic [4:0] disparity_held;
  logic       code_carry;
  logic       disparity_carry;

  logic [8:0] write_pointer;
  logic [8:0] committed_pointer;
  logic [8:0] committed_next;
  logic [2:0] write_age;

  // Synchronize speed and read pointer
  for (genvar i = 0; i < 2; i++) begin : g_speed_sync
    pcs_sync_cell u_sync (.clk(clk), .rst_n(pointer_rst_n), .d(speed[i]), .q(speed_sync[i]));
  end

  pcs_sync_cell u_negotiating_sync (.clk(clk), .rst_n(pointer_rst_n), .d(negotiating), .q(negotiating_sync));

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    pcs_sync_cell u_sync (.clk(clk), .rst_n(pointer_rst_n), .d(rd_ptr_gray[i]), .q(read_gray_sync[i]));
  end

  // Compute the fill from the committed pointer
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_sync >> i);
    end
  end

  assign fill = committed_pointer - read_pointer;

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      read_pointer <= 9'd0;
      fill_high <= 1'b0;
      speed_last <= 2'b00;
    end else begin
      read_pointer <= read_binary;
      fill_high <= (fill >= 9'(BUFFER_HIGH_MARK));
      speed_last <= speed_sync;
    end
  end

  // Classify the current and the next group
  assign out_of_sync = group[ENTRY_NO_SYNC];
  assign is_control = group[ENTRY_CTRL] & ~out_of_sync;
  assign is_idle_comma = is_control & (group[7:0] == K28_5);
  assign is_start = is_control & (group[7:0] == K27_7);
  assign is_end = is_control & (group[7:0] == K29_7);
  assign is_close = is_end | is_idle_comma;
  assign next_is_idle_data = ~group_next[ENTRY_NO_SYNC] & ~group_next[ENTRY_CTRL] & (group_next[7:0] == D16_2);

  // Count copies from the start of frame
  always_comb begin
    case (speed_sync)
      SPEED_10: copy_last = 7'd99;
      SPEED_100: copy_last = 7'd9;
      default: copy_last = 7'd0;
    endcase
  end

  // Mark the first entry after a speed change inside a frame, or a /S/ that meets the change,
  // because the reader can't tell which entries were kept at which speed
  assign speed_cut = (speed_sync != speed_last) & (in_frame | is_start);

  // Mark a /S/ written while autonegotiation is under way, because its copies are counted at
  // a speed that may not be the frame's
  assign start_held = is_start & negotiating_sync;
  assign cut = speed_cut | start_held;

  assign copy_after_start = (copy_last == 7'd0) ? 7'd0 : 7'd1;
  assign copy_after_current = (copy_count >= copy_last) ? 7'd0 : copy_count + 7'd1;

  // Remove an idle pair only outside a frame, and never two pairs ahead of one entry
  assign delete_pair = fill_high & ~in_frame & ~skip_second & ~idle_pending & is_idle_comma & next_is_idle_data;

  // Keep every group outside frames and the counted copies inside. A K28.5 ends the frame as
  // /T/ does, because a far end restarting autonegotiation leaves its frame for configuration sets.
  assign write = ~skip_second & ~delete_pair
                 & (out_of_sync | is_start | is_close | cut | ~in_frame | (copy_count == 7'd0));
  assign stamp = in_frame & ~out_of_sync & ~is_start & ~is_close & (copy_count == 7'd0) & (stamp_count != 3'd0);

  // Carry errors of dropped copies to the next entries, one of each kind an entry
  assign code_carry = write & (code_held != 5'd0) & ~group[ENTRY_CODE_ERROR];
  assign disparity_carry = write & (disparity_held != 5'd0) & ~group[ENTRY_DISPARITY_ERROR];

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      in_frame <= 1'b0;
      copy_count <= 7'd0;
      stamp_count <= 3'd0;
      idle_pending <= 1'b0;
      skip_second <= 1'b0;
      code_held <= 5'd0;
      disparity_held <= 5'd0;
      write_data <= 16'h0000;
    end else begin
      in_frame <= ~out_of_sync & (is_start | (in_frame & ~is_close));
      if (is_start) begin
        copy_count <= copy_after_start;
      end else if (in_frame) begin
        copy_count <= copy_after_current;
      end else begin
        copy_count <= 7'd0;
      end
      if (is_start) begin
        stamp_count <= qusgmii ? 3'd4 : 3'd0;
      end else if (out_of_sync | is_close) begin
        stamp_count <= 3'd0;
      end else if (stamp) begin
        stamp_count <= stamp_count - 3'd1;
      end
      idle_pending <= delete_pair | (idle_pending & ~write);
      skip_second <= delete_pair;

      // Hold the errors of dropped copies, saturating past the 23 that one byte can carry in sync
      if (~write & group[ENTRY_CODE_ERROR]) begin
        if (code_held != 5'd31) code_held <= code_held + 5'd1;
      end else if (code_carry) begin
        code_held <= code_held - 5'd1;
      end
      if (~write & group[ENTRY_DISPARITY_ERROR]) begin
        if (disparity_held != 5'd31) disparity_held <= disparity_held + 5'd1;
      end else if (disparity_carry) begin
        disparity_held <= disparity_held - 5'd1;
      end

      write_data <= {1'b0, cut, stamp, idle_pending, group[11], group[10] | disparity_carry, group[9] | code_carry,
                     group[8:0]};
    end
  end

  // Write and commit. These registers never see the datapath reset, so an
  // asynchronous reset can't make the pointer jump. They stop on its
  // synchronized copy, and drop every write not yet three cycles old, because
  // such a write may carry data that the reset was clearing.
  assign committed_next = committed_pointer + 9'(write_age[2]);

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_enable <= 1'b0;
      sof_toggle <= 1'b0;
      write_pointer <= 9'd0;
      write_age <= 3'b000;
      committed_pointer <= 9'd0;
      wr_ptr_gray <= 9'd0;
    end else begin
      write_enable <= write & datapath_active;
      sof_toggle <= sof_toggle ^ (is_start & ~cut & write & datapath_active);
      if (datapath_active) begin
        write_pointer <= write_pointer + 9'(write_enable);
        write_age <= {write_age[1:0], write_enable};
        committed_pointer <= committed_next;
        wr_ptr_gray <= committed_next ^ (committed_next >> 1);
      end else begin
        write_pointer <= committed_pointer;
        write_age <= 3'b000;
      end
    end
  end

  assign write_addr = write_pointer[7:0];

endmodule
