// APB4 register slave. The marks and timeouts live here and are pushed to the core domain
// on a toggle handshake after each write, after presetn and after each core reset, and a
// write waits while a push is pending. A counter read takes a snapshot in the core domain
// on a second handshake and waits for it, and while the core is in reset it ends at once
// with an error. presetn clears every register here at once, because a master that it
// resets changes the bus at its fall. The core reset reaches this side through a two-flop
// synchronizer (core_running), so the registers that it does not clear change at pclk edges.
module apb_regs
  import kuskokwim_pkg::*;
(
  input  logic             pclk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic [7:0][7:0]  stop_mark,
  output logic [7:0][7:0]  go_mark,
  output logic [7:0][15:0] timeout,
  output logic             config_toggle,
  input  logic             config_ack,
  output logic             snapshot_toggle,
  output logic [5:0]       snapshot_select,
  input  logic             snapshot_ack,
  input  logic [31:0]      snapshot_value
);

  localparam logic [31:0] ID_VALUE = 32'h4B58_0801;

  logic apb_running;
  logic core_running;
  logic handshake_rst_n;
  logic answered;
  logic settled;
  logic snapshot_pending;
  logic config_sent;
  logic snapshot_sent;
  logic config_push;
  logic config_ack_sync;
  logic snapshot_ack_sync;
  logic push_needed;
  logic push_pending;
  logic config_busy;
  logic write_blocked;
  logic reload;
  logic snapshot_wait;
  logic snapshot_issue;
  logic [2:0] port;
  logic [2:0] field;
  logic id_hit;
  logic status_hit;
  logic port_hit;
  logic marks_hit;
  logic timeout_hit;
  logic counter_hit;
  logic serve;
  logic config_write;
  logic answer;
  logic answer_error;
  (* keep *) logic readonly_write;
  logic [31:0] answer_data;
  logic [31:0] read_value;

  // Reset state
  // The core reset reaches the registers that it does not clear through two flops, so that
  // its assertion lands in no capture window. apb_running delays the end of presetn by two
  // more edges, for the acknowledges to settle. Neither has a reset.
  sync_2ff u_apb_running_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(apb_running)
  );

  sync_2ff u_core_running_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  assign handshake_rst_n = rst_n && core_rst_n;

  // The acknowledges pass two flops without a reset, so that neither reset changes them.
  sync_2ff u_config_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(config_ack),
    .q(config_ack_sync)
  );

  sync_2ff u_snapshot_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(snapshot_ack),
    .q(snapshot_ack_sync)
  );

  // Address decode
  assign port = paddr[7:5];
  assign field = paddr[4:2];
  assign id_hit = paddr[11:2] == 10'h000;
  assign status_hit = paddr[11:2] == 10'h001;
  assign port_hit = paddr[11:8] == 4'h1;
  assign marks_hit = port_hit && field == 3'd0;
  assign timeout_hit = port_hit && field == 3'd1;
  assign counter_hit = port_hit && field >= 3'd2;

  // Configuration push
  // While the core is in reset, writes only change the registers here. The push that
  // follows the reset carries them. presetn clears the toggles with the rest, and the core's
  // acknowledges follow them within four core cycles. Nothing is pushed or served after it
  // until apb_running is up and both acknowledges agree with this side (settled).
  assign push_pending = config_sent != config_ack_sync;
  assign snapshot_pending = snapshot_sent != snapshot_ack_sync;
  assign config_busy = push_needed || push_pending;
  assign write_blocked = core_running && config_busy;
  assign reload = settled && core_running && push_needed && !push_pending;
  assign config_push = reload || (core_running && config_write);

  // Transfer service
  // pready is a flop, so a transfer is served from its setup cycle and answered in the
  // next one. A transfer whose setup fell in reset is answered one cycle later. answered
  // is pready's copy for this side.
  assign serve = psel && !answered && settled;
  assign config_write = serve && pwrite && (marks_hit || timeout_hit) && !write_blocked;
  assign snapshot_issue = serve && !pwrite && counter_hit && core_running && !snapshot_wait;

  always_comb begin
    read_value = '0;
    if (id_hit) begin
      read_value = ID_VALUE;
    end else if (status_hit) begin
      read_value = {30'b0, config_busy, !core_running};
    end else if (marks_hit) begin
      read_value = {16'b0, go_mark[port], stop_mark[port]};
    end else if (timeout_hit) begin
      read_value = {16'b0, timeout[port]};
    end
  end

  // Errors: an address not in the table, a counter access while the core is in reset, and a
  // write to a read-only register. The last is a net of its own through synthesis, so that a
  // metal-only revision can take it out with one tie.
  assign readonly_write = serve && pwrite && (id_hit || status_hit || counter_hit);
  assign answer_error = (serve && (!(id_hit || status_hit || port_hit) || (counter_hit && !core_running)))
                        || readonly_write;

  always_comb begin
    answer = 1'b0;
    answer_data = '0;
    if (serve) begin
      if (!(id_hit || status_hit || port_hit)) begin
        answer = 1'b1;
      end else if (pwrite) begin
        answer = !write_blocked || !(marks_hit || timeout_hit);
      end else if (counter_hit) begin
        answer = !core_running || (snapshot_wait && snapshot_ack_sync == snapshot_sent);
        answer_data = core_running ? snapshot_value : '0;
      end else begin
        answer = 1'b1;
        answer_data = read_value;
      end
    end
  end

  // Bus outputs, cleared by presetn at once
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= answer;
      pslverr <= answer_error;
      prdata <= answer ? answer_data : '0;
    end
  end

  // Transfer state
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
      snapshot_wait <= 1'b0;
      settled <= 1'b0;
    end else begin
      answered <= answer;
      if (snapshot_issue) begin
        snapshot_wait <= 1'b1;
      end else if (answer || !core_running) begin
        snapshot_wait <= 1'b0;
      end
      if (apb_running && !push_pending && !snapshot_pending) begin
        settled <= 1'b1;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        stop_mark[p] <= DEFAULT_STOP_MARK;
        go_mark[p] <= DEFAULT_GO_MARK;
        timeout[p] <= DEFAULT_TIMEOUT;
      end
    end else if (config_write && marks_hit) begin
      if (pstrb[0]) begin
        stop_mark[port] <= pwdata[7:0];
      end
      if (pstrb[1]) begin
        go_mark[port] <= pwdata[15:8];
      end
    end else if (config_write) begin
      if (pstrb[0]) begin
        timeout[port][7:0] <= pwdata[7:0];
      end
      if (pstrb[1]) begin
        timeout[port][15:8] <= pwdata[15:8];
      end
    end
  end

  // Handshake toggles to the core, also reset with the core so that it never sees a stale
  // toggle after its reset
  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      config_toggle <= 1'b0;
      snapshot_toggle <= 1'b0;
    end else begin
      if (config_push) begin
        config_toggle <= !config_toggle;
      end
      if (snapshot_issue) begin
        snapshot_toggle <= !snapshot_toggle;
      end
    end
  end

  // This side's copies of the toggles, cleared at pclk edges while the core is in reset
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      config_sent <= 1'b0;
      push_needed <= 1'b1;
      snapshot_sent <= 1'b0;
      snapshot_select <= '0;
    end else if (!core_running) begin
      config_sent <= 1'b0;
      push_needed <= 1'b1;
      snapshot_sent <= 1'b0;
      snapshot_select <= '0;
    end else begin
      if (config_push) begin
        config_sent <= !config_sent;
      end
      if (reload) begin
        push_needed <= 1'b0;
      end
      if (snapshot_issue) begin
        snapshot_sent <= !snapshot_sent;
        snapshot_select <= {port, field - 3'd2};
      end
    end
  end

endmodule
