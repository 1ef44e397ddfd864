Release 1.2, ECO 1: an evict of an empty slot gives status code 7.
Applied by make eco-source to a copy of rtl/ under build/eco1/src.

--- a/rtl/tamarack_zc_allocator.sv
+++ b/rtl/tamarack_zc_allocator.sv
@@ -589,13 +589,18 @@
   // status register at the east edge
   logic st_valid_register;
   logic status_valid;
+  logic [2:0] evict_code;
 
   assign status_valid = (s6_valid && (s6_op == OP_WRITE || s6_op == OP_CLEAR)) || format_valid;
 
+  // Report an evict that found its slot empty with a code of its own, so that
+  // the status cache can tell the fault from an ordinary empty slot
+  assign evict_code = (format == STATUS_EMPTY) ? STATUS_EVICT_EMPTY : format;
+
   always_ff @(posedge clk) begin
     st_valid_register <= status_valid && !reset && !port_reset;
     st_slot <= writeback_slot;
-    st_code <= format_valid ? format : status_code(s6_used[SELECT_CLEAR], s6_used[SELECT_SLOT0], s6_used[SELECT_SLOT1], s6_used[SELECT_RAW]);
+    st_code <= format_valid ? evict_code : status_code(s6_used[SELECT_CLEAR], s6_used[SELECT_SLOT0], s6_used[SELECT_SLOT1], s6_used[SELECT_RAW]);
   end
 
   assign st_valid = st_valid_register && !port_reset;
--- a/rtl/tamarack_zc_pkg.sv
+++ b/rtl/tamarack_zc_pkg.sv
@@ -40,6 +40,7 @@
   localparam logic [2:0] STATUS_PLANE = 3'd4;
   localparam logic [2:0] STATUS_DIFFERENTIAL = 3'd5;
   localparam logic [2:0] STATUS_RAW = 3'd6;
+  localparam logic [2:0] STATUS_EVICT_EMPTY = 3'd7;
 
   // configuration commands
   localparam logic [1:0] COMMAND_READ = 2'd0;
