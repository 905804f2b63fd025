diff -ru a/rtl/pcs_lane_rx.sv b/rtl/pcs_lane_rx.sv
--- a/rtl/pcs_lane_rx.sv
+++ b/rtl/pcs_lane_rx.sv
@@ -41,6 +41,7 @@
   logic        settle;
   logic        slot_sync;
   logic        slot_sync_all;
+  logic [3:0]  slot_erring;
 
   logic [51:0] slot_groups;
   logic [47:0] port_groups;
@@ -110,7 +111,8 @@
       .comma(comma),
       .invalid(invalid),
       .data(data),
-      .in_sync(slot_groups[13 * s + 12])
+      .in_sync(slot_groups[13 * s + 12]),
+      .erring(slot_erring[s])
     );
   end
 
@@ -126,6 +128,7 @@
     .clear(moved),
     .settle(settle),
     .slot_groups(slot_groups),
+    .slot_erring(slot_erring),
     .port_groups(port_groups),
     .port_groups_next(port_groups_next),
     .map_valid(status_slot_map_valid),
diff -ru a/rtl/pcs_rx_slot_map.sv b/rtl/pcs_rx_slot_map.sv
--- a/rtl/pcs_rx_slot_map.sv
+++ b/rtl/pcs_rx_slot_map.sv
@@ -6,6 +6,7 @@
   input  logic        clear,
   input  logic        settle,
   input  logic [51:0] slot_groups,
+  input  logic [3:0]  slot_erring,
   output logic [47:0] port_groups,
   output logic [47:0] port_groups_next,
   output logic        map_valid,
@@ -33,6 +34,7 @@
   logic [3:0] port_in_sync;
   logic [3:0] idle_comma;
   logic       stray_comma;
+  logic       error_burst;
 
   always_comb begin
     for (int s = 0; s < 4; s++) begin
@@ -46,6 +48,10 @@
   // groups has moved the ports to other slots
   assign stray_comma = map_valid & idle_comma[slot0] & ~settle;
 
+  // A slip by whole code groups gives disparity errors in each slot whose new port has
+  // the other running disparity. Errors in two slots at once mean that the map is wrong.
+  assign error_burst = $countones(slot_erring) > 1;
+
   // Find the lowest slot carrying a K28.1
   assign marker_seen = |marker & ~settle;
 
@@ -60,7 +66,8 @@
 
   // Set the map on two K28.1 in a row in one slot that is in sync. A new slot marks
   // every port out of sync for one group, so that no frame continues from another
-  // slot. A K28.5 in the slot of port 0 clears the map.
+  // slot. A K28.5 in the slot of port 0 clears the map, and so do errors in two or more
+  // slots, which also keep it from being set.
   always_ff @(posedge clk or negedge align_rst_n) begin
     if (!align_rst_n) begin
       map_valid <= 1'b0;
@@ -88,6 +95,9 @@
         last_valid <= 1'b1;
         last_slot <= marker_slot;
       end
+      if (error_burst) begin
+        map_valid <= 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/pcs_rx_sync.sv b/rtl/pcs_rx_sync.sv
--- a/rtl/pcs_rx_sync.sv
+++ b/rtl/pcs_rx_sync.sv
@@ -9,7 +9,8 @@
   input  logic comma,
   input  logic invalid,
   input  logic data,
-  output logic in_sync
+  output logic in_sync,
+  output logic erring
 );
 
   // States of Clause 36 figure 36-9; bit 3 marks sync acquired
@@ -99,6 +100,11 @@
     endcase
   end
 
+  // Mark the groups after a bad one, until four good groups in a row, and the group on
+  // which the slot leaves sync. A slot whose new port sends its comma at the other parity
+  // leaves sync at once, and would otherwise never count.
+  assign erring = (state[3] & (state[2:0] != 3'b000)) | (in_sync & ~state[3]);
+
   // Report the status under which each group arrived
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
