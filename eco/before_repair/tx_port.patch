--- a/rtl/tx_port.sv
+++ b/rtl/tx_port.sv
@@ -33,7 +33,7 @@ module tx_port
   logic [34:0]            entry [STAGE_DEPTH];
   logic [STAGE_DEPTH-1:0] entry_clk;
   pointer_t               write_pointer;
-  pointer_t               packet_words;
+  pointer_t               packet_start;
   pointer_t               credit_pointer;
   pointer_t               abort_start;
   pointer_t               abort_end;
@@ -73,10 +73,6 @@ module tx_port
     return to >= from ? to - from : to + pointer_t'(POINTER_RANGE) - from;
   endfunction
 
-  function automatic pointer_t pointer_back(input pointer_t pointer, input pointer_t count);
-    return pointer >= count ? pointer - count : pointer + pointer_t'(POINTER_RANGE) - count;
-  endfunction
-
   // Staging entries, each on its own gated clock
   for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_entry
     clock_gate u_gate (
@@ -101,7 +97,7 @@ module tx_port
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       write_pointer <= '0;
-      packet_words <= '0;
+      packet_start <= '0;
       credit_pointer <= '0;
       dst_credit <= 1'b0;
       tx_packet_event <= 1'b0;
@@ -110,14 +106,10 @@ module tx_port
         write_pointer <= pointer_next(write_pointer);
       end
 
-      // Words of the open packet, counted up to STAGE_DEPTH + 1. No more than STAGE_DEPTH words are ever
-      // staged, so the words before those have left, and the abort's span stays inside the pointer range.
       if (dst_valid && dst_end) begin
-        packet_words <= '0;
+        packet_start <= pointer_next(write_pointer);
       end else if (dst_abort) begin
-        packet_words <= pointer_t'(dst_valid);
-      end else if (dst_valid && packet_words != pointer_t'(STAGE_DEPTH + 1)) begin
-        packet_words <= packet_words + pointer_t'(1);
+        packet_start <= write_pointer;
       end
 
       if (credit_pointer != read_pointer) begin
@@ -137,7 +129,7 @@ module tx_port
       abort_end <= '0;
       abort_toggle <= 1'b0;
     end else if (dst_abort) begin
-      abort_start <= pointer_back(write_pointer, packet_words);
+      abort_start <= packet_start;
       abort_end <= write_pointer;
       abort_toggle <= !abort_toggle;
     end
