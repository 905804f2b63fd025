diff -ru a/model/pcs_model_pkg.sv b/model/pcs_model_pkg.sv
--- a/model/pcs_model_pkg.sv
+++ b/model/pcs_model_pkg.sv
@@ -1186,6 +1186,15 @@
     endfunction
   endclass
 
+  // A frame as delivered at the receive GMII
+  class received_frame;
+    int port;
+    logic [7:0] bytes[$];
+    bit error[$];
+    longint start_cycle;
+    longint end_cycle;
+  endclass
+
   // Check of one port's receive GMII against the frames sent
   class rx_checker;
     int port;
@@ -1234,12 +1243,26 @@
     longint resume_from;
     longint resume_cycle;
 
+    // After a line slip, frames that match nothing are handed to the bench, and the first whole
+    // frame sent after the slip ends the slip
+    bit slip_mode;
+    bit carriers_free;
+    real resume_west;
+    bit resume_strict;
+    bit resumed;
+    received_frame unmatched[$];
+
     function new(int port_index, counter_model model);
       port = port_index;
       counters = model;
       last_cut_cycle = -1;
       resume_from = -1;
       resume_cycle = -1;
+      resume_west = -1.0;
+      slip_mode = 0;
+      carriers_free = 0;
+      resume_strict = 0;
+      resumed = 0;
       enabled = 0;
       in_frame = 0;
       stamp_valid = 0;
@@ -1324,6 +1347,17 @@
         end
         if (!expected[i].droppable) break;
       end
+      if (index < 0 && slip_mode) begin
+        received_frame record = new();
+        record.port = port;
+        record.bytes = got_value;
+        record.error = got_error;
+        record.start_cycle = start_cycle;
+        record.end_cycle = last_byte_cycle;
+        unmatched.push_back(record);
+        previous_frame = null;
+        return;
+      end
       if (index < 0) begin
         if (is_cut && expected.size() > 0 && prefix(expected[0]))
           fail($sformatf("port %0d frame %0d (%0d bytes) from cycle %0d cut with rx_er after %0d bytes, on a lane that was not stopped",
@@ -1361,7 +1395,18 @@
       end else if (is_whole) begin
         delivered++;
         counters.receive_frame(f, 1);
-        if (resume_from >= 0 && resume_cycle < 0 && start_cycle >= resume_from) resume_cycle = start_cycle;
+        if (slip_mode) previous_frame = null;
+        if (resume_from >= 0 && resume_cycle < 0 && start_cycle >= resume_from && (resume_west < 0.0 || f.west_time > resume_west)) begin
+          resume_cycle = start_cycle;
+
+          // Every frame sent from the resumption on must arrive whole
+          if (resume_strict) begin
+            foreach (expected[i]) expected[i].droppable = 0;
+            slip_mode = 0;
+            carriers_free = 0;
+            resumed = 1;
+          end
+        end
 
         // Idles between two whole frames differ from those sent by whole /I2/ pairs
         if (previous_frame != null && replication == 1) begin
@@ -1417,6 +1462,8 @@
       // Stamp holds from one SFD to the next
       sfd_now = ce && dv && in_frame && !frame_sfd && value == SFD && !er;
       if (sfd_now) foreach (got_value[i]) if (got_value[i] != PREAMBLE || got_error[i]) sfd_now = 0;
+      // A frame decoded from a slipped line may carry 0xD5 anywhere
+      if (slip_mode && ce && dv && value == SFD) sfd_now = 1;
       if (stamp_valid && !sfd_now && stamp !== held_stamp) begin
         fail($sformatf("port %0d rx_ts changed from %08h to %08h outside an SFD", port, held_stamp, stamp));
         held_stamp = stamp;
@@ -1464,7 +1511,7 @@
             if (!in_false_carrier) begin
               false_carriers++;
               if (carriers_allowed > 0) carriers_allowed--;
-              else if (!lenient) fail($sformatf("port %0d unexpected false carrier at cycle %0d", port, cycle));
+              else if (!lenient && !carriers_free) fail($sformatf("port %0d unexpected false carrier at cycle %0d", port, cycle));
             end
             in_false_carrier = 1;
           end else if (!lenient) fail($sformatf("port %0d rx_er with rxd %02h outside a frame at cycle %0d", port, value, cycle));
diff -ru a/tb/pcs_bank_tb.sv b/tb/pcs_bank_tb.sv
--- a/tb/pcs_bank_tb.sv
+++ b/tb/pcs_bank_tb.sv
@@ -158,6 +158,9 @@
   int false_comma_count [4];
   bit count_false_commas [4];
   logic [39:0] last_lane_word [4];
+  frame recent_frames [4][$];
+  localparam int HISTORY_WORDS = 4096;
+  logic [39:0] word_history [4][HISTORY_WORDS];
 
   // Core cycle state
   longint cycle = -1;
@@ -250,7 +253,9 @@
       longint index = far_lanes[n].started_words.pop_front();
       f.sent_time = now;
       f.qusgmii = lane_qusgmii[n];
-      f.droppable = lane_disturbed[n] || now < lane_disturbed_until[n];
+      f.droppable = (lane_disturbed[n] || now < lane_disturbed_until[n]) && !receive_checks[f.port].resumed;
+      recent_frames[n].push_back(f);
+      if (recent_frames[n].size() > 64) void'(recent_frames[n].pop_front());
 
       // A /S/ that follows no idle is a false carrier, not a frame
       if (f.false_start) begin
@@ -276,6 +281,7 @@
       end
     end
     last_lane_word[n] = word;
+    word_history[n][int'((far_lanes[n].word_index - 1) % HISTORY_WORDS)] = word;
   endfunction
 
   // Drive each word at the falling edge, inside its valid window and in a time step the clocks need anyway
@@ -575,12 +581,20 @@
                      counters.low[port][index], counters.high[port][index]));
   endtask
 
+  function automatic int counter_entry(int port, int index);
+    return 256 * (port / 8) + 32 * (port % 8) + index;
+  endfunction
+
   // Read counters in an order that follows a sweep of one entry a cycle with 32 entries a port,
   // so that a read seldom waits for a whole sweep
   task automatic check_counters(int ports [$], int indices [$]);
     int entries [$];
+    foreach (ports[k]) foreach (indices[i]) entries.push_back(counter_entry(ports[k], indices[i]));
+    check_entries(entries);
+  endtask
+
+  task automatic check_entries(int entries [$]);
     int position = 0;
-    foreach (ports[k]) foreach (indices[i]) entries.push_back(256 * (ports[k] / 8) + 32 * (ports[k] % 8) + indices[i]);
     while (entries.size() > 0) begin
       int best = 0;
       int best_distance = 1000;
@@ -699,7 +713,7 @@
       waited += 50;
     end
     if (traffic_pending()) fail("traffic still queued at the end of the drain");
-    wait_cycles(200);
+    wait_cycles(100);
   endtask
 
   // Mark the frames that a disturbance on a lane may cut or lose
@@ -1091,8 +1105,8 @@
     int waited = 0;
     while (traffic_pending() && waited < limit) begin
       int delivered = 0;
-      wait_cycles(2000);
-      waited += 2000;
+      wait_cycles(500);
+      waited += 500;
       for (int p = 0; p < 16; p++) delivered += receive_checks[p].delivered;
       $display("%s: cycle %0d, %0d frames delivered, %0d failures", name, cycle, delivered, failures);
     end
@@ -1367,10 +1381,9 @@
       end
       if (cut == 0) fail($sformatf("no frame of lane %0d was cut by its four stops", n));
     end
-    for (int p = 0; p < 16; p += 3) check_counter(p, TX_FRAMES);
-    check_counter(3, TX_OCTETS);
-    check_counter(12, RX_CODE_ERRORS);
-    check_counter(6, RX_DISPARITY_ERRORS);
+    check_entries('{counter_entry(0, TX_FRAMES), counter_entry(3, TX_FRAMES), counter_entry(6, TX_FRAMES), counter_entry(9, TX_FRAMES),
+                    counter_entry(12, TX_FRAMES), counter_entry(15, TX_FRAMES), counter_entry(3, TX_OCTETS),
+                    counter_entry(12, RX_CODE_ERRORS), counter_entry(6, RX_DISPARITY_ERRORS)});
     finish_run();
   endtask
 
