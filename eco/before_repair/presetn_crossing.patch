diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -2,11 +2,8 @@
 // on a toggle handshake after each write, after presetn and after each core reset, and a
 // write waits while a push is pending. A counter read takes a snapshot in the core domain
 // on a second handshake and waits for it, and while the core is in reset it ends at once
-// with an error. Both resets assert asynchronously, so the logic here sees each of them
-// only through a two-flop synchronizer (apb_running, core_running) and changes at pclk
-// edges alone. Only the bus outputs are cleared by presetn directly. The registers and toggles
-// that the core copies keep their values through presetn; after it they take the defaults
-// once no push or snapshot is on its way, and those are pushed.
+// with an error. Both handshakes start again from zero after either reset. The core reset
+// asserts asynchronously, so the logic here sees it only through the core_running flop.
 module apb_regs
   import kuskokwim_pkg::*;
 (
@@ -35,12 +32,8 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4B58_0801;
 
-  logic apb_running;
+  logic handshake_rst_n;
   logic core_running;
-  logic answered;
-  logic defaults_needed;
-  logic load_defaults;
-  logic snapshot_pending;
   logic config_sent;
   logic snapshot_sent;
   logic config_push;
@@ -65,39 +58,31 @@
   logic config_write;
   logic answer;
   logic answer_error;
-  (* keep *) logic readonly_write;
   logic [31:0] answer_data;
   logic [31:0] read_value;
 
-  // Reset state
-  // Each reset reaches the registers here through two flops of its own, so that neither
-  // reset's asynchronous assertion lands in a capture window. They have no reset, so each
-  // is right two edges after its reset has settled.
-  sync_2ff u_apb_running_sync (
-    .clk(pclk),
-    .rst_n(1'b1),
-    .d(rst_n),
-    .q(apb_running)
-  );
+  // Core reset state
+  // One flop between core_rst_n and every register here, so that the reset's asynchronous
+  // assertion never lands in a capture window. It has no reset of its own, so it is right
+  // when presetn ends.
+  always_ff @(posedge pclk) begin
+    core_running <= core_rst_n;
+  end
 
-  sync_2ff u_core_running_sync (
-    .clk(pclk),
-    .rst_n(1'b1),
-    .d(core_rst_n),
-    .q(core_running)
-  );
+  // Handshake toggles to the core are reset with either domain, so the core never sees a
+  // stale toggle after its reset. This side keeps its own copies, cleared at pclk edges.
+  assign handshake_rst_n = rst_n && core_rst_n;
 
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
-  // follows the reset carries them. After presetn the registers take their defaults once
-  // neither handshake has a request on its way, and until then no transfer is served.
+  // follows the reset carries them.
   assign push_pending = config_sent != config_ack_sync;
-  assign snapshot_pending = snapshot_sent != snapshot_ack_sync;
   assign config_busy = push_needed || push_pending;
   assign write_blocked = core_running && config_busy;
-  assign load_defaults = apb_running && defaults_needed && !push_pending && !snapshot_pending;
-  assign reload = apb_running && core_running && push_needed && !push_pending;
-  assign config_push = reload || (core_running && (load_defaults || config_write));
+  assign reload = core_running && push_needed && !push_pending;
+  assign config_push = reload || (core_running && config_write);
 
   // Transfer service
   // pready is a flop, so a transfer is served from its setup cycle and answered in the
-  // next one. A transfer whose setup fell in reset is answered one cycle later. answered
-  // is pready's copy for this side, which presetn clears at an edge.
-  assign serve = psel && !answered && apb_running && !defaults_needed;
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
@@ -170,41 +148,30 @@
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
-  always_ff @(posedge pclk) begin
-    if (!apb_running) begin
-      answered <= 1'b0;
-      snapshot_wait <= 1'b0;
-      defaults_needed <= 1'b1;
-    end else begin
-      answered <= answer;
       if (snapshot_issue) begin
         snapshot_wait <= 1'b1;
+        snapshot_select <= {port, field - 3'd2};
       end else if (answer || !core_running) begin
         snapshot_wait <= 1'b0;
       end
-      if (load_defaults) begin
-        defaults_needed <= 1'b0;
-      end
     end
   end
 
-  // Configuration registers, not reset: presetn's defaults are loaded through the handshake
-  always_ff @(posedge pclk) begin
-    if (load_defaults) begin
+  // Configuration registers
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
       for (int p = 0; p < 8; p++) begin
         stop_mark[p] <= DEFAULT_STOP_MARK;
         go_mark[p] <= DEFAULT_GO_MARK;
@@ -227,10 +194,9 @@
     end
   end
 
-  // Handshake toggles to the core, reset with the core so that it never sees a stale toggle
-  // after its reset. presetn leaves them as they are.
-  always_ff @(posedge pclk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  // Handshake toggles
+  always_ff @(posedge pclk or negedge handshake_rst_n) begin
+    if (!handshake_rst_n) begin
       config_toggle <= 1'b0;
       snapshot_toggle <= 1'b0;
     end else begin
@@ -243,14 +209,16 @@
     end
   end
 
-  // This side's handshake state: copies of the toggles, cleared at pclk edges while the
-  // core is in reset
-  always_ff @(posedge pclk) begin
-    if (!core_running) begin
+  // This side's handshake state
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_sent <= 1'b0;
+      push_needed <= 1'b1;
+      snapshot_sent <= 1'b0;
+    end else if (!core_running) begin
       config_sent <= 1'b0;
       push_needed <= 1'b1;
       snapshot_sent <= 1'b0;
-      snapshot_select <= '0;
     end else begin
       if (config_push) begin
         config_sent <= !config_sent;
@@ -260,7 +228,6 @@
       end
       if (snapshot_issue) begin
         snapshot_sent <= !snapshot_sent;
-        snapshot_select <= {port, field - 3'd2};
       end
     end
   end
diff --git a/rtl/counter_bank.sv b/rtl/counter_bank.sv
--- a/rtl/counter_bank.sv
+++ b/rtl/counter_bank.sv
@@ -29,14 +29,13 @@
   logic config_clk;
   logic snapshot_request;
   logic snapshot_take;
-  logic snapshot_taken;
   logic snapshot_clk;
   logic [7:0][7:0][31:0] count_value;
 
   // Handshakes from the APB domain
-  // presetn leaves the toggles, and so the acknowledges here, as they are. A snapshot is
-  // acknowledged one edge after it is taken, so that an acknowledge that the core reset's
-  // assertion cuts short never stands for a snapshot that the same assertion disturbed.
+  // presetn alone leaves the acknowledges here as they are. The APB side holds its
+  // toggles low from presetn until two pclk edges after it, longer than the three core
+  // cycles that an acknowledge takes to follow, so both sides agree when it starts again.
   sync_2ff u_config_sync (
     .clk(clk),
     .rst_n(rst_n),
@@ -52,17 +51,15 @@
   );
 
   assign config_load = config_request != config_ack;
-  assign snapshot_take = snapshot_request != snapshot_taken;
+  assign snapshot_take = snapshot_request != snapshot_ack;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_ack <= 1'b0;
-      snapshot_taken <= 1'b0;
       snapshot_ack <= 1'b0;
     end else begin
       config_ack <= config_request;
-      snapshot_taken <= snapshot_request;
-      snapshot_ack <= snapshot_taken;
+      snapshot_ack <= snapshot_request;
     end
   end
 
diff --git a/rtl/clock_gen.sv b/rtl/clock_gen.sv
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
