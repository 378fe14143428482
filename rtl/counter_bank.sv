// Per-port counters and the core-domain configuration. Each port has two wrapping 32-bit
// packet counters and four saturating 16-bit error counters, and each counter is clocked
// through its own clock gate only in a cycle with its event pulse. A counter is read by a
// snapshot taken on the APB domain's handshake. Marks and timeouts are loaded from the APB
// registers on the configuration handshake and drive the partitions.
module counter_bank
  import kuskokwim_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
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
  logic config_clk;
  logic snapshot_request;
  logic snapshot_take;
  logic snapshot_taken;
  logic snapshot_clk;
  logic [7:0][7:0][31:0] count_value;

  // Handshakes from the APB domain
  // presetn leaves the toggles, and so the acknowledges here, as they are. A snapshot is
  // acknowledged one edge after it is taken, so that an acknowledge that the core reset's
  // assertion cuts short never stands for a snapshot that the same assertion disturbed.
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
      snapshot_taken <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      config_ack <= config_request;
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
  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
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
      cfg_stop_mark <= stop_mark;
      cfg_go_mark <= go_mark;
      cfg_timeout <= timeout;
    end
  end

endmodule