@@ -1530,12 +1543,7 @@
     tx_ce_check[3] = 1;
     tx_ce_last[3] = -1;
 
-    for (int p = 0; p < 16; p += 5) begin
-      check_counter(p, TX_FRAMES);
-      check_counter(p, TX_OCTETS);
-      check_counter(p, RX_FRAMES);
-      check_counter(p, RX_CODE_ERRORS);
-    end
+    check_counters('{0, 5, 10, 15}, '{TX_FRAMES, TX_OCTETS, RX_FRAMES, RX_CODE_ERRORS});
     run_test_mode();
     finish_run();
   endtask
@@ -1682,10 +1690,7 @@
       if (receive_checks[p].delivered == 0) fail($sformatf("port %0d received no frame", p));
     end
     if (odd == 0) fail("no QUSGMII frame started on an odd code group");
-    check_counter(2, RX_FRAMES);
-    check_counter(2, TX_OCTETS);
-    check_counter(5, RX_OCTETS);
-    check_counter(14, TX_FRAMES);
+    check_entries('{counter_entry(2, RX_FRAMES), counter_entry(2, TX_OCTETS), counter_entry(5, RX_OCTETS), counter_entry(14, TX_FRAMES)});
     finish_run();
   endtask
 
@@ -2201,34 +2206,23 @@
       int bank_indices [$] = '{RX_OCTETS, TX_OCTETS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, TX_FRAGMENTS, RX_FRAMES, RX_FRAGMENTS};
       check_counters(bank_ports, bank_indices);
     end
-    check_counter(0, RX_ERROR_FRAMES);
-    check_counter(5, RX_ERROR_FRAMES);
-    check_counter(3, RX_FRAMES_64);
-    check_counter(6, RX_SYNC_LOSSES);
-    check_counter(6, RX_CODE_ERRORS);
-    check_counter(10, RX_FALSE_CARRIERS);
-    check_counter(4, RX_FALSE_CARRIERS);
-    check_counter(6, RX_FRAMES);
-    check_counter(8, RX_SYNC_LOSSES);
-    check_counter(9, RX_OCTETS);
-    foreach (error_ports[i]) begin
-      int p = error_ports[i];
-      check_counter(p, RX_CODE_ERRORS);
-      check_counter(p, RX_DISPARITY_ERRORS);
-      check_counter(p, RX_ERROR_FRAMES);
-      check_counter(p, TX_ERROR_FRAMES);
-    end
-    check_counter(13, RX_CODE_ERRORS);
-    check_counter(13, RX_FALSE_CARRIERS);
-    check_counter(13, RX_FRAMES);
-    check_counter(13, TX_FRAMES);
-    check_counter(13, TX_OCTETS);
-    check_counter(14, RX_DISPARITY_ERRORS);
-    for (int p = 0; p < 16; p++) begin
-      check_counter(p, RX_SYNC_LOSSES);
-      check_counter(p, RX_ERROR_FRAMES);
-      check_counter(p, RX_CODE_ERRORS);
-      check_counter(p, RX_FRAGMENTS);
+    // The counters no longer move, so they are read in the order of the sweep
+    begin
+      int entries [$] = '{counter_entry(0, RX_ERROR_FRAMES), counter_entry(5, RX_ERROR_FRAMES), counter_entry(3, RX_FRAMES_64),
+                          counter_entry(6, RX_SYNC_LOSSES), counter_entry(6, RX_CODE_ERRORS), counter_entry(10, RX_FALSE_CARRIERS),
+                          counter_entry(4, RX_FALSE_CARRIERS), counter_entry(6, RX_FRAMES), counter_entry(8, RX_SYNC_LOSSES),
+                          counter_entry(9, RX_OCTETS), counter_entry(13, RX_CODE_ERRORS), counter_entry(13, RX_FALSE_CARRIERS),
+                          counter_entry(13, RX_FRAMES), counter_entry(13, TX_FRAMES), counter_entry(13, TX_OCTETS),
+                          counter_entry(14, RX_DISPARITY_ERRORS)};
+      foreach (error_ports[i]) begin
+        int indices [4] = '{RX_CODE_ERRORS, RX_DISPARITY_ERRORS, RX_ERROR_FRAMES, TX_ERROR_FRAMES};
+        foreach (indices[k]) entries.push_back(counter_entry(error_ports[i], indices[k]));
+      end
+      for (int p = 0; p < 16; p++) begin
+        int indices [4] = '{RX_SYNC_LOSSES, RX_ERROR_FRAMES, RX_CODE_ERRORS, RX_FRAGMENTS};
+        foreach (indices[k]) entries.push_back(counter_entry(p, indices[k]));
+      end
+      check_entries(entries);
     end
     finish_run();
   endtask
@@ -2512,6 +2506,839 @@
     finish_run();
   endtask
 
