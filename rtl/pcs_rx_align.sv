// Word capture and comma alignment
module pcs_rx_align (
  input  logic        clk,
  input  logic        datapath_rst_n,
  input  logic        align_rst_n,
  input  logic [39:0] rx_word,
  input  logic        slot_sync,
  output logic [39:0] aligned,
  output logic        locked,
  output logic        moved,
  output logic [7:0]  credit,
  output logic [3:0]  offset
);

  logic [39:0] captured;
  logic [79:0] window;
  logic [39:0] comma_hit;
  logic [39:0] comma_hit_next;
  logic [39:0] aligned_next;

  logic [9:0]  offset_select;
  logic [39:0] boundary_mask;
  logic        boundary_hit;
  logic        sync_hold;
  logic [1:0]  comma_count [40];
  logic [1:0]  comma_age [40];
  logic [39:0] fire;
  logic [9:0]  class_fire;
  logic [9:0]  class_first;
  logic [7:0]  slot_credit;
  logic [2:0]  seen;
  logic        move;
  logic [3:0]  offset_next;

  // Join the captured word with the next word straight from the pins
  assign window = {rx_word, captured};

  // Shift by the one-hot offset and look for commas at all 40 positions
  always_comb begin
    for (int i = 0; i < 40; i++) begin
      aligned_next[i] = |(offset_select & window[i +: 10]);
      comma_hit_next[i] = (window[i +: 7] == 7'b1111100) | (window[i +: 7] == 7'b0000011);
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      captured <= '0;
      aligned <= '0;
      comma_hit <= '0;
      sync_hold <= 1'b0;
    end else begin
      captured <= rx_word;
      aligned <= aligned_next;
      comma_hit <= comma_hit_next;
      sync_hold <= slot_sync;
    end
  end

  // A comma at the current boundary in any slot clears every candidate
  assign boundary_mask = {4{offset_select}};
  assign boundary_hit = locked & |(comma_hit & boundary_mask);

  // Fire on the third comma at one position
  always_comb begin
    for (int p = 0; p < 40; p++) begin
      fire[p] = comma_hit[p] & (comma_count[p] == 2'd2) & ~boundary_hit;
    end
    for (int j = 0; j < 10; j++) begin
      class_fire[j] = fire[j] | fire[j + 10] | fire[j + 20] | fire[j + 30];
    end
  end

  // Hold the boundary while any slot is in sync. False commas across two ports'
  // data can't move it then, and a boundary taken from them is left again because
  // no slot syncs on it.
  assign move = |class_fire & ~sync_hold;

  // Take the lowest offset when several fire together
  always_comb begin
    class_first = '0;
    offset_next = 4'd0;
    for (int j = 9; j >= 0; j--) begin
      if (class_fire[j]) begin
        class_first = '0;
        class_first[j] = 1'b1;
        offset_next = 4'(j);
      end
    end
  end

  // Credit each slot with the commas already seen at its position of the new
  // boundary, at most two, so an idle gap that straddles the move is not lost
  always_comb begin
    slot_credit = '0;
    seen = '0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 10; j++) begin
        if (class_first[j]) begin
          seen = 3'(comma_count[10 * s + j]) + 3'(comma_hit[10 * s + j]);
          slot_credit[2 * s +: 2] = (seen >= 3'd2) ? 2'd2 : seen[1:0];
        end
      end
    end
  end

  // Count commas per position and move the boundary. A count restarts after three words
  // without a comma at its position. Idles and configuration sets repeat a comma at least
  // every fourth word, while false commas in frame data are scattered, so they can't add up
  // to a move in the long gaps between idles on every port.
  always_ff @(posedge clk or negedge align_rst_n) begin
    if (!align_rst_n) begin
      for (int p = 0; p < 40; p++) begin
        comma_count[p] <= 2'd0;
        comma_age[p] <= 2'd0;
      end
      offset_select <= 10'b00_0000_0001;
      offset <= 4'd0;
      locked <= 1'b0;
      moved <= 1'b0;
      credit <= 8'h00;
    end else begin
      for (int p = 0; p < 40; p++) begin
        if (move | boundary_hit | sync_hold) begin
          comma_count[p] <= 2'd0;
        end else if (comma_hit[p]) begin
          comma_count[p] <= comma_count[p] + 2'd1;
        end else if (comma_age[p] == 2'd3) begin
          comma_count[p] <= 2'd0;
        end
        if (comma_hit[p]) begin
          comma_age[p] <= 2'd0;
        end else if (comma_age[p] != 2'd3) begin
          comma_age[p] <= comma_age[p] + 2'd1;
        end
      end
      if (move) begin
        offset_select <= class_first;
        offset <= offset_next;
        locked <= 1'b1;
      end
      moved <= move;
      credit <= move ? slot_credit : 8'h00;
    end
  end

endmodule
