Release 1.2, ECO 1: the reference model and the testbench expect status code 7
for an evict of an empty slot. Applied by make eco-source after the RTL patch,
to the copy of tb/ under build/eco1/src.

--- a/tb/tamarack_zc_model_pkg.sv
+++ b/tb/tamarack_zc_model_pkg.sv
@@ -42,6 +42,10 @@
   localparam int RAW_ATOMS = 6;
   localparam int REGISTER_COUNT = 10;
 
+  // Kept here rather than taken from the RTL package, so that the model also
+  // builds against the RTL of release 1.1, whose package lacks it.
+  localparam logic [2:0] STATUS_EMPTY_EVICT = 3'd7;
+
   typedef bit [PLANE_BITS-1:0] plane_t;
   typedef bit [DEPTH_BITS-1:0] depth_t;
 
@@ -365,7 +369,7 @@
       if (!open[slot]) begin
         evicts_empty++;
         count(REGISTER_ERRORS);
-        statuses.push_back('{slot: packet.slot, code: STATUS_EMPTY});
+        statuses.push_back('{slot: packet.slot, code: STATUS_EMPTY_EVICT});
         return;
       end
 
--- a/tb/tamarack_zc_tb.sv
+++ b/tb/tamarack_zc_tb.sv
@@ -97,6 +97,8 @@
   int     follower_delay = 0;
   int     follower_wait = 0;
   bit     follower_armed = 1'b0;
+  bit     evict_after_reset = 1'b0;
+  bit     reset_evict_due = 1'b0;
   logic   next_rst_n = 1'b0;
   logic   next_l2_ready = 1'b1;
   packet_t next_packet;
@@ -111,6 +113,7 @@
   bit     awaiting_ready = 1'b0;
   bit     recovering = 1'b0;
   longint reset_end_edge = 0;
+  bit     ready_rising = 1'b0;
   longint stalls_sure = 0;
   longint stalls_all = 0;
   bit     bubble_due = 1'b0;
@@ -198,9 +201,9 @@
     $display("summary %s seed %0d: %0d edges, %0d resets, %0d packets discarded by a reset, %0d statuses and %0d %s",
              test_name, seed, edge_count, resets, discarded, dropped_statuses, dropped_atoms,
              "atoms dropped by a reset");
-    $display("summary %s: status codes 0-6 seen %0d %0d %0d %0d %0d %0d %0d, %0d tiles rebuilt, %0d STALLS reads, %0d %s",
+    $display("summary %s: status codes 0-7 seen %0d %0d %0d %0d %0d %0d %0d %0d, %0d tiles rebuilt, %0d STALLS reads, %0d %s",
              test_name, codes_seen[0], codes_seen[1], codes_seen[2], codes_seen[3], codes_seen[4], codes_seen[5],
-             codes_seen[6], tiles_decoded, stall_reads, stalls_all, "stall edges");
+             codes_seen[6], codes_seen[7], tiles_decoded, stall_reads, stalls_all, "stall edges");
     $display("summary %s: %0d configuration packets moved on, at most %0d earlier atoms or replies owed then",
              test_name, config_moves, most_owed);
     if (errors == 0) begin
@@ -253,7 +256,7 @@
           fail($sformatf("model leaves slot %0d open after %s", packet.slot, text));
         end
         if (!shadow_open[packet.slot]) begin
-          if (statuses[0].code !== 3'd0 || atoms.size() != 0) begin
+          if (statuses[0].code !== 3'd7 || atoms.size() != 0) begin
             fail($sformatf("model gives code %0d and %0d atoms for %s of an empty slot", statuses[0].code,
                            atoms.size(), text));
           end
@@ -318,6 +321,17 @@
     endcase
   endfunction
 
+  // Check that the first packet taken after a reset is the evict offered for it
+  function automatic void check_reset_evict(item_t item);
+    reset_evict_due = 1'b0;
+    if (item.packet.op != 2'd2 || item.expect_code != 7 || !ready_rising) begin
+      fail($sformatf("first packet after the reset is %s%s, not the evict of an empty slot as dw_ready rises",
+                     packet_text(item.packet), ready_rising ? "" : " after dw_ready rose"));
+    end else begin
+      note($sformatf("%s taken as dw_ready rose after the reset", packet_text(item.packet)));
+    end
+  endfunction
+
   // Apply an accepted packet to the model and the bench's copy
   function automatic void accept(item_t item);
     status_t           statuses[$];
@@ -709,12 +723,16 @@
           stalls_sure++;
         end
       end
+      ready_rising = recovering && dw_ready === 1'b1;
       if (dw_ready === 1'b1) begin
         recovering = 1'b0;
       end
 
       bubble_due = 1'b0;
       if (handshake && reset_acted) begin
+        if (reset_evict_due) begin
+          check_reset_evict(offered);
+        end
         accept(offered);
         bubble_due = (offered.packet.op == 2'd2 || offered.packet.op == 2'd3);
       end
@@ -727,8 +745,10 @@
 
   // Choose the inputs for the next cycle
   function automatic void plan_inputs(bit handshake);
-    item_t   item;
-    bit      reset_now;
+    item_t       item;
+    bit          reset_now;
+    int          slot;
+    logic [31:0] tile;
     reset_now = (rst_n !== 1'b1);
 
     // Hold rst_n low for the requested edges
@@ -758,6 +778,27 @@
       end
     end
 
+    // Put an evict of an empty slot and a read of ERRORS first in the cycle
+    // after a reset ends. A packet held over the reset goes back behind them,
+    // which is safe because dw_ready is still low.
+    if (evict_after_reset && !reset_now && edge_count == reset_end_edge) begin
+      item.idle = 1'b0;
+      item.cycles = 0;
+      item.expect_code = -1;
+      config_packet(noise, 2'd0, 4'd9, 3'd0, '0, item.packet);
+      if (offering) begin
+        items.push_front(offered);
+        offering = 1'b0;
+      end
+      items.push_front(item);
+      slot = noise.range(0, 31);
+      tile = noise.word();
+      evict_packet(noise, slot, tile, item.packet);
+      item.expect_code = 7;
+      items.push_front(item);
+      reset_evict_due = 1'b1;
+    end
+
     // Next packet or idle cycle
     if (handshake) begin
       offering = 1'b0;
@@ -1197,7 +1238,7 @@
       evict_slot(slot);
       case (source.range(0, 3))
         0: clear_slot(slot, source.depth());
-        1: evict_slot(slot, 0);
+        1: evict_slot(slot, 7);
         default: write_triangle_block(slot, source.range(0, 7), plane, 70, 50, 60);
       endcase
       random_plane(source, plane);
@@ -1337,13 +1378,13 @@
 
     // Empty slots, the error counter and the clear of an open tile
     note("evicts of empty slots and clears of open tiles");
-    evict_slot(20, 0);
-    evict_slot(20, 0);
+    evict_slot(20, 7);
+    evict_slot(20, 7);
     read_register(9);
     write_on_plane(21, 2, 8'hFF, plane);
     clear_slot(21, source.depth());
     evict_slot(21, 4);
-    evict_slot(21, 0);
+    evict_slot(21, 7);
 
     // Counter clear and back-to-back configuration packets
     note("counter clear and back-to-back configuration packets");
@@ -1523,6 +1564,9 @@
     plane_t      plane;
     logic [23:0] depth;
 
+    // Every reset, the first included, ends with an evict of an empty slot
+    evict_after_reset = 1'b1;
+
     // Cut off a tile on l2 for one cycle
     note("one-cycle reset while a tile leaves on l2");
     l2_ready_percent = 60;
@@ -1679,7 +1723,7 @@
       read_register(2);
       write_on_plane(8 + k, 1, 8'hFF, plane, 2);
     end
-    evict_slot(3, 0);
+    evict_slot(3, 7);
     write_on_plane(8, 2, 8'hFF, plane);
     wait_edges(300);
     note($sformatf("releasing l2_ready after 300 edges, %0d items still queued", items.size()));
@@ -1721,7 +1765,7 @@
       clear_slot(slot, source.depth());
       evict_slot(slot, 4);
       pause(gap);
-      evict_slot(slot, 0);
+      evict_slot(slot, 7);
       pause(gap);
       write_on_plane(slot, 7 - gap % 8, 8'hFF, plane, 2);
       evict_slot(slot, 4);
@@ -1803,6 +1847,38 @@
       evict_slot(28, 4);
       evict_slot(29, 4);
     end
+
+    // Evicts of empty slots behind held atoms: the first right behind the
+    // evict that empties its slot, the second behind an evict that cannot
+    // hand its atoms over yet. The read of ERRORS waits for every atom.
+    note("evicts of empty slots with l2_ready held low, and ERRORS behind them");
+    drain("before the empty evicts");
+    l2_ready_percent = 0;
+    fill_raw(13);
+    fill_raw(15);
+    wait_sent();
+    evict_slot(13, 6);
+    evict_slot(13, 7);
+    evict_slot(15, 6);
+    evict_slot(14, 7);
+    read_register(9);
+    wait_edges(100);
+    note($sformatf("releasing l2_ready after 100 edges, %0d items still queued", items.size()));
+    l2_ready_percent = 100;
+    drain("empty evicts behind held atoms");
+
+    // Two evicts of one slot, taken two to four edges apart
+    note("evicts of slots that an evict has just emptied");
+    for (int gap = 0; gap < 4; gap++) begin
+      slot = 13 + gap % 3;
+      inner_plane(source, plane);
+      clear_slot(slot, source.depth());
+      fill_tile(slot, plane);
+      evict_slot(slot, 4);
+      pause(gap);
+      evict_slot(slot, 7);
+      read_register(9);
+    end
     finish_test();
   endtask
 
