diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index b28bc59..5843a74 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,7 +29,7 @@ module apb_regs
   input  logic [31:0]      snapshot_value
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B58_0801;
+  localparam logic [31:0] ID_VALUE = 32'h4B58_0802;
 
   logic handshake_rst_n;
   logic config_ack_sync;
@@ -121,7 +121,7 @@ module apb_regs
         answer_error = 1'b1;
       end else if (pwrite) begin
         answer = !write_blocked || !(marks_hit || timeout_hit);
-        answer_error = !(marks_hit || timeout_hit);
+        answer_error = counter_hit && !core_rst_n;
       end else if (counter_hit) begin
         answer = !core_rst_n || (snapshot_wait && snapshot_ack_sync == snapshot_toggle);
         answer_error = !core_rst_n;
