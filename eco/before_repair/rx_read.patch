--- a/rtl/rx_read.sv
+++ b/rtl/rx_read.sv
@@ -137,7 +137,6 @@ module rx_read
   logic [15:0] timeout_last;
   logic        timeout_enabled;
   logic        timer_expired;
-  logic        timer_over;
   path_state_t path_state;
   path_step_t  step_if_ready;
   path_step_t  step_if_waiting;
@@ -481,9 +480,7 @@ module rx_read
   end
 
   // Timeout. The limit is registered twice so that no arithmetic follows the port or feeds the abort.
-  // A limit lowered below the time already waited is caught by timer_over one cycle later, and the
-  // count stops at its maximum, so a long wait never wraps back below the limit.
-  assign timer_expired = timeout_enabled && (timer == timeout_last || timer_over);
+  assign timer_expired = timeout_enabled && timer == timeout_last;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -491,7 +488,6 @@ module rx_read
       timeout_last <= DEFAULT_TIMEOUT - 16'd1;
       timeout_enabled <= 1'b1;
       timer <= 16'd0;
-      timer_over <= 1'b0;
     end else begin
       timeout <= cfg_timeout;
       timeout_last <= timeout - 16'd1;
@@ -499,12 +495,8 @@ module rx_read
 
       if (step.start || transfer) begin
         timer <= 16'd0;
-        timer_over <= 1'b0;
-      end else begin
-        if (req_valid && timer != 16'hFFFF) begin
-          timer <= timer + 16'd1;
-        end
-        timer_over <= timer >= timeout_last;
+      end else if (req_valid) begin
+        timer <= timer + 16'd1;
       end
     end
   end
