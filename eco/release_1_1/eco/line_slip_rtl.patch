diff -ru a/rtl/pcs_lane_rx.sv b/rtl/pcs_lane_rx.sv
--- a/rtl/pcs_lane_rx.sv
+++ b/rtl/pcs_lane_rx.sv
@@ -40,6 +40,7 @@
   logic        restart;
   logic        settle;
   logic        slot_sync;
+  logic        slot_sync_all;
 
   logic [51:0] slot_groups;
   logic [47:0] port_groups;
@@ -55,6 +56,7 @@
     .align_rst_n(align_rst_n),
     .rx_word(rx_word),
     .slot_sync(slot_sync),
+    .slot_sync_all(slot_sync_all),
     .aligned(aligned),
     .locked(status_boundary_locked),
     .moved(moved),
@@ -114,6 +116,7 @@
 
   // Gather the sync state of the four slots
   assign slot_sync = slot_groups[12] | slot_groups[25] | slot_groups[38] | slot_groups[51];
+  assign slot_sync_all = slot_groups[12] & slot_groups[25] & slot_groups[38] & slot_groups[51];
 
   // Map slots to ports
   pcs_rx_slot_map u_slot_map (
diff -ru a/rtl/pcs_rx_align.sv b/rtl/pcs_rx_align.sv
--- a/rtl/pcs_rx_align.sv
+++ b/rtl/pcs_rx_align.sv
@@ -5,6 +5,7 @@
   input  logic        align_rst_n,
   input  logic [39:0] rx_word,
   input  logic        slot_sync,
+  input  logic        slot_sync_all,
   output logic [39:0] aligned,
   output logic        locked,
   output logic        moved,
@@ -24,9 +25,11 @@
   logic [39:0] boundary_mask;
   logic        boundary_hit;
   logic        sync_hold;
+  logic        sync_partial;
   logic [1:0]  comma_count [40];
   logic [1:0]  comma_age [40];
   logic [39:0] fire;
+  logic [39:0] spaced_fire;
   logic [9:0]  class_fire;
   logic [9:0]  class_first;
   logic [7:0]  slot_credit;
@@ -38,6 +41,11 @@
   logic [2:0]  total;
   logic        move;
   logic [3:0]  offset_next;
+  logic [9:0]  held;
+  logic [9:0]  held_first;
+  logic        slip;
+  logic [9:0]  slip_select;
+  logic [2:0]  slip_count;
 
   // Join the captured word with the next word straight from the pins
   assign window = {rx_word, captured};
@@ -56,11 +64,13 @@
       aligned <= '0;
       comma_hit <= '0;
       sync_hold <= 1'b0;
+      sync_partial <= 1'b0;
     end else begin
       captured <= rx_word;
       aligned <= aligned_next;
       comma_hit <= comma_hit_next;
       sync_hold <= slot_sync;
+      sync_partial <= slot_sync & ~slot_sync_all;
     end
   end
 
@@ -68,10 +78,13 @@
   assign boundary_mask = {4{offset_select}};
   assign boundary_hit = locked & |(comma_hit & boundary_mask);
 
-  // Fire on the third comma at one position
+  // Fire on the third and every later comma at one position. Only a comma that did not
+  // also come in the word before counts toward a slip, because repeated payload bytes
+  // can form a false comma at one position in every word.
   always_comb begin
     for (int p = 0; p < 40; p++) begin
-      fire[p] = comma_hit[p] & (comma_count[p] == 2'd2) & ~boundary_hit;
+      fire[p] = comma_hit[p] & comma_count[p][1] & ~boundary_hit;
+      spaced_fire[p] = fire[p] & (comma_age[p] != 2'd0);
     end
     for (int j = 0; j < 10; j++) begin
       class_fire[j] = fire[j] | fire[j + 10] | fire[j + 20] | fire[j + 30];
@@ -80,8 +93,24 @@
 
   // Hold the boundary while any slot is in sync. False commas across two ports'
   // data can't move it then, and a boundary taken from them is left again because
-  // no slot syncs on it.
-  assign move = |class_fire & ~sync_hold;
+  // no slot syncs on it. A slip is the exception: while some slots are in sync and
+  // others are not, the sixth held fire at one offset with no comma at the boundary
+  // between moves it, even though slots that decode valid groups at the old boundary
+  // stay in sync. On a good boundary every slot is in sync, or a comma at the
+  // boundary comes with every idle gap.
+  assign slip = (slip_count == 3'd5) & sync_partial & |(spaced_fire & {4{slip_select}});
+
+  // Take the lowest offset of the held fires, which are counted a word later
+  always_comb begin
+    held_first = '0;
+    for (int j = 9; j >= 0; j--) begin
+      if (held[j]) begin
+        held_first = '0;
+        held_first[j] = 1'b1;
+      end
+    end
+  end
+  assign move = (|class_fire & ~sync_hold) | slip;
 
   // Take the lowest offset when several fire together
   always_comb begin
@@ -130,9 +159,10 @@
   end
 
   // Count commas per position and move the boundary. A count restarts after three words
-  // without a comma at its position. Idles and configuration sets repeat a comma at least
-  // every fourth word, while false commas in frame data are scattered, so they can't add up
-  // to a move in the long gaps between idles on every port.
+  // without a comma at its position and on a comma at the boundary, and holds once it has
+  // seen two. Idles and configuration sets repeat a comma at least every fourth word,
+  // while false commas in frame data are scattered, so they can't add up to a move in the
+  // long gaps between idles on every port.
   always_ff @(posedge clk or negedge align_rst_n) begin
     if (!align_rst_n) begin
       for (int p = 0; p < 40; p++) begin
@@ -140,6 +170,9 @@
         comma_age[p] <= 2'd0;
       end
       offset_select <= 10'b00_0000_0001;
+      slip_select <= 10'b00_0000_0001;
+      held <= 10'h000;
+      slip_count <= 3'd0;
       offset <= 4'd0;
       locked <= 1'b0;
       moved <= 1'b0;
@@ -149,10 +182,10 @@
       credit_even <= 4'h0;
     end else begin
       for (int p = 0; p < 40; p++) begin
-        if (move | boundary_hit | sync_hold) begin
+        if (move | boundary_hit) begin
           comma_count[p] <= 2'd0;
         end else if (comma_hit[p]) begin
-          comma_count[p] <= comma_count[p] + 2'd1;
+          comma_count[p] <= comma_count[p] | {comma_count[p][0], 1'b1};
         end else if (comma_age[p] == 2'd3) begin
           comma_count[p] <= 2'd0;
         end
@@ -162,6 +195,15 @@
           comma_age[p] <= comma_age[p] + 2'd1;
         end
       end
+      for (int j = 0; j < 10; j++) begin
+        held[j] <= sync_partial & (spaced_fire[j] | spaced_fire[j + 10] | spaced_fire[j + 20] | spaced_fire[j + 30]);
+      end
+      if (moved | boundary_hit) begin
+        slip_count <= 3'd0;
+      end else if (|held) begin
+        slip_select <= held_first;
+        slip_count <= |(held_first & slip_select) ? slip_count + 3'd1 : 3'd1;
+      end
       if (move) begin
         offset_select <= class_first;
         offset <= offset_next;
diff -ru a/rtl/pcs_rx_slot_map.sv b/rtl/pcs_rx_slot_map.sv
--- a/rtl/pcs_rx_slot_map.sv
+++ b/rtl/pcs_rx_slot_map.sv
@@ -31,13 +31,21 @@
   logic [1:0] slot_index [4];
   logic [12:0] source [4];
   logic [3:0] port_in_sync;
+  logic [3:0] idle_comma;
+  logic       stray_comma;
 
   always_comb begin
     for (int s = 0; s < 4; s++) begin
-      marker[s] = slot_groups[SLOT_WIDTH * s + SLOT_MARKER];
+      marker[s] = slot_groups[SLOT_WIDTH * s + SLOT_MARKER] & slot_groups[SLOT_WIDTH * s + SLOT_IN_SYNC];
+      idle_comma[s] = slot_groups[SLOT_WIDTH * s + SLOT_IN_SYNC] & slot_groups[SLOT_WIDTH * s + ENTRY_CTRL]
+          & (slot_groups[SLOT_WIDTH * s +: 8] == K28_5);
     end
   end
 
+  // Port 0 sends K28.1 only, so a K28.5 in its slot means that a slip by whole code
+  // groups has moved the ports to other slots
+  assign stray_comma = map_valid & idle_comma[slot0] & ~settle;
+
   // Find the lowest slot carrying a K28.1
   assign marker_seen = |marker & ~settle;
 
@@ -50,8 +58,9 @@
     end
   end
 
-  // Set the map on two K28.1 in a row in one slot. A new slot marks every port
-  // out of sync for one group, so that no frame continues from another slot.
+  // Set the map on two K28.1 in a row in one slot that is in sync. A new slot marks
+  // every port out of sync for one group, so that no frame continues from another
+  // slot. A K28.5 in the slot of port 0 clears the map.
   always_ff @(posedge clk or negedge align_rst_n) begin
     if (!align_rst_n) begin
       map_valid <= 1'b0;
@@ -67,6 +76,9 @@
       last_slot <= 2'd0;
     end else begin
       remap <= 1'b0;
+      if (stray_comma) begin
+        map_valid <= 1'b0;
+      end
       if (marker_seen) begin
         if (last_valid & (last_slot == marker_slot)) begin
           map_valid <= 1'b1;
diff -ru a/rtl/pcs_rx_sync.sv b/rtl/pcs_rx_sync.sv
--- a/rtl/pcs_rx_sync.sv
+++ b/rtl/pcs_rx_sync.sv
@@ -59,6 +59,13 @@
       default: state_next = LOSS_OF_SYNC;
     endcase
 
+    // Acquire again from a comma at the wrong parity. A slip by whole code groups can
+    // hand the slot another port's groups, whose idles have the other parity, and the
+    // commas of one short idle gap then suffice.
+    if (state[3] & comma & rx_even) begin
+      state_next = COMMA_DETECT_1;
+    end
+
     // Start with the commas that the aligner already counted at this slot. When the
     // last of them is the current group, start in the comma state that it enters.
     if (restart) begin
