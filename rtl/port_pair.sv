// Port-pair partition with one backplane and one cable port, each with its receive and transmit side
module port_pair
  import kuskokwim_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_bp,
  input  logic                   clk_cab,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic [31:0]            bp_rx_data,
  input  logic [2:0]             bp_rx_flag,
  output logic [31:0]            bp_tx_data,
  output logic [2:0]             bp_tx_flag,
  input  logic [31:0]            cab_rx_data,
  input  logic [2:0]             cab_rx_flag,
  output logic [31:0]            cab_tx_data,
  output logic [2:0]             cab_tx_flag,

  output logic                   bp_src_valid,
  output logic [31:0]            bp_src_data,
  output logic [2:0]             bp_src_flag,
  output logic                   bp_req_valid,
  output logic [2:0]             bp_req_dest,
  input  logic                   bp_ready,
  input  logic                   bp_dst_valid,
  input  logic [31:0]            bp_dst_data,
  input  logic [2:0]             bp_dst_flag,
  output logic                   bp_dst_credit,
  input  logic                   bp_dst_abort,
  input  logic [7:0]             bp_cfg_stop_mark,
  input  logic [7:0]             bp_cfg_go_mark,
  input  logic [15:0]            bp_cfg_timeout,
  output logic [EVENT_COUNT-1:0] bp_event,

  output logic                   cab_src_valid,
  output logic [31:0]            cab_src_data,
  output logic [2:0]             cab_src_flag,
  output logic                   cab_req_valid,
  output logic [2:0]             cab_req_dest,
  input  logic                   cab_ready,
  input  logic                   cab_dst_valid,
  input  logic [31:0]            cab_dst_data,
  input  logic [2:0]             cab_dst_flag,
  output logic                   cab_dst_credit,
  input  logic                   cab_dst_abort,
  input  logic [7:0]             cab_cfg_stop_mark,
  input  logic [7:0]             cab_cfg_go_mark,
  input  logic [15:0]            cab_cfg_timeout,
  output logic [EVENT_COUNT-1:0] cab_event
);

  logic        rst_core_n;
  logic        rst_bp_n;
  logic        rst_cab_n;

  logic        bp_buffer_write;
  logic [31:0] bp_buffer_write_data;
  logic [2:0]  bp_buffer_write_flag;
  logic [8:0]  bp_write_pointer;
  logic [8:0]  bp_read_pointer;
  logic        bp_buffer_read;
  logic [31:0] bp_buffer_read_data;
  logic [2:0]  bp_buffer_read_flag;
  logic        bp_receive_stop;
  logic        bp_partner_stop;
  logic        bp_link_error_toggle;
  logic        bp_link_error_seen;
  logic        bp_link_error_event;
  logic        bp_rx_packet_event;
  logic        bp_tx_packet_event;
  logic        bp_crc_error_event;
  logic        bp_discard_event;
  logic        bp_timeout_event;

  logic        cab_buffer_write;
  logic [31:0] cab_buffer_write_data;
  logic [2:0]  cab_buffer_write_flag;
  logic [8:0]  cab_write_pointer;
  logic [8:0]  cab_read_pointer;
  logic        cab_buffer_read;
  logic [31:0] cab_buffer_read_data;
  logic [2:0]  cab_buffer_read_flag;
  logic        cab_receive_stop;
  logic        cab_partner_stop;
  logic        cab_link_error_toggle;
  logic        cab_link_error_seen;
  logic        cab_link_error_event;
  logic        cab_rx_packet_event;
  logic        cab_tx_packet_event;
  logic        cab_crc_error_event;
  logic        cab_discard_event;
  logic        cab_timeout_event;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Reset synchronizers
  reset_sync u_reset_core (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_reset_bp (
    .clk      (clk_bp),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_bp_n)
  );

  reset_sync u_reset_cab (
    .clk      (clk_cab),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_cab_n)
  );

  // Backplane port
  rx_link u_bp_rx_link (
    .clk_link          (clk_bp),
    .rst_link_n        (rst_bp_n),
    .rx_data           (bp_rx_data),
    .rx_flag           (bp_rx_flag),
    .read_pointer      (bp_read_pointer),
    .cfg_stop_mark     (bp_cfg_stop_mark),
    .cfg_go_mark       (bp_cfg_go_mark),
    .buffer_write      (bp_buffer_write),
    .buffer_write_data (bp_buffer_write_data),
    .buffer_write_flag (bp_buffer_write_flag),
    .write_pointer     (bp_write_pointer),
    .receive_stop      (bp_receive_stop),
    .partner_stop      (bp_partner_stop),
    .link_error_toggle (bp_link_error_toggle)
  );

  slack_buffer u_bp_buffer (
    .clk_write    (clk_bp),
    .write_enable (bp_buffer_write),
    .write_address(bp_write_pointer[7:0]),
    .write_data   (bp_buffer_write_data),
    .write_flag   (bp_buffer_write_flag),
    .clk_read     (clk_core),
    .read_enable  (bp_buffer_read),
    .read_address (bp_read_pointer[7:0]),
    .read_data    (bp_buffer_read_data),
    .read_flag    (bp_buffer_read_flag)
  );

  rx_read u_bp_rx_read (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_pointer   (bp_write_pointer),
    .read_pointer    (bp_read_pointer),
    .buffer_read     (bp_buffer_read),
    .buffer_read_data(bp_buffer_read_data),
    .buffer_read_flag(bp_buffer_read_flag),
    .cfg_timeout     (bp_cfg_timeout),
    .src_valid       (bp_src_valid),
    .src_data        (bp_src_data),
    .src_flag        (bp_src_flag),
    .req_valid       (bp_req_valid),
    .req_dest        (bp_req_dest),
    .ready           (bp_ready),
    .rx_packet_event (bp_rx_packet_event),
    .crc_error_event (bp_crc_error_event),
    .discard_event   (bp_discard_event),
    .timeout_event   (bp_timeout_event)
  );

  tx_port u_bp_tx_port (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .dst_valid      (bp_dst_valid),
    .dst_data       (bp_dst_data),
    .dst_flag       (bp_dst_flag),
    .dst_abort      (bp_dst_abort),
    .dst_credit     (bp_dst_credit),
    .tx_packet_event(bp_tx_packet_event),
    .clk_link       (clk_bp),
    .rst_link_n     (rst_bp_n),
    .receive_stop   (bp_receive_stop),
    .partner_stop   (bp_partner_stop),
    .tx_data        (bp_tx_data),
    .tx_flag        (bp_tx_flag)
  );

  // Cable port
  rx_link u_cab_rx_link (
    .clk_link          (clk_cab),
    .rst_link_n        (rst_cab_n),
    .rx_data           (cab_rx_data),
    .rx_flag           (cab_rx_flag),
    .read_pointer      (cab_read_pointer),
    .cfg_stop_mark     (cab_cfg_stop_mark),
    .cfg_go_mark       (cab_cfg_go_mark),
    .buffer_write      (cab_buffer_write),
    .buffer_write_data (cab_buffer_write_data),
    .buffer_write_flag (cab_buffer_write_flag),
    .write_pointer     (cab_write_pointer),
    .receive_stop      (cab_receive_stop),
    .partner_stop      (cab_partner_stop),
    .link_error_toggle (cab_link_error_toggle)
  );

  slack_buffer u_cab_buffer (
    .clk_write    (clk_cab),
    .write_enable (cab_buffer_write),
    .write_address(cab_write_pointer[7:0]),
    .write_data   (cab_buffer_write_data),
    .write_flag   (cab_buffer_write_flag),
    .clk_read     (clk_core),
    .read_enable  (cab_buffer_read),
    .read_address (cab_read_pointer[7:0]),
    .read_data    (cab_buffer_read_data),
    .read_flag    (cab_buffer_read_flag)
  );

  rx_read u_cab_rx_read (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .write_pointer   (cab_write_pointer),
    .read_pointer    (cab_read_pointer),
    .buffer_read     (cab_buffer_read),
    .buffer_read_data(cab_buffer_read_data),
    .buffer_read_flag(cab_buffer_read_flag),
    .cfg_timeout     (cab_cfg_timeout),
    .src_valid       (cab_src_valid),
    .src_data        (cab_src_data),
    .src_flag        (cab_src_flag),
    .req_valid       (cab_req_valid),
    .req_dest        (cab_req_dest),
    .ready           (cab_ready),
    .rx_packet_event (cab_rx_packet_event),
    .crc_error_event (cab_crc_error_event),
    .discard_event   (cab_discard_event),
    .timeout_event   (cab_timeout_event)
  );

  tx_port u_cab_tx_port (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .scan_en        (scan_en),
    .dst_valid      (cab_dst_valid),
    .dst_data       (cab_dst_data),
    .dst_flag       (cab_dst_flag),
    .dst_abort      (cab_dst_abort),
    .dst_credit     (cab_dst_credit),
    .tx_packet_event(cab_tx_packet_event),
    .clk_link       (clk_cab),
    .rst_link_n     (rst_cab_n),
    .receive_stop   (cab_receive_stop),
    .partner_stop   (cab_partner_stop),
    .tx_data        (cab_tx_data),
    .tx_flag        (cab_tx_flag)
  );

  // Link errors reach the core as one-cycle pulses. The link clocks are derived from clk_core with aligned
  // edges, so the toggle is sampled directly and the path is timed.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bp_link_error_seen <= 1'b0;
      cab_link_error_seen <= 1'b0;
      bp_link_error_event <= 1'b0;
      cab_link_error_event <= 1'b0;
    end else begin
      bp_link_error_seen <= bp_link_error_toggle;
      cab_link_error_seen <= cab_link_error_toggle;
      bp_link_error_event <= bp_link_error_toggle != bp_link_error_seen;
      cab_link_error_event <= cab_link_error_toggle != cab_link_error_seen;
    end
  end

  // Event vectors
  always_comb begin
    bp_event[EVENT_RX_PACKET] = bp_rx_packet_event;
    bp_event[EVENT_TX_PACKET] = bp_tx_packet_event;
    bp_event[EVENT_CRC_ERROR] = bp_crc_error_event;
    bp_event[EVENT_DISCARD] = bp_discard_event;
    bp_event[EVENT_LINK_ERROR] = bp_link_error_event;
    bp_event[EVENT_TIMEOUT] = bp_timeout_event;
    cab_event[EVENT_RX_PACKET] = cab_rx_packet_event;
    cab_event[EVENT_TX_PACKET] = cab_tx_packet_event;
    cab_event[EVENT_CRC_ERROR] = cab_crc_error_event;
    cab_event[EVENT_DISCARD] = cab_discard_event;
    cab_event[EVENT_LINK_ERROR] = cab_link_error_event;
    cab_event[EVENT_TIMEOUT] = cab_timeout_event;
  end

endmodule
