// Slot to port map
module pcs_rx_slot_map (
  input  logic        clk,
  input  logic        align_rst_n,
  input  logic        datapath_rst_n,
  input  logic        clear,
  input  logic        settle,
  input  logic [51:0] slot_groups,
  input  logic [3:0]  slot_erring,
  input  logic [3:0]  slot_parity_watch,
  input  logic [3:0]  slot_parity_changed,
  input  logic [3:0]  slot_parity_held,
  input  logic [3:0]  comma_k28_5,
  output logic [47:0] port_groups,
  output logic [47:0] port_groups_next,
  output logic        map_valid,
  output logic [1:0]  slot0,
  output logic        reseed,
  output logic        parity_pending
);

  import pcs_pkg::*;

  // Slot group fields, 13 bits a slot
  localparam int SLOT_WIDTH = 13;
  localparam int SLOT_MARKER = 11;
  localparam int SLOT_IN_SYNC = 12;

  // Reset value of the port groups, out of sync
  localparam logic [47:0] PORTS_OUT_OF_SYNC = {4{12'h800}};

  logic [3:0] marker;
  logic       marker_seen;
  logic [1:0] marker_slot;
  logic [3:0] marker_any;
  logic       marker_any_seen;
  logic [1:0] marker_any_slot;
  logic       remap;
  logic       last_valid;
  logic [1:0] last_slot;
  logic [1:0] slot_index [4];
  logic [12:0] source [4];
  logic [3:0] port_in_sync;
  logic [12:0] slot0_group;
  logic       slot0_mark;
  logic [3:0] slot0_marks;
  logic       slot0_start;
  logic       stray_comma;
  logic       error_burst;
  logic       parity_witness;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      marker_any[s] = slot_groups[SLOT_WIDTH * s + SLOT_MARKER];
      marker[s] = marker_any[s] & slot_groups[SLOT_WIDTH * s + SLOT_IN_SYNC];
    end
  end

  // Mark the K28.5 of another port in port 0's slot
  assign slot0_group = slot_groups[SLOT_WIDTH * slot0 +: SLOT_WIDTH];
  assign slot0_mark = map_valid & comma_k28_5[slot0] & ~settle;
  assign slot0_start = map_valid & slot0_group[ENTRY_CTRL] & (slot0_group[7:0] == K27_7);

  // Clear on a second mark, or on a /S/, within four words of a mark. Port 0 sends
  // K28.1 only, but one bit error can turn a data group of port 0 into a K28.5, so
  // one mark alone clears nothing. The /S/ counts in sync or not, because the
  // first K28.5 of a port at the other parity takes the slot out of sync.
  assign stray_comma = (slot0_mark | slot0_start) & |slot0_marks;

  // A slip by whole code groups gives disparity errors in each slot whose new port has
  // the other running disparity. Errors in two slots at once mean that the map is wrong.
  assign error_burst = $countones(slot_erring) > 1;

  // A slip by whole code groups moves the idles of one to three slots to the other parity
  // and leaves the rest, while a loss of an odd number of words moves all four. So clear
  // the map when a slot whose parity was checked before the change keeps its parity after
  // another slot has changed. A change is held while some slot is still watched.
  assign parity_witness = map_valid & parity_pending & |slot_parity_held & ~settle;

  // Find the lowest slot carrying a K28.1
  assign marker_seen = |marker & ~settle;

  always_comb begin
    marker_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (marker[s]) begin
        marker_slot = 2'(s);
      end
    end
  end

  // Find the lowest slot carrying a K28.1, in sync or not
  assign marker_any_seen = |marker_any & ~settle;

  always_comb begin
    marker_any_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (marker_any[s]) begin
        marker_any_slot = 2'(s);
      end
    end
  end

  // Set the map on two K28.1 in a row in one slot, the second in sync. A move to another
  // slot marks every port out of sync for one group, so that no frame continues from
  // another slot. A set from a cleared map or to another slot pulses reseed, because
  // after a slip by whole code groups each slot still holds its old port's running
  // disparity and parity. Errors in two or more slots clear the map and keep it from
  // being set.
  always_ff @(posedge clk or negedge align_rst_n) begin
    if (!align_rst_n) begin
      map_valid <= 1'b0;
      slot0 <= 2'd0;
      remap <= 1'b0;
      reseed <= 1'b0;
      slot0_marks <= 4'h0;
      last_valid <= 1'b0;
      last_slot <= 2'd0;
      parity_pending <= 1'b0;
    end else if (clear) begin
      map_valid <= 1'b0;
      slot0 <= 2'd0;
      remap <= 1'b0;
      reseed <= 1'b0;
      slot0_marks <= 4'h0;
      last_valid <= 1'b0;
      last_slot <= 2'd0;
      parity_pending <= 1'b0;
    end else begin
      remap <= 1'b0;
      reseed <= 1'b0;
      slot0_marks <= {slot0_marks[2:0], slot0_mark};
      parity_pending <= map_valid & (parity_pending | |slot_parity_changed) & |slot_parity_watch;
      if (stray_comma | parity_witness) begin
        map_valid <= 1'b0;
      end
      if (marker_seen) begin
        if (last_valid & (last_slot == marker_slot)) begin
          map_valid <= 1'b1;
          slot0 <= marker_slot;
          remap <= map_valid & (slot0 != marker_slot);
          if (~map_valid | (slot0 != marker_slot)) begin
            reseed <= 1'b1;
            slot0_marks <= 4'h0;
            parity_pending <= 1'b0;
          end
        end
      end

      // Take the first of the two K28.1 while the slot is still acquiring sync, so
      // that the idle gap that finds the boundary also sets the map. Its four
      // commas take the slot into sync, and a 12-byte gap holds only one more.
      if (marker_seen) begin
        last_valid <= 1'b1;
        last_slot <= marker_slot;
      end else if (marker_any_seen) begin
        last_valid <= 1'b1;
        last_slot <= marker_any_slot;
      end
      if (error_burst) begin
        map_valid <= 1'b0;
        reseed <= 1'b0;
      end
    end
  end

  // Rotate slots to ports. A port counts as in sync only once the map is
  // known, so that no slot's frame reaches another port's buffer.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slot_index[p] = slot0 + 2'(p);
      source[p] = slot_groups[SLOT_WIDTH * slot_index[p] +: SLOT_WIDTH];
      port_in_sync[p] = source[p][SLOT_IN_SYNC] & map_valid & ~remap;
      port_groups_next[12 * p + ENTRY_NO_SYNC] = ~port_in_sync[p];
      port_groups_next[12 * p + ENTRY_DISPARITY_ERROR] = source[p][ENTRY_DISPARITY_ERROR] & port_in_sync[p];
      port_groups_next[12 * p + ENTRY_CODE_ERROR] = source[p][ENTRY_CODE_ERROR] & port_in_sync[p];
      port_groups_next[12 * p + ENTRY_CTRL] = source[p][ENTRY_CTRL];
      port_groups_next[12 * p + 7] = source[p][7] | (source[p][SLOT_MARKER] & map_valid);
      port_groups_next[12 * p +: 7] = source[p][6:0];
    end
  end

  always_ff @(posedge clk or negedge datapath_rst_n) begin
    if (!datapath_rst_n) begin
      port_groups <= PORTS_OUT_OF_SYNC;
    end else begin
      port_groups <= port_groups_next;
    end
  end

endmodule
