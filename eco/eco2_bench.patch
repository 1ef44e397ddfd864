Release 1.4, ECO 2: the reference model and the testbench clear ERRORS on a
read of it, and the directed run reads ERRORS around evicts of empty slots,
other reads, a held reply and resets. Applied by make eco-source after the
RTL patch, to the copy of tb/ under build/eco2/src.

--- a/tb/tamarack_zc_model_pkg.sv
+++ b/tb/tamarack_zc_model_pkg.sv
@@ -520,6 +520,7 @@
         COMMAND_READ: begin
           stall_read = index == REGISTER_STALLS;
           value = 32'(counter(int'(index)));
+          if (index == REGISTER_ERRORS) registers[REGISTER_ERRORS] = '0;
         end
         COMMAND_ENABLES: begin
           registers[REGISTER_ENABLES] = 32'(packet.depth[10:8]);
--- a/tb/tamarack_zc_tb.sv
+++ b/tb/tamarack_zc_tb.sv
@@ -99,6 +99,7 @@
   bit     follower_armed = 1'b0;
   bit     evict_after_reset = 1'b0;
   bit     reset_evict_due = 1'b0;
+  bit     reset_read_due = 1'b0;
   logic   next_rst_n = 1'b0;
   logic   next_l2_ready = 1'b1;
   packet_t next_packet;
@@ -332,6 +333,18 @@
     end
   endfunction
 
+  // Check that the first packet taken after a reset is the read of ERRORS offered for it
+  function automatic void check_reset_read(item_t item);
+    reset_read_due = 1'b0;
+    if (item.packet.op != 2'd3 || item.packet.depth[1:0] != 2'd0 || item.packet.depth[7:4] != 4'd9 || !ready_rising)
+    begin
+      fail($sformatf("first packet after the reset is %s%s, not the read of ERRORS as dw_ready rises",
+                     packet_text(item.packet), ready_rising ? "" : " after dw_ready rose"));
+    end else begin
+      note("read of ERRORS taken as dw_ready rose after the reset");
+    end
+  endfunction
+
   // Apply an accepted packet to the model and the bench's copy
   function automatic void accept(item_t item);
     status_t           statuses[$];
@@ -463,6 +476,11 @@
       end
       default: begin
         case (packet.depth[1:0])
+          2'd0: begin
+            if (packet.depth[7:4] == 4'd9) begin
+              count_errors = '0;
+            end
+          end
           2'd1: enables = packet.depth[10:8];
           2'd2: clear_depth = packet.depth[47:24];
           2'd3: begin
@@ -732,6 +750,8 @@
       if (handshake && reset_acted) begin
         if (reset_evict_due) begin
           check_reset_evict(offered);
+        end else if (reset_read_due) begin
+          check_reset_read(offered);
         end
         accept(offered);
         bubble_due = (offered.packet.op == 2'd2 || offered.packet.op == 2'd3);
@@ -923,6 +943,16 @@
     configure(2'd0, 4'(register), 3'd0, '0, 1'b1, 1'b0, 1'b0);
   endfunction
 
+  // Read ERRORS with noise from the timing generator, which leaves the packet stream alone
+  function automatic item_t errors_read();
+    item_t item;
+    item.idle = 1'b0;
+    item.cycles = 0;
+    item.expect_code = -1;
+    config_packet(noise, 2'd0, 4'd9, 3'd0, '0, item.packet);
+    return item;
+  endfunction
+
   function automatic void set_enables(logic [2:0] value);
     configure(2'd1, 4'd0, value, '0, 1'b0, 1'b1, 1'b0);
   endfunction
@@ -1014,6 +1044,13 @@
     end
   endtask
 
+  // Hold reset, then read ERRORS in the first cycle that dw_ready is high
+  task automatic reset_and_read(int cycles);
+    followers.push_back(errors_read());
+    reset_read_due = 1'b1;
+    apply_reset(cycles, 0);
+  endtask
+
   // Wait until every expected output has been seen
   task automatic drain(string stage);
     longint deadline;
@@ -1708,6 +1745,10 @@
     int         slot;
     logic [7:0] mask;
 
+    // Read ERRORS as the first reset ends
+    items.push_back(errors_read());
+    reset_read_due = 1'b1;
+
     // Queue writes and configuration packets straight behind evicts that
     // wait for l2_ready, so that the third evict cannot start
     note("writes and configuration packets behind evicts held by l2_ready");
@@ -1879,6 +1920,58 @@
       evict_slot(slot, 7);
       read_register(9);
     end
+
+    // Read every other register between evicts of empty slots and two reads
+    // of ERRORS, so that a clear on the wrong read shows in the first of them
+    note("evicts of empty slots, reads of the other registers, then ERRORS twice");
+    drain("before the clearing reads");
+    for (int k = 0; k < 4; k++) begin
+      evict_slot(4 + k);
+      evict_slot(4 + k, 7);
+    end
+    for (int register = 0; register < 16; register++) begin
+      if (register != 9) begin
+        read_register(register);
+      end
+    end
+    read_register(9);
+    read_register(9);
+
+    // Read ERRORS straight behind an evict of an empty slot, with the evictor idle
+    note("reads of ERRORS straight behind evicts of empty slots");
+    for (int round = 0; round < 3; round++) begin
+      pause(12);
+      evict_slot(4 + round, 7);
+      read_register(9);
+    end
+    read_register(9);
+    drain("reads behind empty evicts");
+
+    // Hold the reply of a read of ERRORS on l2, with a second read behind it,
+    // then again with an evict of an empty slot between the two
+    note("reads of ERRORS behind a reply held by l2_ready");
+    for (int round = 0; round < 2; round++) begin
+      evict_slot(5, 7);
+      evict_slot(6, 7);
+      drain("before the held reply");
+      l2_ready_percent = 0;
+      read_register(9);
+      if (round == 1) begin
+        evict_slot(7, 7);
+      end
+      read_register(9);
+      wait_edges(60);
+      note($sformatf("releasing l2_ready after 60 edges, %0d items still queued", items.size()));
+      l2_ready_percent = 100;
+      drain("held reply");
+    end
+
+    // Reset with ERRORS counting, then read it as the reset ends
+    note("reset with ERRORS nonzero, then a read of ERRORS as dw_ready rises");
+    evict_slot(4, 7);
+    drain("before the reset");
+    reset_and_read(2);
+    drain("read after the reset");
     finish_test();
   endtask
 
