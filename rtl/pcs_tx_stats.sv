// Transmit frame statistics
module pcs_tx_stats (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       byte_accepted,
  input  logic       byte_taken,
  input  logic       frame_accepted,
  input  logic       frame_ended,
  input  logic       byte_error,
  input  logic       byte_sfd,
  output logic       event_octet,
  output logic       event_frame,
  output logic       event_error_frame,
  output logic       event_fragment,
  output logic [6:0] event_length
);

  logic        sfd_seen;
  logic        error_seen;
  logic [10:0] length;
  logic        length_full;
  logic [6:0]  length_bin;

  assign length_full = &length;

  // Count the bytes after the first SFD, saturating well above 1518
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sfd_seen <= 1'b0;
      error_seen <= 1'b0;
      length <= '0;
    end else if (frame_accepted) begin
      sfd_seen <= byte_sfd;
      error_seen <= byte_error;
      length <= '0;
    end else if (byte_accepted) begin
      if (byte_sfd) begin
        sfd_seen <= 1'b1;
      end
      if (byte_error) begin
        error_seen <= 1'b1;
      end
      if (sfd_seen && !length_full) begin
        length <= length + 11'd1;
      end
    end
  end

  // Sort by length: 64, 65-127, 128-255, 256-511, 512-1023, 1024-1518, longer
  always_comb begin
    length_bin = '0;
    if (length[10]) begin
      length_bin[6] = (length > 11'd1518);
      length_bin[5] = (length <= 11'd1518);
    end else if (length[9]) begin
      length_bin[4] = 1'b1;
    end else if (length[8]) begin
      length_bin[3] = 1'b1;
    end else if (length[7]) begin
      length_bin[2] = 1'b1;
    end else if (length[6]) begin
      length_bin[1] = (length[5:0] != 6'd0);
      length_bin[0] = (length[5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_octet <= 1'b0;
      event_frame <= 1'b0;
      event_error_frame <= 1'b0;
      event_fragment <= 1'b0;
      event_length <= '0;
    end else begin
      event_octet <= byte_taken;
      event_frame <= frame_accepted;
      event_error_frame <= frame_ended && error_seen;
      event_fragment <= frame_ended && (length < 11'd64);
      event_length <= (frame_ended && !error_seen) ? length_bin : 7'd0;
    end
  end

endmodule
