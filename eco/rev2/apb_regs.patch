diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -33,7 +33,7 @@
   input  logic [31:0]      snapshot_value
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B58_0801;
+  localparam logic [31:0] ID_VALUE = 32'h4B58_0802;
 
   logic apb_running;
   logic core_running;
@@ -154,7 +154,7 @@
         answer_error = 1'b1;
       end else if (pwrite) begin
         answer = !write_blocked || !(marks_hit || timeout_hit);
-        answer_error = !(marks_hit || timeout_hit);
+        answer_error = counter_hit && !core_running;
       end else if (counter_hit) begin
         answer = !core_running || (snapshot_wait && snapshot_ack_sync == snapshot_sent);
         answer_error = !core_running;
