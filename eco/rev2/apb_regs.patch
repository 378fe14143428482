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
@@ -149,8 +149,7 @@
   // write to a read-only register. The last is a net of its own through synthesis, so that a
   // metal-only revision can take it out with one tie.
   assign readonly_write = serve && pwrite && (id_hit || status_hit || counter_hit);
-  assign answer_error = (serve && (!(id_hit || status_hit || port_hit) || (counter_hit && !core_running)))
-                        || readonly_write;
+  assign answer_error = serve && (!(id_hit || status_hit || port_hit) || (counter_hit && !core_running));
 
   always_comb begin
     answer = 1'b0;