+  // Line slip record, one entry a slip
+  localparam int SLIP_LIMIT = 48;
+  localparam int SLIP_ROUNDS = 13;
+  localparam int ROUND_BUSY = 0;
+  localparam int ROUND_IDLE = 1;
+  localparam int ROUND_MIXED = 2;
+  localparam int ROUND_LONG = 3;
+  localparam int SLIP_RUNNING = 0;
+  localparam int SLIP_STOPPED = 1;
+  localparam int SLIP_AUTONEG = 2;
+  localparam int AUTONEG_TIMER = 100;
+  localparam int AUTONEG_LIMIT = 12000;
+
+  int slip_count = 0;
+  int slip_lane [SLIP_LIMIT];
+  int slip_round [SLIP_LIMIT];
+  int slip_bits [SLIP_LIMIT];
+  int slip_shift_from [SLIP_LIMIT];
+  int slip_shift_to [SLIP_LIMIT];
+  int slip_kind [SLIP_LIMIT];
+  int slip_traffic [SLIP_LIMIT];
+  real slip_time [SLIP_LIMIT];
+  longint slip_cycle [SLIP_LIMIT];
+  longint slip_origin [SLIP_LIMIT];
+  int slip_phase [SLIP_LIMIT];
+  int slip_resume [SLIP_LIMIT][4];
+  int slip_sync [SLIP_LIMIT][4];
+  int slip_error_frames [SLIP_LIMIT];
+  int slip_first_kind [SLIP_LIMIT];
+  int slip_second_kind [SLIP_LIMIT];
+  bit slip_map_cleared [SLIP_LIMIT];
+  frame slip_open [SLIP_LIMIT][4];
+  int slip_position [SLIP_LIMIT][4];
+  longint slip_groups [SLIP_LIMIT][4];
+  longint slip_word [SLIP_LIMIT];
+  int port_slip [16];
+  bit round_idle [SLIP_ROUNDS + 1][16];
+  int round_kind [SLIP_ROUNDS + 1];
+  frame filler_frames [16][$];
+  int exceptions_first = 0;
+  int exceptions_second = 0;
+  int splices_with_error = 0;
+  int target_slip = -1;
+  bit slip_negotiating = 0;
+  int slip_autoneg_cycles = -1;
+
+  function automatic string slip_kind_key(int kind);
+    case (kind)
+      SLIP_STOPPED: return "stopped";
+      SLIP_AUTONEG: return "autoneg";
+      default: return "running";
+    endcase
+  endfunction
+
+  function automatic string traffic_key(int traffic);
+    case (traffic)
+      ROUND_IDLE: return "idle";
+      ROUND_MIXED: return "mixed";
+      ROUND_LONG: return "long";
+      default: return "busy";
+    endcase
+  endfunction
+
+  function automatic string slip_name(int s);
+    return $sformatf("slip %0d (round %0d, lane %0d, %0d bits, shift %0d to %0d, cycle %0d, %s, %s)", s, slip_round[s],
+                     slip_lane[s], slip_bits[s], slip_shift_from[s], slip_shift_to[s], slip_cycle[s],
+                     slip_kind_key(slip_kind[s]), traffic_key(slip_traffic[s]));
+  endfunction
+
+  // Port of the lane whose code groups reach the old slot of port q after a slip by whole code groups
+  function automatic int source_port(int s, int q);
+    return (q + slip_shift_from[s] / 10 - slip_shift_to[s] / 10 + 8) % 4;
+  endfunction
+
+  function automatic int prefix_length(received_frame r, frame f);
+    int k = 0;
+    while (k < r.bytes.size() && k < f.bytes.size() && !r.error[k] && r.bytes[k] === f.bytes[k]) k++;
+    return k;
+  endfunction
+
+  function automatic string received_text(received_frame r);
+    string text = "";
+    for (int i = 0; i < r.bytes.size() && i < 16; i++) text = {text, $sformatf(" %02h%s", r.bytes[i], r.error[i] ? "!" : "")};
+    if (r.bytes.size() > 16) text = {text, " ..."};
+    return text;
+  endfunction
+
+  // What the frame has in common with the frames that were open at the slip
+  function automatic void explain_frame(received_frame r, int s);
+    int n = slip_lane[s];
+    string errors = "";
+    foreach (r.error[i]) if (r.error[i]) errors = {errors, $sformatf(" %0d", i)};
+    $display("line_slip:   rx_er at bytes%s", errors == "" ? " none" : errors);
+    for (int u = 0; u < 4; u++) begin
+      frame g = slip_open[s][u];
+      int head = 0;
+      int tail = 0;
+      if (g == null) begin
+        $display("line_slip:   port %0d was idle at the slip", 4 * n + u);
+        continue;
+      end
+      head = prefix_length(r, g);
+      while (tail < r.bytes.size() && tail < g.bytes.size() && r.bytes[r.bytes.size() - 1 - tail] === g.bytes[g.bytes.size() - 1 - tail]) tail++;
+      $display("line_slip:   port %0d was at byte %0d of frame %0d (%0d bytes): first %0d bytes equal, last %0d bytes equal",
+               4 * n + u, slip_position[s][u], g.id, g.bytes.size(), head, tail);
+    end
+    foreach (recent_frames[n][i]) begin
+      frame g = recent_frames[n][i];
+      int tail = 0;
+      if (g.start_group <= slip_groups[s][g.port % 4]) continue;
+      while (tail < r.bytes.size() && tail < g.bytes.size() && r.bytes[r.bytes.size() - 1 - tail] === g.bytes[g.bytes.size() - 1 - tail]) tail++;
+      if (tail >= 8) $display("line_slip:   frame %0d of port %0d (%0d bytes), started after the slip: last %0d bytes equal",
+                              g.id, g.port, g.bytes.size(), tail);
+    end
+  endfunction
+
+  // Code group at bit start of word j and the next, as the words were at the pins
+  function automatic logic [9:0] pin_group(int n, longint j, int start);
+    logic [79:0] both = {word_history[n][int'((j + 1) % HISTORY_WORDS)], word_history[n][int'(j % HISTORY_WORDS)]};
+    return both[start +: 10];
+  endfunction
+
+  // Decode the slot of port q at the boundary it had before slip s, from the words at the pins, and
+  // tell whether r is what that slot delivers: its own bytes up to the slip, then valid data groups,
+  // then a valid /T/. With errors allowed, a bad group may stand where r carries rx_er. Garbage is the
+  // number of bytes of r decoded after the slip.
+  function automatic bit old_boundary_frame(received_frame r, int s, int q, bit errors, output string note, output int garbage);
+    int n = slip_lane[s];
+    int start = (10 * q + slip_shift_from[s]) % 40;
+    longint first = slip_word[s] - 24;
+    longint newest = far_lanes[n].word_index - 2;
+    longint end_word = -1;
+    logic rd = 1'b0;
+    bit clean = 0;
+    bit restarted = 0;
+    int i;
+    int anchored = 0;
+    garbage = 0;
+
+    // Running disparity from the words before the slip, which decode without error
+    for (int trial = 0; trial < 2 && !clean; trial++) begin
+      rd = trial[0];
+      clean = 1;
+      for (longint j = first; j < slip_word[s] - 1; j++) begin
+        logic [9:0] group = pin_group(n, j, start);
+        if (classify(group, rd) != GROUP_GOOD) clean = 0;
+        rd = group_rd(group, rd);
+      end
+    end
+    if (!clean) begin
+      note = "the groups before the slip do not decode";
+      return 0;
+    end
+
+    // Valid data groups from the slip on, up to a /T/
+    for (longint j = slip_word[s] - 1; j <= newest && end_word < 0; j++) begin
+      logic [9:0] group = pin_group(n, j, start);
+      decoded_t entry = decode_table[group];
+      int kind = classify(group, rd);
+      rd = group_rd(group, rd);
+      if (kind != GROUP_GOOD) begin
+        note = $sformatf("word %0d after the slip holds %s, %s", j - slip_word[s], symbol_name(group),
+                         kind == GROUP_CODE_ERROR ? "a code error" : "a disparity error");
+        if (!errors) return 0;
+      end
+      else if (entry.k && entry.value == K29_7) end_word = j;
+      else if (entry.k && !errors) begin
+        note = $sformatf("word %0d after the slip holds %s", j - slip_word[s], symbol_name(group));
+        return 0;
+      end
+    end
+    if (end_word < 0) begin
+      note = "no /T/ follows the slip";
+      return 0;
+    end
+
+    // Walk back from the /T/ over the bytes of r into the groups before the slip. The disparity is
+    // not known there, so a bad group shows as one outside both columns or as a control group.
+    i = r.bytes.size() - 1;
+    for (longint j = end_word - 1; j >= first && i >= 0; j--) begin
+      logic [9:0] group = pin_group(n, j, start);
+      decoded_t entry = decode_table[group];
+      bit header = lane_qusgmii[n] && i >= 1 && i <= 4;
+      bit bad = j >= slip_word[s] - 1 && (entry.k || !(entry.valid_minus || entry.valid_plus) || r.error[i]);
+
+      // In QUSGMII the stamp after a /S/ inside the frame may be delivered as preamble as well
+      if (errors && lane_qusgmii[n] && r.bytes[i] === PREAMBLE)
+        for (int back = 1; back <= 4; back++) if (is_special(pin_group(n, j - back, start), K27_7)) header = 1;
+      if (errors && entry.k && entry.value == K27_7 && i > 0) restarted = 1;
+      if (entry.k && i == 0 && entry.value == K27_7) break;
+      if (errors && bad && r.error[i]) begin
+        garbage++;
+        i--;
+        continue;
+      end
+
+      // A /S/ inside the frame, delivered as preamble
+      if (errors && entry.k && entry.value == K27_7 && r.bytes[i] === PREAMBLE) begin
+        garbage++;
+        i--;
+        continue;
+      end
+      if (entry.k) begin
+        note = $sformatf("the frame differs from the decoded groups at byte %0d", i);
+        return 0;
+      end
+      if (r.error[i] || (!header && r.bytes[i] !== entry.value)) begin
+        note = $sformatf("the frame differs from the decoded groups at byte %0d", i);
+        return 0;
+      end
+      if (j >= slip_word[s] - 1) garbage++;
+      else anchored++;
+      i--;
+      if (anchored >= 6) break;
+    end
+    if (prefix_length(r, slip_open[s][q]) < i + 1) begin
+      note = $sformatf("the frame differs from its own frame before byte %0d", i + 1);
+      return 0;
+    end
+    if (restarted) note = {note, "; the frame runs on through the /S/ of the next frame of the other port, with no gap in gmii_rx_dv"};
+    return 1;
+  endfunction
+
+  // Judge a frame that matched nothing sent on its port after a slip. A frame ending with rx_er may
+  // carry anything. A frame ending without it must be one of the two cases that the specification
+  // leaves to the frame check sequence, and anything else fails.
+  function automatic void judge_slip_frame(received_frame r);
+    int p = r.port;
+    int n = p / 4;
+    int q = p % 4;
+    int s = port_slip[p];
+    bit any_error = 0;
+    frame f;
+    int position;
+    string note = "no frame was open on the port at the slip";
+    foreach (r.error[i]) if (r.error[i]) any_error = 1;
+    if (s < 0) begin
+      fail($sformatf("port %0d frame at cycle %0d matches no frame sent, and its lane never slipped", p, r.start_cycle));
+      return;
+    end
+    if (r.error[r.error.size() - 1]) begin
+      slip_error_frames[s]++;
+      return;
+    end
+    f = slip_open[s][q];
+    position = slip_position[s][q];
+
+    // Frame open at the slip, ended by a /T/ decoded at the old boundary
+    if (f != null) begin
+      int garbage;
+      if (old_boundary_frame(r, s, q, 0, note, garbage)) begin
+        exceptions_first++;
+        slip_first_kind[s]++;
+        $display("line_slip: port %0d frame from cycle %0d, %0d bytes, the first %0d of frame %0d (open at the slip at byte %0d), then %0d bytes and a /T/ decoded at the old boundary, no rx_er, after %s",
+                 p, r.start_cycle, r.bytes.size(), r.bytes.size() - garbage, f.id, position, garbage, slip_name(s));
+        return;
+      end
+    end
+
+    // Whole frame of another port, delivered while the slot map still points to the old slots
+    if (slip_bits[s] % 10 == 0) begin
+      int source = source_port(s, q);
+      foreach (recent_frames[n][i]) begin
+        frame g = recent_frames[n][i];
+        bit same = g.port == 4 * n + source && g.start_group > slip_groups[s][source] && g.bytes.size() == r.bytes.size();
+        for (int b = 0; same && b < r.bytes.size(); b++) if (!r.error[b] && r.bytes[b] !== g.bytes[b]) same = 0;
+        if (same && !any_error) begin
+          exceptions_second++;
+          slip_second_kind[s]++;
+          $display("line_slip: port %0d frame from cycle %0d is frame %0d of port %0d (%0d bytes), whole, after %s",
+                   p, r.start_cycle, g.id, g.port, r.bytes.size(), slip_name(s));
+          return;
+        end
+        if (same) begin
+          fail($sformatf("port %0d frame from cycle %0d is frame %0d of port %0d with rx_er inside, and ends without rx_er, after %s",
+                         p, r.start_cycle, g.id, g.port, slip_name(s)));
+          explain_frame(r, s);
+          return;
+        end
+      end
+    end
+    // Explained by the old boundary, but with rx_er inside and none at the end
+    if (f != null && any_error) begin
+      string more;
+      int garbage;
+      if (old_boundary_frame(r, s, q, 1, more, garbage)) begin
+        splices_with_error++;
+        fail($sformatf("port %0d frame from cycle %0d, %0d bytes, is what the old boundary decodes after %s: the first %0d bytes of frame %0d, then %0d bytes with rx_er inside and a /T/; the frame does not end with rx_er (%s)",
+                       p, r.start_cycle, r.bytes.size(), slip_name(s), r.bytes.size() - garbage, f.id, garbage, more));
+        explain_frame(r, s);
+        return;
+      end
+    end
+    fail($sformatf("port %0d frame from cycle %0d ends without rx_er and carries bytes not sent on the port%s, after %s: %0d bytes%s; at the old boundary %s",
+                   p, r.start_cycle, any_error ? ", with rx_er inside" : "", slip_name(s), r.bytes.size(), received_text(r), note));
+    explain_frame(r, s);
+  endfunction
+
+  initial begin
+    wait (set_up);
+    if (test == "line_slip") begin
+      forever begin
+        @(posedge bench_core_clock);
+        for (int p = 0; p < 16; p++)
+          while (receive_checks[p].unmatched.size() > 0) judge_slip_frame(receive_checks[p].unmatched.pop_front());
+      end
+    end
+  end
+
+  function automatic int queued_cycles(int p);
+    int total = 0;
+    foreach (far_lanes[p / 4].ports[p % 4].queue[i]) total += far_lanes[p / 4].ports[p % 4].queue[i].bytes.size() + 12;
+    return total;
+  endfunction
+
+  // Frames of 64 to 400 bytes, or of 64 to 1,522 bytes with one in four of 1,522 in a round of long frames
+  function automatic void queue_random(int p, int cycles, int kind);
+    int used = 0;
+    while (used < cycles) begin
+      int length = random_range(64, 400);
+      if (kind == ROUND_LONG) length = random_range(0, 3) == 0 ? 1522 : random_range(64, 1522);
+      send_receive(make_frame(p, length, 12));
+      used += length + 20;
+    end
+  endfunction
+
+  // Traffic that a port carries into the next round once it has resumed
+  function automatic void queue_next_round(int p, int next_round);
+    far_lanes[p / 4].ports[p % 4].queue.delete();
+    if (!round_idle[next_round][p]) queue_random(p, 3000, p / 4 == next_round % 4 ? ROUND_BUSY : round_kind[next_round]);
+  endfunction
+
+  // Short frames ahead of the queue after a slip, so that the first whole frame shows when the port is
+  // ready again rather than when its traffic allows
+  function automatic void queue_fillers(int p);
+    frame rest [$] = far_lanes[p / 4].ports[p % 4].queue;
+    int used = 0;
+    far_lanes[p / 4].ports[p % 4].queue.delete();
+    filler_frames[p].delete();
+    while (used < RESUME_LIMIT) begin
+      int length = random_range(64, 200);
+      frame f = make_frame(p, length, 12);
+      send_receive(f);
+      filler_frames[p].push_back(f);
+      used += length + 20;
+    end
+    foreach (rest[i]) far_lanes[p / 4].ports[p % 4].queue.push_back(rest[i]);
+  endfunction
+
+  function automatic void drop_fillers(int p);
+    frame kept [$];
+    foreach (far_lanes[p / 4].ports[p % 4].queue[i]) begin
+      frame f = far_lanes[p / 4].ports[p % 4].queue[i];
+      bit filler = 0;
+      foreach (filler_frames[p][k]) if (filler_frames[p][k] == f) filler = 1;
+      if (!filler) kept.push_back(f);
+    end
+    far_lanes[p / 4].ports[p % 4].queue = kept;
+    filler_frames[p].delete();
+  endfunction
+
+  function automatic void free_receive_counters(int p);
+    int indices [$] = '{RX_OCTETS, RX_CODE_ERRORS, RX_DISPARITY_ERRORS, RX_FALSE_CARRIERS, RX_FRAMES, RX_FRAGMENTS,
+                        RX_ERROR_FRAMES, RX_CUT_FRAMES, RX_BROADCAST, RX_MULTICAST};
+    foreach (indices[i]) counters.free(p, indices[i]);
+    for (int i = RX_FRAMES_64; i < RX_FRAMES_64 + 7; i++) counters.free(p, i);
+  endfunction
+
+  // Note the frames in flight and start the slip handling of the lane's receive checks
+  function automatic int open_slip(int round_number, int n, int bits, int kind, int traffic);
+    int s = slip_count++;
+    slip_round[s] = round_number;
+    slip_lane[s] = n;
+    slip_bits[s] = bits;
+    slip_kind[s] = kind;
+    slip_traffic[s] = traffic;
+    slip_shift_from[s] = far_lanes[n].shift;
+    slip_shift_to[s] = (far_lanes[n].shift + bits) % 40;
+    slip_error_frames[s] = 0;
+    slip_first_kind[s] = 0;
+    slip_second_kind[s] = 0;
+    slip_map_cleared[s] = 0;
+    for (int q = 0; q < 4; q++) begin
+      int p = 4 * n + q;
+      slip_open[s][q] = far_lanes[n].ports[q].current;
+      slip_position[s][q] = far_lanes[n].ports[q].position;
+      slip_groups[s][q] = far_lanes[n].ports[q].group_count;
+      slip_resume[s][q] = -1;
+      slip_sync[s][q] = -1;
+      port_slip[p] = s;
+      receive_checks[p].resumed = 0;
+      receive_checks[p].resume_cycle = -1;
+      receive_checks[p].resume_from = -1;
+      receive_checks[p].slip_mode = 1;
+      receive_checks[p].carriers_free = 1;
+      receive_checks[p].resume_strict = 1;
+      free_receive_counters(p);
+      if (kind == SLIP_RUNNING) begin
+        // At least one loss on every port, one more if the port syncs again before the slot map is set
+        counters.add(p, RX_SYNC_LOSSES);
+        counters.add_maybe(p, RX_SYNC_LOSSES);
+      end else counters.free(p, RX_SYNC_LOSSES);
+    end
+    return s;
+  endfunction
+
+  // Shift the line after a rising edge. The next word carries the slip, and the edge that captures
+  // it is the slip time.
+  task automatic apply_slip(int s);
+    int n = slip_lane[s];
+    @(posedge lane_clock[n]);
+    #(0.5);
+    for (int q = 0; q < 4; q++) begin
+      slip_open[s][q] = far_lanes[n].ports[q].current;
+      slip_position[s][q] = far_lanes[n].ports[q].position;
+      slip_groups[s][q] = far_lanes[n].ports[q].group_count;
+    end
+    slip_word[s] = far_lanes[n].word_index;
+    far_lanes[n].shift = slip_shift_to[s];
+    @(negedge lane_clock[n]);
+    @(posedge lane_clock[n]);
+    slip_time[s] = $realtime;
+    slip_cycle[s] = cycle_at($realtime);
+    slip_phase[s] = int'((slip_time[s] - time_zero - real'(slip_cycle[s]) * period) * 1000.0);
+  endtask
+
+  // Resumption R of a port is counted, as for a lane restart, from the slip (the rising edge of the
+  // lane clock that captures the first slipped word, or the first edge after the restart write for a
+  // slip during a software stop) to the first byte at the east pins of the first frame that the port
+  // delivers whole and whose /S/ reached the west pins after that edge. Every frame sent after that one
+  // must arrive whole as well. A port that is idle at the slip stays idle until LANE_RX_STATUS shows the
+  // new boundary and slot map and PORT_STATUS shows the port in sync, so that the resumption of an idle
+  // lane can't come from the traffic that follows.
+  task automatic follow_resumption(int s, int next_round, bit idle [4]);
+    int n = slip_lane[s];
+    longint origin = slip_origin[s];
+    longint deadline = origin + RESUME_LIMIT + 300;
+    longint next_poll = cycle + 20;
+    bit held [4];
+    logic [31:0] status;
+    logic [31:0] port_status;
+    for (int q = 0; q < 4; q++) begin
+      held[q] = idle[q];
+      if (!idle[q]) queue_fillers(4 * n + q);
+    end
+    while (cycle < deadline) begin
+      bit all = 1;
+      bit waiting = held[0] || held[1] || held[2] || held[3];
+      for (int q = 0; q < 4; q++) begin
+        int p = 4 * n + q;
+        if (receive_checks[p].resumed && filler_frames[p].size() > 0) queue_next_round(p, next_round);
+        if (!receive_checks[p].resumed) all = 0;
+      end
+      if (all) break;
+
+      // Boundary locked and not stopped throughout, because the lane clock keeps running
+      if (cycle >= next_poll && !lane_stopped[n]) begin
+        reg_read_word(lane_address(n, LANE_RX_STATUS), status);
+        if (!status[0] || status[8] || !status[9])
+          fail($sformatf("lane %0d LANE_RX_STATUS %08h %0d cycles after %s", n, status, cycle - slip_cycle[s], slip_name(s)));
+        if (!status[1]) slip_map_cleared[s] = 1;
+        if (waiting && cycle <= origin + RESUME_LIMIT && status[1] && status[5:2] == 4'(far_lanes[n].shift % 10) &&
+            status[7:6] == 2'(far_lanes[n].shift / 10)) begin
+          for (int q = 0; q < 4; q++) begin
+            if (!held[q]) continue;
+            reg_read_word(port_address(4 * n + q, PORT_STATUS), port_status);
+            if (port_status[0]) begin
+              held[q] = 0;
+              slip_sync[s][q] = int'(cycle - origin);
+              queue_fillers(4 * n + q);
+            end
+          end
+        end
+        next_poll = cycle + (waiting ? 20 : 250);
+      end
+      wait_cycles(4);
+    end
+
+    for (int q = 0; q < 4; q++) begin
+      int p = 4 * n + q;
+      frame f = slip_open[s][q];
+      string inflight = f == null ? "idle" : $sformatf("byte %0d of a %0d-byte frame", slip_position[s][q], f.bytes.size());
+      if (receive_checks[p].resumed) slip_resume[s][q] = int'(receive_checks[p].resume_cycle - origin);
+      if (held[q])
+        fail($sformatf("port %0d, idle, not in sync at the new boundary and slot map within %0d cycles of %s, phase %0d ps",
+                       p, RESUME_LIMIT, slip_name(s), slip_phase[s]));
+      else if (slip_resume[s][q] < 0)
+        fail($sformatf("port %0d delivers no whole frame within %0d cycles of %s, phase %0d ps, port at %s", p,
+                       RESUME_LIMIT + 300, slip_name(s), slip_phase[s], inflight));
+      else if (slip_resume[s][q] > RESUME_LIMIT)
+        fail($sformatf("port %0d resumes %0d cycles after %s, phase %0d ps, port at %s", p, slip_resume[s][q],
+                       slip_name(s), slip_phase[s], inflight));
+      if (held[q] || filler_frames[p].size() > 0) queue_next_round(p, next_round);
+      receive_checks[p].slip_mode = 0;
+      receive_checks[p].carriers_free = 0;
+      receive_checks[p].resume_strict = 0;
+    end
+
+    // Boundary and slot map at the new shift, every port in sync
+    reg_read_word(lane_address(n, LANE_RX_STATUS), status);
+    if (status[8] || !status[0] || !status[1] || !status[9] || status[5:2] != 4'(far_lanes[n].shift % 10) ||
+        status[7:6] != 2'(far_lanes[n].shift / 10))
+      fail($sformatf("lane %0d LANE_RX_STATUS %08h after the resumption from %s", n, status, slip_name(s)));
+    for (int q = 0; q < 4; q++) begin
+      if (slip_sync[s][q] >= 0) continue;
+      reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
+      if (!status[0]) fail($sformatf("port %0d PORT_STATUS %08h out of sync after the resumption from %s", 4 * n + q, status, slip_name(s)));
+    end
+  endtask
+
+  // Port 0 and the port whose groups will reach port 0's slot carry 1,522-byte frames through a
+  // slip by whole code groups, so that no comma can move the slot map while the other two ports
+  // send short frames. Those can then arrive whole on another port.
+  function automatic int marker_source(int n, int bits);
+    int from = far_lanes[n].shift;
+    int to = (from + bits) % 40;
+    return (from / 10 - to / 10 + 8) % 4;
+  endfunction
+
+  function automatic void queue_target(int n, int bits);
+    int source = marker_source(n, bits);
+    for (int q = 0; q < 4; q++) begin
+      int p = 4 * n + q;
+      far_lanes[n].ports[q].queue.delete();
+      if (q == 0 || q == source) repeat (2) send_receive(make_frame(p, 1522, 12));
+      queue_random(p, 3000, ROUND_BUSY);
+    end
+  endfunction
+
+  task automatic wait_target(int n, int bits);
+    int source = marker_source(n, bits);
+    int waited = 0;
+    while (waited < 1500) begin
+      bit ready = 1;
+      foreach (far_lanes[n].ports[q]) begin
+        far_end_port port = far_lanes[n].ports[q];
+        if ((q == 0 || q == source) && !(port.current != null && port.current.bytes.size() == 1530 && port.position > 100 && port.position < 400))
+          ready = 0;
+      end
+      if (ready) break;
+      wait_cycles(1);
+      waited++;
+    end
+  endtask
+
+  // Slip of a running lane
+  task automatic running_slip(int round_number, int n, int bits, int traffic, int next_round, bit idle [4], bit targeted = 0);
+    int s;
+    if (targeted) wait_target(n, bits);
+    wait_cycles(random_range(0, 20));
+    s = open_slip(round_number, n, bits, SLIP_RUNNING, traffic);
+    if (targeted) target_slip = s;
+    disturb(n);
+    apply_slip(s);
+    settle(n, slip_time[s], RESUME_LIMIT);
+    slip_origin[s] = slip_cycle[s];
+    for (int q = 0; q < 4; q++) begin
+      receive_checks[4 * n + q].resume_from = slip_origin[s];
+      receive_checks[4 * n + q].resume_west = slip_time[s];
+    end
+    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d", n, bits, slip_shift_from[s],
+             slip_shift_to[s], slip_cycle[s]);
+    follow_resumption(s, next_round, idle);
+  endtask
+
+  // Slip while software has stopped the lane. The boundary and slot map are kept through the stop,
+  // so the lane restarts on a stale boundary.
+  task automatic stopped_slip(int round_number, int n, int bits, int next_round);
+    int s;
+    real restart_time;
+    bit idle [4] = '{0, 0, 0, 0};
+    wait_cycles(random_range(0, 20));
+    s = open_slip(round_number, n, bits, SLIP_STOPPED, ROUND_BUSY);
+    disturb(n);
+    free_lane_counters(n);
+    lane_stopped[n] = 1;
+    reg_write_word(lane_address(n, LANE_CONTROL), 32'h0);
+    watch_detection(n, last_ack_time);
+    wait_cycles(random_range(50, 200));
+    expect_stopped(n, 0);
+    apply_slip(s);
+    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d while stopped", n, bits,
+             slip_shift_from[s], slip_shift_to[s], slip_cycle[s]);
+    wait_cycles(random_range(50, 200));
+    reg_write_word(lane_address(n, LANE_CONTROL), 32'h1);
+    restart_time = last_ack_time;
+    lane_restarted(n, restart_time);
+    while (lane_last_edge[n] <= restart_time) #(0.5);
+    slip_origin[s] = cycle_at(lane_last_edge[n]);
+    for (int q = 0; q < 4; q++) begin
+      receive_checks[4 * n + q].resume_from = slip_origin[s];
+      receive_checks[4 * n + q].resume_west = restart_time;
+    end
+    follow_resumption(s, next_round, idle);
+  endtask
+
+  // Slip while every port of the lane negotiates. The bound of 2,000 cycles holds with autonegotiation
+  // complete, so this slip is checked for completion, boundary, slot map and the frames that follow.
+  task automatic autoneg_slip(int round_number, int n, int bits, int next_round);
+    int s;
+    int waited = 0;
+    bit done = 0;
+    logic [31:0] status;
+    bit idle [4] = '{0, 0, 0, 0};
+
+    // Quiet the lane both ways. The previous round left its receive side idle.
+    for (int q = 0; q < 4; q++) begin
+      far_lanes[n].ports[q].queue.delete();
+      sources[4 * n + q].queue.delete();
+    end
+    while (waited < 2000) begin
+      bit busy = 0;
+      for (int q = 0; q < 4; q++) if (far_lanes[n].ports[q].busy() || sources[4 * n + q].busy()) busy = 1;
+      if (!busy) break;
+      wait_cycles(10);
+      waited += 10;
+    end
+    wait_cycles(60);
+    stop_checks(n);
+    free_lane_counters(n);
+
+    // Negotiate 1000 Mb/s with a short link timer
+    reg_write_word(lane_address(n, LINK_TIMER), AUTONEG_TIMER);
+    for (int q = 0; q < 4; q++) begin
+      int p = 4 * n + q;
+      partners[p] = new(16'h9801, AUTONEG_TIMER);
+      partners[p].restart();
+      partner_active[p] = 1;
+      reg_write_word(port_address(p, PORT_CONFIG), 32'hE);
+    end
+    wait_cycles(random_range(50, 250));
+    s = open_slip(round_number, n, bits, SLIP_AUTONEG, ROUND_BUSY);
+    disturb(n);
+    apply_slip(s);
+    $display("line_slip: lane %0d slips by %0d bits (shift %0d to %0d) at cycle %0d during autonegotiation", n, bits,
+             slip_shift_from[s], slip_shift_to[s], slip_cycle[s]);
+
+    // Both ends complete
+    waited = 0;
+    while (!done && waited < AUTONEG_LIMIT) begin
+      done = 1;
+      for (int q = 0; q < 4; q++) if (partners[4 * n + q].state != AN_LINK_OK) done = 0;
+      if (done) for (int q = 0; q < 4; q++) begin
+        reg_read_word(port_address(4 * n + q, PORT_STATUS), status);
+        if (!status[1]) done = 0;
+      end
+      if (!done) begin
+        wait_cycles(50);
+        waited += 50;
+      end
+    end
+    if (!done) fail($sformatf("lane %0d autonegotiation incomplete %0d cycles after %s", n, cycle - slip_cycle[s], slip_name(s)));
+    slip_autoneg_cycles = int'(cycle - slip_cycle[s]);
+    $display("line_slip: lane %0d autonegotiation complete %0d cycles after the slip", n, slip_autoneg_cycles);
+    for (int q = 0; q < 4; q++) begin
+      reg_write_word(port_address(4 * n + q, PORT_CONFIG), 32'h2);
+      partner_active[4 * n + q] = 0;
+    end
+    reg_write_word(lane_address(n, LINK_TIMER), 32'd200000);
+    wait_cycles(20);
+    wait_ready(n);
+    start_checks(n);
+    settle(n, $realtime, 0);
+    slip_origin[s] = cycle;
+    for (int q = 0; q < 4; q++) begin
+      receive_checks[4 * n + q].resume_from = slip_origin[s];
+      receive_checks[4 * n + q].resume_west = $realtime;
+    end
+    follow_resumption(s, next_round, idle);
+  endtask
+
+  // One round: three lanes slip at once, the fourth is the witness
+  task automatic run_slip_round(int number, int bits [39], int autoneg_round, int stop_round, int target_round);
+    int witness = number % 4;
+    int slipped [$];
+    longint first_cycle;
+    longint witness_bytes;
+    int witness_frames = 0;
+    for (int n = 0; n < 4; n++) if (n != witness) slipped.push_back(n);
+
+    // Traffic of the round, with the idle ports of the slipping lanes emptied
+    for (int p = 0; p < 16; p++) begin
+      if (round_idle[number][p]) far_lanes[p / 4].ports[p % 4].queue.delete();
+      else if (queued_cycles(p) < 2000) queue_random(p, 3000, p / 4 == witness ? ROUND_BUSY : round_kind[number]);
+      if (sources[p].queue.size() < 3 && !(number == autoneg_round && p / 4 == slipped[0])) fill_traffic(p, 3000, 64, 600, 0, 1);
+    end
+    if (number == target_round) queue_target(slipped[2], bits[3 * number + 2]);
+    $display("line_slip: round %0d at cycle %0d, %s, lanes %0d, %0d and %0d slip by %0d, %0d and %0d bits, lane %0d is the witness",
+             number, cycle, traffic_key(round_kind[number]), slipped[0], slipped[1], slipped[2], bits[3 * number],
+             bits[3 * number + 1], bits[3 * number + 2], witness);
+    for (int q = 0; q < 4; q++) witness_frames -= receive_checks[4 * witness + q].delivered;
+    first_cycle = cycle;
+
+    // Let the idle ports finish their frames, then slip at a random point of the traffic. The lane that
+    // negotiates starts at once.
+    slip_negotiating = number == autoneg_round;
+    fork
+      if (number == autoneg_round) begin
+        autoneg_slip(number, slipped[0], bits[3 * number], number + 1);
+        slip_negotiating = 0;
+      end
+    join_none
+    begin
+      int waited = 0;
+      while (waited < 2000) begin
+        bit busy = 0;
+        for (int p = 0; p < 16; p++) if (round_idle[number][p] && far_lanes[p / 4].ports[p % 4].current != null) busy = 1;
+        if (!busy) break;
+        wait_cycles(10);
+        waited += 10;
+      end
+    end
+    wait_cycles(random_range(30, 150));
+    fork
+      begin
+        automatic int k = 0;
+        automatic bit idle [4];
+        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
+        if (number != autoneg_round) running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle);
+      end
+      begin
+        automatic int k = 1;
+        automatic bit idle [4];
+        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
+        if (number == stop_round) stopped_slip(number, slipped[k], bits[3 * number + k], number + 1);
+        else running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle);
+      end
+      begin
+        automatic int k = 2;
+        automatic bit idle [4];
+        for (int q = 0; q < 4; q++) idle[q] = round_idle[number][4 * slipped[k] + q];
+        running_slip(number, slipped[k], bits[3 * number + k], round_kind[number], number + 1, idle, number == target_round);
+      end
+    join
+    wait (!slip_negotiating);
+
+    // The witness ran untouched, its bytes checked exactly
+    for (int q = 0; q < 4; q++) witness_frames += receive_checks[4 * witness + q].delivered;
+    witness_bytes = lane_byte_log[witness][cycle] - lane_byte_log[witness][first_cycle];
+    $display("line_slip: round %0d done at cycle %0d, witness lane %0d delivered %0d frames and %0d bytes, %0d failures",
+             number, cycle, witness, witness_frames, witness_bytes, failures);
+    if (witness_frames == 0) fail($sformatf("witness lane %0d delivered no frame in round %0d", witness, number));
+  endtask
+
+  function automatic void print_slips();
+    int worst = 0;
+    int errors = 0;
+    bit seen [40];
+    for (int s = 0; s < slip_count; s++) begin
+      string resumes = "";
+      string syncs = "";
+      string inflight = "";
+      for (int q = 0; q < 4; q++) begin
+        if (q > 0) resumes = {resumes, ","};
+        resumes = {resumes, slip_resume[s][q] < 0 ? "-" : $sformatf("%0d", slip_resume[s][q])};
+        if (slip_kind[s] != SLIP_AUTONEG && slip_resume[s][q] > worst) worst = slip_resume[s][q];
+      end
+      seen[slip_bits[s]] = 1;
+      errors += slip_error_frames[s];
+      for (int q = 0; q < 4; q++) begin
+        syncs = {syncs, q > 0 ? "," : "", slip_sync[s][q] < 0 ? "-" : $sformatf("%0d", slip_sync[s][q])};
+        inflight = {inflight, q > 0 ? "," : "", slip_open[s][q] == null ? "idle" :
+                    $sformatf("%0d/%0d", slip_position[s][q], slip_open[s][q].bytes.size())};
+      end
+      $display("line_slip: slip %0d round %0d lane %0d bits %0d shift %0d to %0d cycle %0d phase_ps %0d kind %s traffic %s at_slip %s map_cleared %0d idle_sync_cycles %s resume_cycles %s error_frames %0d exceptions %0d,%0d",
+               s, slip_round[s], slip_lane[s], slip_bits[s], slip_shift_from[s], slip_shift_to[s], slip_cycle[s],
+               slip_phase[s], slip_kind_key(slip_kind[s]), traffic_key(slip_traffic[s]), inflight, slip_map_cleared[s],
+               syncs, resumes, slip_error_frames[s], slip_first_kind[s], slip_second_kind[s]);
+    end
+    for (int bits = 1; bits < 40; bits++) if (!seen[bits]) fail($sformatf("no slip by %0d bits", bits));
+    $display("line_slip: %0d slips, %0d frames ended with rx_er, %0d frames open at a slip ended by a /T/ at the old boundary, %0d whole frames of another port, %0d frames with rx_er inside not ending with it",
+             slip_count, errors, exceptions_first, exceptions_second, splices_with_error);
+    if (target_slip >= 0 && slip_second_kind[target_slip] == 0)
+      $display("line_slip: no whole frame of another port after %s, which was set up for one", slip_name(target_slip));
+    $display("FIGURE slip_resync_max_cycles %0d", worst);
+    if (slip_autoneg_cycles >= 0) $display("FIGURE slip_autoneg_cycles %0d", slip_autoneg_cycles);
+    if (worst > RESUME_LIMIT) fail($sformatf("resumption %0d cycles after a slip, limit %0d", worst, RESUME_LIMIT));
+  endfunction
+
+  // Slips of running lanes by every bit position, at random points of the traffic
+  task automatic run_line_slip();
+    int bits [39];
+    int autoneg_round = 4;
+    int stop_round = 7;
+    int target_round = 3;
+    lane_qusgmii = '{0, 1, 1, 0};
+    for (int i = 0; i < 39; i++) bits[i] = i + 1;
+    for (int i = 38; i > 0; i--) begin
+      int j = random_range(0, i);
+      int swap = bits[i];
+      bits[i] = bits[j];
+      bits[j] = swap;
+    end
+    foreach (bits[i]) if (bits[i] == 20) begin
+      bits[i] = bits[3 * target_round + 2];
+      bits[3 * target_round + 2] = 20;
+    end
+    for (int p = 0; p < 16; p++) port_slip[p] = -1;
+
+    // Rounds of long frames, idle, mixed and short frames in turn. A mixed round leaves one to three
+    // ports of each slipping lane idle. The lane that negotiates is left idle by the round before.
+    for (int r = 0; r <= SLIP_ROUNDS; r++) for (int p = 0; p < 16; p++) round_idle[r][p] = 0;
+    round_kind[SLIP_ROUNDS] = ROUND_BUSY;
+    for (int r = 0; r < SLIP_ROUNDS; r++) begin
+      round_kind[r] = r % 8 == 0 ? ROUND_LONG : (r % 4 == 1 ? ROUND_IDLE : (r % 4 == 2 ? ROUND_MIXED : ROUND_BUSY));
+      for (int n = 0; n < 4; n++) begin
+        int idle_count = random_range(1, 3);
+        if (n == r % 4) continue;
+        for (int q = 0; q < 4; q++) begin
+          if (round_kind[r] == ROUND_IDLE) round_idle[r][4 * n + q] = 1;
+          if (round_kind[r] == ROUND_MIXED) round_idle[r][4 * n + q] = random_range(0, 3) < idle_count;
+        end
+      end
+    end
+
+    for (int q = 0; q < 4; q++) round_idle[autoneg_round][4 * ((autoneg_round + 1) % 4) + q] = 1;
+
+    bring_up();
+    free_counter(RX_IDLE_INSERTS);
+    free_counter(RX_IDLE_DELETES);
+    free_counter(AN_RESTARTS);
+    for (int r = 0; r < SLIP_ROUNDS; r++) run_slip_round(r, bits, autoneg_round, stop_round, target_round);
+    flush_queues();
+    drain(4000);
+    print_slips();
+    begin
+      int entries [$];
+      for (int p = 0; p < 16; p++) entries.push_back(counter_entry(p, RX_SYNC_LOSSES));
+      check_entries(entries);
+    end
+    finish_run();
+  endtask
+
   // Watchdog
   initial begin
     real limit_ns = 2.0e6;
@@ -2572,7 +3399,8 @@
     lane_low[3] = 4.001;
 
     known = test == "workload" || test == "stop_restart" || test == "resets" || test == "speeds_stamps" ||
-            test == "autoneg" || test == "errors" || test == "counters" || test == "latency" || test == "pauses";
+            test == "autoneg" || test == "errors" || test == "counters" || test == "latency" || test == "pauses" ||
+            test == "line_slip";
     if (!known) begin
       $display("BENCH FAIL: unknown test %s", test);
       $finish;
@@ -2590,6 +3418,7 @@
   initial begin wait (set_up); if (test == "counters") run_counters(); end
   initial begin wait (set_up); if (test == "latency") run_latency(); end
   initial begin wait (set_up); if (test == "pauses") run_pauses(); end
+  initial begin wait (set_up); if (test == "line_slip") run_line_slip(); end
 
   initial begin
     // Record the time origin when the receive checkers need it
