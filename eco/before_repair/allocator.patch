--- a/rtl/allocator.sv
+++ b/rtl/allocator.sv
@@ -91,8 +91,7 @@ module allocator
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held <= 1'b0;
-      // The search starts after the holder, so input 0 comes first after a reset
-      holder <= 3'd7;
+      holder <= '0;
       ready_source <= '0;
       credits <= CREDITS_FULL;
       moved <= 1'b0;
