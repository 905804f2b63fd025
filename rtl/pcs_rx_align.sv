// Word capture and comma alignment
module pcs_rx_align (
  input  logic        clk,
  input  logic        datapath_rst_n,
  input  logic        align_rst_n,
  input  logic [39:0] rx_word,
  input  logic        slot_sync,
  input  logic        slot_sync_all,
  input  logic        slot_misaligned,
  output logic [39:0] aligned,
  output logic        locked,
  output logic        moved,
  output logic [7:0]  credit,
  output logic [3:0]  credit_comma,
  output logic [3:0]  credit_even,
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
  logic        boundary_clear;
  logic        boundary_doubted;
  logic [1:0]  moved_late;
  logic        sync_hold;
  logic        sync_partial;
  logic [1:0]  comma_count [40];
  logic [1:0]  comma_age [40];
  logic [39:0] fire;
  logic [39:0] spaced_fire;
  logic [9:0]  class_fire;
  logic [9:0]  class_first;
  logic [7:0]  slot_credit;
  logic [2:0]  seen;
  logic [7:0]  credit_seen;
  logic [7:0]  credit_next;
  logic [3:0]  comma_now;
  logic [3:0]  age_odd;
  logic [2:0]  total;
  logic        move;
  logic [3:0]  offset_next;
  logic [9:0]  held;
  logic [9:0]  held_first;
  logic        slip;
  logic [9:0]  slip_select;
  logic [2:0]  slip_count;
  logic        misaligned_seen;
  logic        held_counts;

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
      sync_partial <= 1'b0;
    end else begin
      captured <= rx_word;
      aligned <= aligned_next;
      comma_hit <= comma_hit_next;
      sync_hold <= slot_sync;
      sync_partial <= slot_sync & ~slot_sync_all;
    end
  end

  // A comma at the current boundary in any slot clears every candidate while the boundary
  // is trusted: some slot is in sync, or no slot out of sync has erred since the move. A
  // boundary taken from false commas is not, so its own commas can't cancel the idle gap
  // that moves it back.
  assign boundary_mask = {4{offset_select}};
  assign boundary_hit = locked & |(comma_hit & boundary_mask);
  assign boundary_clear = boundary_hit & (sync_hold | ~boundary_doubted);

  // Fire on the third and every later comma at a position off the boundary. Only a comma
  // that did not also come in the word before counts toward a slip, because repeated
  // payload bytes can form a false comma at one position in every word.
  always_comb begin
    for (int p = 0; p < 40; p++) begin
      fire[p] = comma_hit[p] & comma_count[p][1] & ~(locked & boundary_mask[p]) & ~boundary_clear;
      spaced_fire[p] = fire[p] & (comma_age[p] != 2'd0);
    end
    for (int j = 0; j < 10; j++) begin
      class_fire[j] = fire[j] | fire[j + 10] | fire[j + 20] | fire[j + 30];
    end
  end

  // Hold the boundary while any slot is in sync. False commas across two ports'
  // data can't move it then, and a boundary taken from them is left again because
  // no slot syncs on it. With no slot in sync, a boundary is left only once a slot
  // out of sync has erred on it. On a good boundary those slots decode valid groups,
  // and false commas could otherwise take it from a slot still acquiring sync.
  //
  // A slip is the exception: while some slots are in sync and others are not, the
  // sixth held fire at one offset with no comma at the boundary between moves it,
  // even though slots that decode valid groups at the old boundary stay in sync. On
  // a good boundary every slot is in sync, or a comma at the boundary comes with
  // every idle gap.
  //
  // A fire counts only after a code or disparity error in a slot out of sync since the
  // last one that counted. A slot that is out of sync on a good boundary, such as a port
  // still inside a frame that started before the lane locked, decodes valid groups, while
  // false commas across two neighbours' repeated or replicated bytes can come every
  // second word for as long as their frames last.
  assign slip = (slip_count == 3'd5) & sync_partial & misaligned_seen & |(spaced_fire & {4{slip_select}});
  assign held_counts = |held & misaligned_seen;

  // Take the lowest offset of the held fires, which are counted a word later
  always_comb begin
    held_first = '0;
    for (int j = 9; j >= 0; j--) begin
      if (held[j]) begin
        held_first = '0;
        held_first[j] = 1'b1;
      end
    end
  end

  // Move on a fire while no slot is in sync, or on a slip
  assign move = (|class_fire & ~sync_hold & (~locked | boundary_doubted)) | slip;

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

  // Add the comma of the word after the move. That word still passes the decoder
  // at the old boundary, so the slot machine never sees it. A slot whose commas
  // fall between those of the moving slot would otherwise lose it and take the
  // wrong group parity. The age of the last comma gives that parity.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      comma_now[s] = |(comma_hit[10 * s +: 10] & offset_select);
      age_odd[s] = 1'b0;
      for (int j = 0; j < 10; j++) begin
        if (offset_select[j]) begin
          age_odd[s] = comma_age[10 * s + j][0];
        end
      end
      total = 3'(credit_seen[2 * s +: 2]) + 3'(comma_now[s]);
      credit_next[2 * s +: 2] = (total >= 3'd2) ? 2'd2 : total[1:0];
    end
  end

  // Count commas per position and move the boundary. A count restarts after three words
  // without a comma at its position and on a comma at a trusted boundary, and holds once
  // it has seen two. Idles and configuration sets repeat a comma at least every fourth
  // word, while false commas in frame data are scattered, so they can't add up to a move
  // in the long gaps between idles on every port.
  always_ff @(posedge clk or negedge align_rst_n) begin
    if (!align_rst_n) begin
      for (int p = 0; p < 40; p++) begin
        comma_count[p] <= 2'd0;
        comma_age[p] <= 2'd0;
      end
      offset_select <= 10'b00_0000_0001;
      slip_select <= 10'b00_0000_0001;
      held <= 10'h000;
      slip_count <= 3'd0;
      misaligned_seen <= 1'b0;
      boundary_doubted <= 1'b0;
      moved_late <= 2'b00;
      offset <= 4'd0;
      locked <= 1'b0;
      moved <= 1'b0;
      credit_seen <= 8'h00;
      credit <= 8'h00;
      credit_comma <= 4'h0;
      credit_even <= 4'h0;
    end else begin
      for (int p = 0; p < 40; p++) begin
        if (move | boundary_clear) begin
          comma_count[p] <= 2'd0;
        end else if (comma_hit[p]) begin
          comma_count[p] <= comma_count[p] | {comma_count[p][0], 1'b1};
        end else if (comma_age[p] == 2'd3) begin
          comma_count[p] <= 2'd0;
        end
        if (comma_hit[p]) begin
          comma_age[p] <= 2'd0;
        end else if (comma_age[p] != 2'd3) begin
          comma_age[p] <= comma_age[p] + 2'd1;
        end
      end
      for (int j = 0; j < 10; j++) begin
        held[j] <= sync_partial & (spaced_fire[j] | spaced_fire[j + 10] | spaced_fire[j + 20] | spaced_fire[j + 30]);
      end
      if (moved | boundary_hit) begin
        slip_count <= 3'd0;
      end else if (held_counts) begin
        slip_select <= held_first;
        slip_count <= |(held_first & slip_select) ? slip_count + 3'd1 : 3'd1;
      end

      // Note an error in a slot out of sync, and take it with the fire that counts
      if (moved) begin
        misaligned_seen <= 1'b0;
      end else if (held_counts) begin
        misaligned_seen <= slot_misaligned;
      end else if (slot_misaligned) begin
        misaligned_seen <= 1'b1;
      end

      // Doubt the boundary on an error in a slot out of sync. The errors of the two words
      // after moved still come from groups decoded at the old boundary.
      moved_late <= {moved_late[0], moved};
      if (moved) begin
        boundary_doubted <= 1'b0;
      end else if (slot_misaligned & ~|moved_late) begin
        boundary_doubted <= 1'b1;
      end

      if (move) begin
        offset_select <= class_first;
        offset <= offset_next;
        locked <= 1'b1;
      end
      moved <= move;
      credit_seen <= move ? slot_credit : 8'h00;
      credit <= moved ? credit_next : 8'h00;
      credit_comma <= moved ? comma_now : 4'h0;
      credit_even <= moved ? (comma_now | age_odd) : 4'h0;
    end
  end

endmodule
