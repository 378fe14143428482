--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,9 +2,11 @@
 // on a toggle handshake after each write, after presetn and after each core reset, and a
 // write waits while a push is pending. A counter read takes a snapshot in the core domain
 // on a second handshake and waits for it, and while the core is in reset it ends at once
-// with an error. presetn clears every register here at once, because a master that it
-// resets changes the bus at its fall. The core reset reaches this side through a two-flop
-// synchronizer (core_running), so the registers that it does not clear change at pclk edges.
+// with an error. Both resets assert asynchronously, so the logic here sees each of them
+// only through a two-flop synchronizer (apb_running, core_running) and changes at pclk
+// edges alone. Only the bus outputs are cleared by presetn directly. The registers and toggles
+// that the core copies keep their values through presetn; after it they take the defaults
+// once no push or snapshot is on its way, and those are pushed.
 module apb_regs
   import kuskokwim_pkg::*;
 (
@@ -35,9 +37,9 @@
 
   logic apb_running;
   logic core_running;
-  logic handshake_rst_n;
   logic answered;
-  logic settled;
+  logic defaults_needed;
+  logic load_defaults;
   logic snapshot_pending;
   logic config_sent;
   logic snapshot_sent;
@@ -68,9 +70,9 @@
   logic [31:0] read_value;
 
   // Reset state
-  // The core reset reaches the registers that it does not clear through two flops, so that
-  // its assertion lands in no capture window. apb_running delays the end of presetn by two
-  // more edges, for the acknowledges to settle. Neither has a reset.
+  // Each reset reaches the registers here through two flops of its own, so that neither
+  // reset's asynchronous assertion lands in a capture window. They have no reset, so each
+  // is right two edges after its reset has settled.
   sync_2ff u_apb_running_sync (
     .clk(pclk),
     .rst_n(1'b1),
@@ -85,8 +87,6 @@
     .q(core_running)
   );
 
-  assign handshake_rst_n = rst_n && core_rst_n;
-
   // The acknowledges pass two flops without a reset, so that neither reset changes them.
   sync_2ff u_config_ack_sync (
     .clk(pclk),
@@ -114,21 +114,21 @@
 
   // Configuration push
   // While the core is in reset, writes only change the registers here. The push that
-  // follows the reset carries them. presetn clears the toggles with the rest, and the core's
-  // acknowledges follow them within four core cycles. Nothing is pushed or served after it
-  // until apb_running is up and both acknowledges agree with this side (settled).
+  // follows the reset carries them. After presetn the registers take their defaults once
+  // neither handshake has a request on its way, and until then no transfer is served.
   assign push_pending = config_sent != config_ack_sync;
   assign snapshot_pending = snapshot_sent != snapshot_ack_sync;
   assign config_busy = push_needed || push_pending;
   assign write_blocked = core_running && config_busy;
-  assign reload = settled && core_running && push_needed && !push_pending;
-  assign config_push = reload || (core_running && config_write);
+  assign load_defaults = apb_running && defaults_needed && !push_pending && !snapshot_pending;
+  assign reload = apb_running && core_running && push_needed && !push_pending;
+  assign config_push = reload || (core_running && (load_defaults || config_write));
 
   // Transfer service
   // pready is a flop, so a transfer is served from its setup cycle and answered in the
   // next one. A transfer whose setup fell in reset is answered one cycle later. answered
-  // is pready's copy for this side.
-  assign serve = psel && !answered && settled;
+  // is pready's copy for this side, which presetn clears at an edge.
+  assign serve = psel && !answered && apb_running && !defaults_needed;
   assign config_write = serve && pwrite && (marks_hit || timeout_hit) && !write_blocked;
   assign snapshot_issue = serve && !pwrite && counter_hit && core_running && !snapshot_wait;
 
@@ -184,11 +184,11 @@
   end
 
   // Transfer state
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge pclk) begin
+    if (!apb_running) begin
       answered <= 1'b0;
       snapshot_wait <= 1'b0;
-      settled <= 1'b0;
+      defaults_needed <= 1'b1;
     end else begin
       answered <= answer;
       if (snapshot_issue) begin
@@ -196,15 +196,15 @@
       end else if (answer || !core_running) begin
         snapshot_wait <= 1'b0;
       end
-      if (apb_running && !push_pending && !snapshot_pending) begin
-        settled <= 1'b1;
+      if (load_defaults) begin
+        defaults_needed <= 1'b0;
       end
     end
   end
 
-  // Configuration registers
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Configuration registers, not reset: presetn's defaults are loaded through the handshake
+  always_ff @(posedge pclk) begin
+    if (load_defaults) begin
       for (int p = 0; p < 8; p++) begin
         stop_mark[p] <= DEFAULT_STOP_MARK;
         go_mark[p] <= DEFAULT_GO_MARK;
@@ -227,10 +227,10 @@
     end
   end
 
-  // Handshake toggles to the core, also reset with the core so that it never sees a stale
-  // toggle after its reset
-  always_ff @(posedge pclk or negedge handshake_rst_n) begin
-    if (!handshake_rst_n) begin
+  // Handshake toggles to the core, reset with the core so that it never sees a stale toggle
+  // after its reset. presetn leaves them as they are.
+  always_ff @(posedge pclk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       config_toggle <= 1'b0;
       snapshot_toggle <= 1'b0;
     end else begin
@@ -243,14 +243,10 @@
     end
   end
 
-  // This side's copies of the toggles, cleared at pclk edges while the core is in reset
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
-      config_sent <= 1'b0;
-      push_needed <= 1'b1;
-      snapshot_sent <= 1'b0;
-      snapshot_select <= '0;
-    end else if (!core_running) begin
+  // This side's handshake state: copies of the toggles, cleared at pclk edges while the
+  // core is in reset
+  always_ff @(posedge pclk) begin
+    if (!core_running) begin
       config_sent <= 1'b0;
       push_needed <= 1'b1;
       snapshot_sent <= 1'b0;
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -1,14 +1,13 @@
 // Per-port counters and the core-domain configuration. Each port has two wrapping 32-bit
 // packet counters and four saturating 16-bit error counters, and each counter is clocked
 // through its own clock gate only in a cycle with its event pulse. A counter is read by a
-// snapshot taken on the APB domain's handshake. Marks and timeouts are taken from the APB
-// registers on the configuration handshake and drive the partitions three edges later.
+// snapshot taken on the APB domain's handshake. Marks and timeouts are loaded from the APB
+// registers on the configuration handshake and drive the partitions.
 module counter_bank
   import kuskokwim_pkg::*;
 (
   input  logic                        clk,
   input  logic                        rst_n,
-  input  logic                        apb_rst_n,
   input  logic                        scan_en,
   input  logic [7:0][EVENT_COUNT-1:0] event_pulse,
   input  logic                        config_toggle,
@@ -27,14 +26,7 @@
 
   logic config_request;
   logic config_load;
-  logic config_keep;
-  logic [2:0] config_age;
-  logic apb_running;
-  logic capture_clk;
   logic config_clk;
-  logic [7:0][7:0] capture_stop_mark;
-  logic [7:0][7:0] capture_go_mark;
-  logic [7:0][15:0] capture_timeout;
   logic snapshot_request;
   logic snapshot_take;
   logic snapshot_taken;
@@ -42,9 +34,9 @@
   logic [7:0][7:0][31:0] count_value;
 
   // Handshakes from the APB domain
-  // A snapshot is acknowledged one edge after it is taken, so that an acknowledge that the
-  // core reset's assertion cuts short never stands for a snapshot that the same assertion
-  // disturbed.
+  // presetn leaves the toggles, and so the acknowledges here, as they are. A snapshot is
+  // acknowledged one edge after it is taken, so that an acknowledge that the core reset's
+  // assertion cuts short never stands for a snapshot that the same assertion disturbed.
   sync_2ff u_config_sync (
     .clk(clk),
     .rst_n(rst_n),
@@ -65,12 +57,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_ack <= 1'b0;
-      config_age <= '0;
       snapshot_taken <= 1'b0;
       snapshot_ack <= 1'b0;
     end else begin
       config_ack <= config_request;
-      config_age <= {config_age[1:0], config_load};
       snapshot_taken <= snapshot_request;
       snapshot_ack <= snapshot_taken;
     end
@@ -128,43 +118,9 @@
   end
 
   // Configuration for the partitions
-  // presetn clears the APB registers at any time, so a capture may take them as they change.
-  // The capture is kept three edges later only when no other capture followed it and the
-  // APB domain was still out of reset one edge after it. A capture that presetn may have
-  // disturbed is dropped, and the core runs on its last configuration.
-  sync_2ff u_apb_running_sync (
-    .clk(clk),
-    .rst_n(1'b1),
-    .d(apb_rst_n),
-    .q(apb_running)
-  );
-
-  assign config_keep = config_age == 3'b100 && apb_running;
-
-  clock_gate u_capture_gate (
-    .clk(clk),
-    .enable(config_load),
-    .scan_en(scan_en),
-    .gated_clk(capture_clk)
-  );
-
-  always_ff @(posedge capture_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int p = 0; p < 8; p++) begin
-        capture_stop_mark[p] <= DEFAULT_STOP_MARK;
-        capture_go_mark[p] <= DEFAULT_GO_MARK;
-        capture_timeout[p] <= DEFAULT_TIMEOUT;
-      end
-    end else begin
-      capture_stop_mark <= stop_mark;
-      capture_go_mark <= go_mark;
-      capture_timeout <= timeout;
-    end
-  end
-
   clock_gate u_config_gate (
     .clk(clk),
-    .enable(config_keep),
+    .enable(config_load),
     .scan_en(scan_en),
     .gated_clk(config_clk)
   );
@@ -177,9 +133,9 @@
         cfg_timeout[p] <= DEFAULT_TIMEOUT;
       end
     end else begin
-      cfg_stop_mark <= capture_stop_mark;
-      cfg_go_mark <= capture_go_mark;
-      cfg_timeout <= capture_timeout;
+      cfg_stop_mark <= stop_mark;
+      cfg_go_mark <= go_mark;
+      cfg_timeout <= timeout;
     end
   end
 
--- a/rtl/kuskokwim_xbar.sv
+++ b/rtl/kuskokwim_xbar.sv
@@ -401,7 +401,6 @@
   counter_bank u_counter_bank (
     .clk(core_clock),
     .rst_n(core_rst_n),
-    .apb_rst_n(apb_rst_n),
     .scan_en(scan_en),
     .event_pulse(event_pulse),
     .config_toggle(config_toggle),
