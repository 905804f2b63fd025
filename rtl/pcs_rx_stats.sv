// Receive frame statistics of one port
module pcs_rx_stats (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_byte,
  input  logic [7:0] frame_data,
  input  logic       frame_end,
  input  logic       frame_bad,
  input  logic       frame_cut,
  output logic       event_fragment,
  output logic       event_error_frame,
  output logic       event_cut_frame,
  output logic [6:0] event_length,
  output logic       event_broadcast,
  output logic       event_multicast
);

  logic [10:0] length;
  logic        dest_all_ones;
  logic        dest_group;
  logic        good;
  logic        long_enough;

  // Count bytes after the SFD, saturating past the oversize limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 11'd0;
      dest_all_ones <= 1'b1;
      dest_group <= 1'b0;
    end else if (frame_end) begin
      length <= 11'd0;
      dest_all_ones <= 1'b1;
      dest_group <= 1'b0;
    end else if (frame_byte) begin
      if (length != 11'h7FF) begin
        length <= length + 11'd1;
      end
      if (length < 11'd6) begin
        dest_all_ones <= dest_all_ones && frame_data == 8'hFF;
      end
      if (length == 11'd0) begin
        dest_group <= frame_data[0];
      end
    end
  end

  assign good = frame_end && !frame_bad;
  assign long_enough = length >= 11'd64;

  assign event_fragment = frame_end && !long_enough;
  assign event_error_frame = frame_end && frame_bad;
  assign event_cut_frame = frame_end && frame_cut;

  // Sort good frames of 64 bytes or more by length; shorter ones are only fragments
  assign event_length[0] = good && length == 11'd64;
  assign event_length[1] = good && length >= 11'd65 && length <= 11'd127;
  assign event_length[2] = good && length >= 11'd128 && length <= 11'd255;
  assign event_length[3] = good && length >= 11'd256 && length <= 11'd511;
  assign event_length[4] = good && length >= 11'd512 && length <= 11'd1023;
  assign event_length[5] = good && length >= 11'd1024 && length <= 11'd1518;
  assign event_length[6] = good && length >= 11'd1519;

  assign event_broadcast = good && long_enough && dest_all_ones;
  assign event_multicast = good && long_enough && dest_group && !dest_all_ones;

endmodule
