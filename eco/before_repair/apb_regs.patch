diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 5a42654..b28bc59 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,8 +2,7 @@
 // on a toggle handshake after each write, after presetn and after each core reset, and a
 // write waits while a push is pending. A counter read takes a snapshot in the core domain
 // on a second handshake and waits for it, and while the core is in reset it ends at once
-// with an error. Both handshakes start again from zero after either reset. The core reset
-// asserts asynchronously, so the logic here sees it only through the core_running flop.
+// with an error. This side of both handshakes starts again from zero after either reset.
 module apb_regs
   import kuskokwim_pkg::*;
 (
@@ -33,10 +32,6 @@ module apb_regs
   localparam logic [31:0] ID_VALUE = 32'h4B58_0801;
 
   logic handshake_rst_n;
-  logic core_running;
-  logic config_sent;
-  logic snapshot_sent;
-  logic config_push;
   logic config_ack_sync;
   logic snapshot_ack_sync;
   logic push_needed;
@@ -61,28 +56,19 @@ module apb_regs
   logic [31:0] answer_data;
   logic [31:0] read_value;
 
-  // Core reset state
-  // One flop between core_rst_n and every register here, so that the reset's asynchronous
-  // assertion never lands in a capture window. It has no reset of its own, so it is right
-  // when presetn ends.
-  always_ff @(posedge pclk) begin
-    core_running <= core_rst_n;
-  end
-
-  // Handshake toggles to the core are reset with either domain, so the core never sees a
-  // stale toggle after its reset. This side keeps its own copies, cleared at pclk edges.
+  // Handshake state, reset with either domain
   assign handshake_rst_n = rst_n && core_rst_n;
 
   sync_2ff u_config_ack_sync (
     .clk(pclk),
-    .rst_n(rst_n),
+    .rst_n(handshake_rst_n),
     .d(config_ack),
     .q(config_ack_sync)
   );
 
   sync_2ff u_snapshot_ack_sync (
     .clk(pclk),
-    .rst_n(rst_n),
+    .rst_n(handshake_rst_n),
     .d(snapshot_ack),
     .q(snapshot_ack_sync)
   );
@@ -100,25 +86,24 @@ module apb_regs
   // Configuration push
   // While the core is in reset, writes only change the registers here. The push that
   // follows the reset carries them.
-  assign push_pending = config_sent != config_ack_sync;
+  assign push_pending = config_toggle != config_ack_sync;
   assign config_busy = push_needed || push_pending;
-  assign write_blocked = core_running && config_busy;
-  assign reload = core_running && push_needed && !push_pending;
-  assign config_push = reload || (core_running && config_write);
+  assign write_blocked = core_rst_n && config_busy;
+  assign reload = core_rst_n && push_needed && !push_pending;
 
   // Transfer service
   // pready is a flop, so a transfer is served from its setup cycle and answered in the
   // next one. A transfer whose setup fell in reset is answered one cycle later.
   assign serve = psel && !pready;
   assign config_write = serve && pwrite && (marks_hit || timeout_hit) && !write_blocked;
-  assign snapshot_issue = serve && !pwrite && counter_hit && core_running && !snapshot_wait;
+  assign snapshot_issue = serve && !pwrite && counter_hit && core_rst_n && !snapshot_wait;
 
   always_comb begin
     read_value = '0;
     if (id_hit) begin
       read_value = ID_VALUE;
     end else if (status_hit) begin
-      read_value = {30'b0, config_busy, !core_running};
+      read_value = {30'b0, config_busy, !core_rst_n};
     end else if (marks_hit) begin
       read_value = {16'b0, go_mark[port], stop_mark[port]};
     end else if (timeout_hit) begin
@@ -138,9 +123,9 @@ module apb_regs
         answer = !write_blocked || !(marks_hit || timeout_hit);
         answer_error = !(marks_hit || timeout_hit);
       end else if (counter_hit) begin
-        answer = !core_running || (snapshot_wait && snapshot_ack_sync == snapshot_sent);
-        answer_error = !core_running;
-        answer_data = core_running ? snapshot_value : '0;
+        answer = !core_rst_n || (snapshot_wait && snapshot_ack_sync == snapshot_toggle);
+        answer_error = !core_rst_n;
+        answer_data = core_rst_n ? snapshot_value : '0;
       end else begin
         answer = 1'b1;
         answer_data = read_value;
@@ -163,7 +148,7 @@ module apb_regs
       if (snapshot_issue) begin
         snapshot_wait <= 1'b1;
         snapshot_select <= {port, field - 3'd2};
-      end else if (answer || !core_running) begin
+      end else if (answer) begin
         snapshot_wait <= 1'b0;
       end
     end
@@ -198,36 +183,17 @@ module apb_regs
   always_ff @(posedge pclk or negedge handshake_rst_n) begin
     if (!handshake_rst_n) begin
       config_toggle <= 1'b0;
+      push_needed <= 1'b1;
       snapshot_toggle <= 1'b0;
     end else begin
-      if (config_push) begin
+      if (config_write || reload) begin
         config_toggle <= !config_toggle;
       end
-      if (snapshot_issue) begin
-        snapshot_toggle <= !snapshot_toggle;
-      end
-    end
-  end
-
-  // This side's handshake state
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
-      config_sent <= 1'b0;
-      push_needed <= 1'b1;
-      snapshot_sent <= 1'b0;
-    end else if (!core_running) begin
-      config_sent <= 1'b0;
-      push_needed <= 1'b1;
-      snapshot_sent <= 1'b0;
-    end else begin
-      if (config_push) begin
-        config_sent <= !config_sent;
-      end
       if (reload) begin
         push_needed <= 1'b0;
       end
       if (snapshot_issue) begin
-        snapshot_sent <= !snapshot_sent;
+        snapshot_toggle <= !snapshot_toggle;
       end
     end
   end
