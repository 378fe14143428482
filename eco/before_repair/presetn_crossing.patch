--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,9 +2,8 @@
 // on a toggle handshake after each write, after presetn and after each core reset, and a
 // write waits while a push is pending. A counter read takes a snapshot in the core domain
 // on a second handshake and waits for it, and while the core is in reset it ends at once
-// with an error. presetn clears every register here at once, because a master that it
-// resets changes the bus at its fall. The core reset reaches this side through a two-flop
-// synchronizer (core_running), so the registers that it does not clear change at pclk edges.
+// with an error. Both handshakes start again from zero after either reset. The core reset
+// asserts asynchronously, so the logic here sees it only through the core_running flop.
 module apb_regs
   import kuskokwim_pkg::*;
 (
@@ -33,12 +32,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4B58_0801;
 
-  logic apb_running;
-  logic core_running;
   logic handshake_rst_n;
-  logic answered;
-  logic settled;
-  logic snapshot_pending;
+  logic core_running;
   logic config_sent;
   logic snapshot_sent;
   logic config_push;
@@ -63,41 +58,31 @@
   logic config_write;
   logic answer;
   logic answer_error;
-  (* keep *) logic readonly_write;
   logic [31:0] answer_data;
   logic [31:0] read_value;
 
-  // Reset state
-  // The core reset reaches the registers that it does not clear through two flops, so that
-  // its assertion lands in no capture window. apb_running delays the end of presetn by two
-  // more edges, for the acknowledges to settle. Neither has a reset.
-  sync_2ff u_apb_running_sync (
-    .clk(pclk),
-    .rst_n(1'b1),
-    .d(rst_n),
-    .q(apb_running)
-  );
-
-  sync_2ff u_core_running_sync (
-    .clk(pclk),
-    .rst_n(1'b1),
-    .d(core_rst_n),
-    .q(core_running)
-  );
+  // Core reset state
+  // One flop between core_rst_n and every register here, so that the reset's asynchronous
+  // assertion never lands in a capture window. It has no reset of its own, so it is right
+  // when presetn ends.
+  always_ff @(posedge pclk) begin
+    core_running <= core_rst_n;
+  end
 
+  // Handshake toggles to the core are reset with either domain, so the core never sees a
+  // stale toggle after its reset. This side keeps its own copies, cleared at pclk edges.
   assign handshake_rst_n = rst_n && core_rst_n;
 
-  // The acknowledges pass two flops without a reset, so that neither reset changes them.
   sync_2ff u_config_ack_sync (
     .clk(pclk),
-    .rst_n(1'b1),
+    .rst_n(rst_n),
     .d(config_ack),
     .q(config_ack_sync)
   );
 
   sync_2ff u_snapshot_ack_sync (
     .clk(pclk),
-    .rst_n(1'b1),
+    .rst_n(rst_n),
     .d(snapshot_ack),
     .q(snapshot_ack_sync)
   );
@@ -114,21 +99,17 @@
 
   // Configuration push
   // While the core is in reset, writes only change the registers here. The push that
-  // follows the reset carries them. presetn clears the toggles with the rest, and the core's
-  // acknowledges follow them within four core cycles. Nothing is pushed or served after it
-  // until apb_running is up and both acknowledges agree with this side (settled).
+  // follows the reset carries them.
   assign push_pending = config_sent != config_ack_sync;
-  assign snapshot_pending = snapshot_sent != snapshot_ack_sync;
   assign config_busy = push_needed || push_pending;
   assign write_blocked = core_running && config_busy;
-  assign reload = settled && core_running && push_needed && !push_pending;
+  assign reload = core_running && push_needed && !push_pending;
   assign config_push = reload || (core_running && config_write);
 
   // Transfer service
   // pready is a flop, so a transfer is served from its setup cycle and answered in the
-  // next one. A transfer whose setup fell in reset is answered one cycle later. answered
-  // is pready's copy for this side.
-  assign serve = psel && !answered && settled;
+  // next one. A transfer whose setup fell in reset is answered one cycle later.
+  assign serve = psel && !pready;
   assign config_write = serve && pwrite && (marks_hit || timeout_hit) && !write_blocked;
   assign snapshot_issue = serve && !pwrite && counter_hit && core_running && !snapshot_wait;
 
@@ -145,23 +126,20 @@
     end
   end
 
-  // Errors: an address not in the table, a counter access while the core is in reset, and a
-  // write to a read-only register. The last is a net of its own through synthesis, so that a
-  // metal-only revision can take it out with one tie.
-  assign readonly_write = serve && pwrite && (id_hit || status_hit || counter_hit);
-  assign answer_error = (serve && (!(id_hit || status_hit || port_hit) || (counter_hit && !core_running)))
-                        || readonly_write;
-
   always_comb begin
     answer = 1'b0;
+    answer_error = 1'b0;
     answer_data = '0;
     if (serve) begin
       if (!(id_hit || status_hit || port_hit)) begin
         answer = 1'b1;
+        answer_error = 1'b1;
       end else if (pwrite) begin
         answer = !write_blocked || !(marks_hit || timeout_hit);
+        answer_error = !(marks_hit || timeout_hit);
       end else if (counter_hit) begin
         answer = !core_running || (snapshot_wait && snapshot_ack_sync == snapshot_sent);
+        answer_error = !core_running;
         answer_data = core_running ? snapshot_value : '0;
       end else begin
         answer = 1'b1;
@@ -170,35 +148,24 @@
     end
   end
 
-  // Bus outputs, cleared by presetn at once
+  // Response registers
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       pready <= 1'b0;
       pslverr <= 1'b0;
       prdata <= '0;
+      snapshot_wait <= 1'b0;
+      snapshot_select <= '0;
     end else begin
       pready <= answer;
       pslverr <= answer_error;
       prdata <= answer ? answer_data : '0;
-    end
-  end
-
-  // Transfer state
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
-      answered <= 1'b0;
-      snapshot_wait <= 1'b0;
-      settled <= 1'b0;
-    end else begin
-      answered <= answer;
       if (snapshot_issue) begin
         snapshot_wait <= 1'b1;
+        snapshot_select <= {port, field - 3'd2};
       end else if (answer || !core_running) begin
         snapshot_wait <= 1'b0;
       end
-      if (apb_running && !push_pending && !snapshot_pending) begin
-        settled <= 1'b1;
-      end
     end
   end
 
@@ -227,8 +194,7 @@
     end
   end
 
-  // Handshake toggles to the core, also reset with the core so that it never sees a stale
-  // toggle after its reset
+  // Handshake toggles
   always_ff @(posedge pclk or negedge handshake_rst_n) begin
     if (!handshake_rst_n) begin
       config_toggle <= 1'b0;
@@ -243,18 +209,16 @@
     end
   end
 
-  // This side's copies of the toggles, cleared at pclk edges while the core is in reset
+  // This side's handshake state
   always_ff @(posedge pclk or negedge rst_n) begin
     if (!rst_n) begin
       config_sent <= 1'b0;
       push_needed <= 1'b1;
       snapshot_sent <= 1'b0;
-      snapshot_select <= '0;
     end else if (!core_running) begin
       config_sent <= 1'b0;
       push_needed <= 1'b1;
       snapshot_sent <= 1'b0;
-      snapshot_select <= '0;
     end else begin
       if (config_push) begin
         config_sent <= !config_sent;
@@ -264,7 +228,6 @@
       end
       if (snapshot_issue) begin
         snapshot_sent <= !snapshot_sent;
-        snapshot_select <= {port, field - 3'd2};
       end
     end
   end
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
@@ -27,24 +26,16 @@
 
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
-  logic snapshot_taken;
   logic snapshot_clk;
   logic [7:0][7:0][31:0] count_value;
 
   // Handshakes from the APB domain
-  // A snapshot is acknowledged one edge after it is taken, so that an acknowledge that the
-  // core reset's assertion cuts short never stands for a snapshot that the same assertion
-  // disturbed.
+  // presetn alone leaves the acknowledges here as they are. The APB side holds its
+  // toggles low from presetn until two pclk edges after it, longer than the three core
+  // cycles that an acknowledge takes to follow, so both sides agree when it starts again.
   sync_2ff u_config_sync (
     .clk(clk),
     .rst_n(rst_n),
@@ -60,19 +51,15 @@
   );
 
   assign config_load = config_request != config_ack;
-  assign snapshot_take = snapshot_request != snapshot_taken;
+  assign snapshot_take = snapshot_request != snapshot_ack;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_ack <= 1'b0;
-      config_age <= '0;
-      snapshot_taken <= 1'b0;
       snapshot_ack <= 1'b0;
     end else begin
       config_ack <= config_request;
-      config_age <= {config_age[1:0], config_load};
-      snapshot_taken <= snapshot_request;
-      snapshot_ack <= snapshot_taken;
+      snapshot_ack <= snapshot_request;
     end
   end
 
@@ -128,43 +115,9 @@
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
@@ -177,9 +130,9 @@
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
 
--- a/rtl/clock_gen.sv
+++ b/rtl/clock_gen.sv
@@ -21,21 +21,13 @@
   logic rephase;
   logic core_delayed;
 
-  // Re-phase pulse after the core reset. released_delayed is preset, so that the reset's
-  // asynchronous assertion holds rephase low from every state but the pulse itself, and
-  // the dividers, which it does not reset, never see rephase change inside a capture window.
+  // Re-phase pulse after the core reset
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       released <= 1'b0;
+      released_delayed <= 1'b0;
     end else begin
       released <= 1'b1;
-    end
-  end
-
-  always_ff @(posedge clk_core or negedge rst_n) begin
-    if (!rst_n) begin
-      released_delayed <= 1'b1;
-    end else begin
       released_delayed <= released;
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
