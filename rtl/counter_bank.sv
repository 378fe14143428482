// Per-port counters and the core-domain configuration. Each port has two wrapping 32-bit
// packet counters and four saturating 16-bit error counters, and each counter is clocked
// through its own clock gate only in a cycle with its event pulse. A counter is read by a
// snapshot taken on the APB domain's handshake. Marks and timeouts are taken from the APB
// registers on the configuration handshake and drive the partitions three edges later.
module counter_bank
  import kuskokwim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        apb_rst_n,
  input  logic                        scan_en,
  input  logic [7:0][EVENT_COUNT-1:0] event_pulse,
  input  logic                        config_toggle,
  output logic                        config_ack,
  input  logic [7:0][7:0]             stop_mark,
  input  logic [7:0][7:0]             go_mark,
  input  logic [7:0][15:0]            timeout,
  output logic [7:0][7:0]             cfg_stop_mark,
  output logic [7:0][7:0]             cfg_go_mark,
  output logic [7:0][15:0]            cfg_timeout,
  input  logic                        snapshot_toggle,
  input  logic [5:0]                  snapshot_select,
  output logic                        snapshot_ack,
  output logic [31:0]                 snapshot_value
);

  logic config_request;
  logic config_load;
  logic config_keep;
  logic [2:0] config_age;
  logic apb_running;
  logic capture_clk;
  logic config_clk;
  logic [7:0][7:0] capture_stop_mark;
  logic [7:0][7:0] capture_go_mark;
  logic [7:0][15:0] capture_timeout;
  logic snapshot_request;
  logic snapshot_take;
  logic snapshot_taken;
  logic snapshot_clk;
  logic [7:0][7:0][31:0] count_value;

  // Handshakes from the APB domain
  // A snapshot is acknowledged one edge after it is taken, so that an acknowledge that the
  // core reset's assertion cuts short never stands for a snapshot that the same assertion
  // disturbed.
  sync_2ff u_config_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_toggle),
    .q(config_request)
  );

  sync_2ff u_snapshot_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_toggle),
    .q(snapshot_request)
  );

  assign config_load = config_request != config_ack;
  assign snapshot_take = snapshot_request != snapshot_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      config_age <= '0;
      snapshot_taken <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      config_ack <= config_request;
      config_age <= {config_age[1:0], config_load};
      snapshot_taken <= snapshot_request;
      snapshot_ack <= snapshot_taken;
    end
  end

  // Counters
  for (genvar p = 0; p < 8; p++) begin : g_port
    for (genvar k = 0; k < EVENT_COUNT; k++) begin : g_counter
      localparam bit WRAPPING = k == EVENT_RX_PACKET || k == EVENT_TX_PACKET;
      localparam int WIDTH = WRAPPING ? 32 : 16;

      logic [WIDTH-1:0] count;
      logic count_enable;
      logic count_clk;

      if (WRAPPING) begin : g_wrapping
        assign count_enable = event_pulse[p][k];
      end else begin : g_saturating
        assign count_enable = event_pulse[p][k] && count != '1;
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(count_enable),
        .scan_en(scan_en),
        .gated_clk(count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end

      assign count_value[p][k] = 32'(count);
    end

    for (genvar k = EVENT_COUNT; k < 8; k++) begin : g_unused
      assign count_value[p][k] = '0;
    end
  end

  // Snapshot for the APB domain
  clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_take),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= count_value[snapshot_select[5:3]][snapshot_select[2:0]];
  end

  // Configuration for the partitions
  // presetn clears the APB registers at any time, so a capture may take them as they change.
  // The capture is kept three edges later only when no other capture followed it and the
  // APB domain was still out of reset one edge after it. A capture that presetn may have
  // disturbed is dropped, and the core runs on its last configuration.
  sync_2ff u_apb_running_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(apb_rst_n),
    .q(apb_running)
  );

  assign config_keep = config_age == 3'b100 && apb_running;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(config_load),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        capture_stop_mark[p] <= DEFAULT_STOP_MARK;
        capture_go_mark[p] <= DEFAULT_GO_MARK;
        capture_timeout[p] <= DEFAULT_TIMEOUT;
      end
    end else begin
      capture_stop_mark <= stop_mark;
      capture_go_mark <= go_mark;
      capture_timeout <= timeout;
    end
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_keep),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        cfg_stop_mark[p] <= DEFAULT_STOP_MARK;
        cfg_go_mark[p] <= DEFAULT_GO_MARK;
        cfg_timeout[p] <= DEFAULT_TIMEOUT;
      end
    end else begin
      cfg_stop_mark <= capture_stop_mark;
      cfg_go_mark <= capture_go_mark;
      cfg_timeout <= capture_timeout;
    end
  end

endmodule
