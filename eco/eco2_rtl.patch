Release 1.4, ECO 2: a read of ERRORS clears it at the end of the read's S6
cycle. Applied by make eco-source to a copy of rtl/ under build/eco2/src.

--- a/rtl/tamarack_zc_config.sv
+++ b/rtl/tamarack_zc_config.sv
@@ -100,13 +100,26 @@
   assign amount[REGISTER_STALLS] = 4'd1;
   assign amount[REGISTER_ERRORS] = 4'd1;
 
+  // a read of ERRORS clears it at the end of its S6 cycle
+  logic read_clear;
+  logic zeroing [REGISTER_WRITES:REGISTER_ERRORS];
+
+  assign read_clear = reply_valid && reply_command == COMMAND_READ && reply_register == REGISTER_ERRORS;
+
+  always_comb begin
+    for (int r = int'(REGISTER_WRITES); r < int'(REGISTER_ERRORS); r++) begin
+      zeroing[r] = reset || clearing;
+    end
+    zeroing[REGISTER_ERRORS] = reset || clearing || read_clear;
+  end
+
   // Counters wrap. A clear in S6 follows every earlier packet's events.
   logic [31:0] counter [REGISTER_WRITES:REGISTER_ERRORS];
 
   always_ff @(posedge clk) begin
     for (int r = int'(REGISTER_WRITES); r <= int'(REGISTER_ERRORS); r++) begin
-      if (reset || clearing || counting[r]) begin
-        counter[r] <= (reset || clearing) ? '0 : counter[r] + 32'(amount[r]);
+      if (zeroing[r] || counting[r]) begin
+        counter[r] <= zeroing[r] ? '0 : counter[r] + 32'(amount[r]);
       end
     end
   end
@@ -141,4 +154,10 @@
 
   assign reply_data = clearing ? '0 : read_value;
 
+  // An evict's format arrives in the S6 cycle of the bubble behind it, and a
+  // configuration packet leaves S1 only with the evictor idle, so no error
+  // evict is counted while a read of ERRORS clears it.
+  read_clear_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
+    !(read_clear && counting[REGISTER_ERRORS]));
+
 endmodule
