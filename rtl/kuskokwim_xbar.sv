// kuskokwim-xbar top level: four port-pair partitions, the crossbar with one allocator per
// output, the APB registers and counters, and the clock generator. Crossbar port p is the
// backplane port of u_pair(p) for p = 0 to 3 and the cable port of u_pair(p-4) for 4 to 7.
module kuskokwim_xbar
  import kuskokwim_pkg::*;
(
  input  logic        clk_core,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,
  input  logic [31:0] bp0_rx_data,
  input  logic [2:0]  bp0_rx_flag,
  output logic [31:0] bp0_tx_data,
  output logic [2:0]  bp0_tx_flag,
  output logic        bp0_clk,
  input  logic [31:0] cab0_rx_data,
  input  logic [2:0]  cab0_rx_flag,
  output logic [31:0] cab0_tx_data,
  output logic [2:0]  cab0_tx_flag,
  output logic        cab0_clk,
  input  logic [31:0] bp1_rx_data,
  input  logic [2:0]  bp1_rx_flag,
  output logic [31:0] bp1_tx_data,
  output logic [2:0]  bp1_tx_flag,
  output logic        bp1_clk,
  input  logic [31:0] cab1_rx_data,
  input  logic [2:0]  cab1_rx_flag,
  output logic [31:0] cab1_tx_data,
  output logic [2:0]  cab1_tx_flag,
  output logic        cab1_clk,
  input  logic [31:0] bp2_rx_data,
  input  logic [2:0]  bp2_rx_flag,
  output logic [31:0] bp2_tx_data,
  output logic [2:0]  bp2_tx_flag,
  output logic        bp2_clk,
  input  logic [31:0] cab2_rx_data,
  input  logic [2:0]  cab2_rx_flag,
  output logic [31:0] cab2_tx_data,
  output logic [2:0]  cab2_tx_flag,
  output logic        cab2_clk,
  input  logic [31:0] bp3_rx_data,
  input  logic [2:0]  bp3_rx_flag,
  output logic [31:0] bp3_tx_data,
  output logic [2:0]  bp3_tx_flag,
  output logic        bp3_clk,
  input  logic [31:0] cab3_rx_data,
  input  logic [2:0]  cab3_rx_flag,
  output logic [31:0] cab3_tx_data,
  output logic [2:0]  cab3_tx_flag,
  output logic        cab3_clk,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  logic core_clock;
  logic bp_clock;
  logic cab_clock;
  logic apb_clock;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_n_pclk;

  logic [7:0]                  src_valid;
  logic [7:0][31:0]            src_data;
  logic [7:0][2:0]             src_flag;
  logic [7:0]                  req_valid;
  logic [7:0][2:0]             req_dest;
  logic [7:0]                  src_ready;
  logic [7:0]                  dst_valid;
  logic [7:0][31:0]            dst_data;
  logic [7:0][2:0]             dst_flag;
  logic [7:0]                  dst_credit;
  logic [7:0]                  dst_abort;
  logic [7:0][7:0]             request;
  logic [7:0][2:0]             holder;
  logic [7:0][7:0]             ready_source;
  logic [7:0][7:0]             cfg_stop_mark;
  logic [7:0][7:0]             cfg_go_mark;
  logic [7:0][15:0]            cfg_timeout;
  logic [7:0][EVENT_COUNT-1:0] event_pulse;

  logic [7:0][7:0]  stop_mark;
  logic [7:0][7:0]  go_mark;
  logic [7:0][15:0] timeout;
  logic             config_toggle;
  logic             config_ack;
  logic             snapshot_toggle;
  logic [5:0]       snapshot_select;
  logic             snapshot_ack;
  logic [31:0]      snapshot_value;

  // Clocks
  clock_gen u_clock_gen (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .core_clock(core_clock),
    .bp_clock(bp_clock),
    .cab_clock(cab_clock),
    .apb_clock(apb_clock)
  );

  assign bp0_clk = bp_clock;
  assign bp1_clk = bp_clock;
  assign bp2_clk = bp_clock;
  assign bp3_clk = bp_clock;
  assign cab0_clk = cab_clock;
  assign cab1_clk = cab_clock;
  assign cab2_clk = cab_clock;
  assign cab3_clk = cab_clock;

  // Resets
  // The APB domain also sees the core reset, which restarts its handshakes with the core
  // and answers counter reads while the core is in reset. The counter bank sees the APB
  // reset, to drop a capture of the configuration that its assertion may have disturbed.
  reset_sync u_core_reset (
    .clk(core_clock),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clock),
    .rst_n_in(presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  reset_sync u_core_reset_pclk (
    .clk(apb_clock),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n_pclk)
  );

  // Partitions
  port_pair u_pair0 (
    .clk_core(core_clock),
    .clk_bp(bp_clock),
    .clk_cab(cab_clock),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .bp_rx_data(bp0_rx_data),
    .bp_rx_flag(bp0_rx_flag),
    .bp_tx_data(bp0_tx_data),
    .bp_tx_flag(bp0_tx_flag),
    .cab_rx_data(cab0_rx_data),
    .cab_rx_flag(cab0_rx_flag),
    .cab_tx_data(cab0_tx_data),
    .cab_tx_flag(cab0_tx_flag),
    .bp_src_valid(src_valid[0]),
    .bp_src_data(src_data[0]),
    .bp_src_flag(src_flag[0]),
    .bp_req_valid(req_valid[0]),
    .bp_req_dest(req_dest[0]),
    .bp_ready(src_ready[0]),
    .bp_dst_valid(dst_valid[0]),
    .bp_dst_data(dst_data[0]),
    .bp_dst_flag(dst_flag[0]),
    .bp_dst_credit(dst_credit[0]),
    .bp_dst_abort(dst_abort[0]),
    .bp_cfg_stop_mark(cfg_stop_mark[0]),
    .bp_cfg_go_mark(cfg_go_mark[0]),
    .bp_cfg_timeout(cfg_timeout[0]),
    .bp_event(event_pulse[0]),
    .cab_src_valid(src_valid[4]),
    .cab_src_data(src_data[4]),
    .cab_src_flag(src_flag[4]),
    .cab_req_valid(req_valid[4]),
    .cab_req_dest(req_dest[4]),
    .cab_ready(src_ready[4]),
    .cab_dst_valid(dst_valid[4]),
    .cab_dst_data(dst_data[4]),
    .cab_dst_flag(dst_flag[4]),
    .cab_dst_credit(dst_credit[4]),
    .cab_dst_abort(dst_abort[4]),
    .cab_cfg_stop_mark(cfg_stop_mark[4]),
    .cab_cfg_go_mark(cfg_go_mark[4]),
    .cab_cfg_timeout(cfg_timeout[4]),
    .cab_event(event_pulse[4])
  );

  port_pair u_pair1 (
    .clk_core(core_clock),
    .clk_bp(bp_clock),
    .clk_cab(cab_clock),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .bp_rx_data(bp1_rx_data),
    .bp_rx_flag(bp1_rx_flag),
    .bp_tx_data(bp1_tx_data),
    .bp_tx_flag(bp1_tx_flag),
    .cab_rx_data(cab1_rx_data),
    .cab_rx_flag(cab1_rx_flag),
    .cab_tx_data(cab1_tx_data),
    .cab_tx_flag(cab1_tx_flag),
    .bp_src_valid(src_valid[1]),
    .bp_src_data(src_data[1]),
    .bp_src_flag(src_flag[1]),
    .bp_req_valid(req_valid[1]),
    .bp_req_dest(req_dest[1]),
    .bp_ready(src_ready[1]),
    .bp_dst_valid(dst_valid[1]),
    .bp_dst_data(dst_data[1]),
    .bp_dst_flag(dst_flag[1]),
    .bp_dst_credit(dst_credit[1]),
    .bp_dst_abort(dst_abort[1]),
    .bp_cfg_stop_mark(cfg_stop_mark[1]),
    .bp_cfg_go_mark(cfg_go_mark[1]),
    .bp_cfg_timeout(cfg_timeout[1]),
    .bp_event(event_pulse[1]),
    .cab_src_valid(src_valid[5]),
    .cab_src_data(src_data[5]),
    .cab_src_flag(src_flag[5]),
    .cab_req_valid(req_valid[5]),
    .cab_req_dest(req_dest[5]),
    .cab_ready(src_ready[5]),
    .cab_dst_valid(dst_valid[5]),
    .cab_dst_data(dst_data[5]),
    .cab_dst_flag(dst_flag[5]),
    .cab_dst_credit(dst_credit[5]),
    .cab_dst_abort(dst_abort[5]),
    .cab_cfg_stop_mark(cfg_stop_mark[5]),
    .cab_cfg_go_mark(cfg_go_mark[5]),
    .cab_cfg_timeout(cfg_timeout[5]),
    .cab_event(event_pulse[5])
  );

  port_pair u_pair2 (
    .clk_core(core_clock),
    .clk_bp(bp_clock),
    .clk_cab(cab_clock),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .bp_rx_data(bp2_rx_data),
    .bp_rx_flag(bp2_rx_flag),
    .bp_tx_data(bp2_tx_data),
    .bp_tx_flag(bp2_tx_flag),
    .cab_rx_data(cab2_rx_data),
    .cab_rx_flag(cab2_rx_flag),
    .cab_tx_data(cab2_tx_data),
    .cab_tx_flag(cab2_tx_flag),
    .bp_src_valid(src_valid[2]),
    .bp_src_data(src_data[2]),
    .bp_src_flag(src_flag[2]),
    .bp_req_valid(req_valid[2]),
    .bp_req_dest(req_dest[2]),
    .bp_ready(src_ready[2]),
    .bp_dst_valid(dst_valid[2]),
    .bp_dst_data(dst_data[2]),
    .bp_dst_flag(dst_flag[2]),
    .bp_dst_credit(dst_credit[2]),
    .bp_dst_abort(dst_abort[2]),
    .bp_cfg_stop_mark(cfg_stop_mark[2]),
    .bp_cfg_go_mark(cfg_go_mark[2]),
    .bp_cfg_timeout(cfg_timeout[2]),
    .bp_event(event_pulse[2]),
    .cab_src_valid(src_valid[6]),
    .cab_src_data(src_data[6]),
    .cab_src_flag(src_flag[6]),
    .cab_req_valid(req_valid[6]),
    .cab_req_dest(req_dest[6]),
    .cab_ready(src_ready[6]),
    .cab_dst_valid(dst_valid[6]),
    .cab_dst_data(dst_data[6]),
    .cab_dst_flag(dst_flag[6]),
    .cab_dst_credit(dst_credit[6]),
    .cab_dst_abort(dst_abort[6]),
    .cab_cfg_stop_mark(cfg_stop_mark[6]),
    .cab_cfg_go_mark(cfg_go_mark[6]),
    .cab_cfg_timeout(cfg_timeout[6]),
    .cab_event(event_pulse[6])
  );

  port_pair u_pair3 (
    .clk_core(core_clock),
    .clk_bp(bp_clock),
    .clk_cab(cab_clock),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .bp_rx_data(bp3_rx_data),
    .bp_rx_flag(bp3_rx_flag),
    .bp_tx_data(bp3_tx_data),
    .bp_tx_flag(bp3_tx_flag),
    .cab_rx_data(cab3_rx_data),
    .cab_rx_flag(cab3_rx_flag),
    .cab_tx_data(cab3_tx_data),
    .cab_tx_flag(cab3_tx_flag),
    .bp_src_valid(src_valid[3]),
    .bp_src_data(src_data[3]),
    .bp_src_flag(src_flag[3]),
    .bp_req_valid(req_valid[3]),
    .bp_req_dest(req_dest[3]),
    .bp_ready(src_ready[3]),
    .bp_dst_valid(dst_valid[3]),
    .bp_dst_data(dst_data[3]),
    .bp_dst_flag(dst_flag[3]),
    .bp_dst_credit(dst_credit[3]),
    .bp_dst_abort(dst_abort[3]),
    .bp_cfg_stop_mark(cfg_stop_mark[3]),
    .bp_cfg_go_mark(cfg_go_mark[3]),
    .bp_cfg_timeout(cfg_timeout[3]),
    .bp_event(event_pulse[3]),
    .cab_src_valid(src_valid[7]),
    .cab_src_data(src_data[7]),
    .cab_src_flag(src_flag[7]),
    .cab_req_valid(req_valid[7]),
    .cab_req_dest(req_dest[7]),
    .cab_ready(src_ready[7]),
    .cab_dst_valid(dst_valid[7]),
    .cab_dst_data(dst_data[7]),
    .cab_dst_flag(dst_flag[7]),
    .cab_dst_credit(dst_credit[7]),
    .cab_dst_abort(dst_abort[7]),
    .cab_cfg_stop_mark(cfg_stop_mark[7]),
    .cab_cfg_go_mark(cfg_go_mark[7]),
    .cab_cfg_timeout(cfg_timeout[7]),
    .cab_event(event_pulse[7])
  );

  // Allocators
  for (genvar o = 0; o < 8; o++) begin : g_output
    allocator u_allocator (
      .clk(core_clock),
      .rst_n(core_rst_n),
      .request(request[o]),
      .transfer(dst_valid[o]),
      .transfer_flag(dst_flag[o]),
      .credit_return(dst_credit[o]),
      .holder(holder[o]),
      .ready_source(ready_source[o]),
      .dst_abort(dst_abort[o])
    );
  end

  crossbar u_crossbar (
    .src_valid(src_valid),
    .src_data(src_data),
    .src_flag(src_flag),
    .req_valid(req_valid),
    .req_dest(req_dest),
    .holder(holder),
    .ready_source(ready_source),
    .request(request),
    .src_ready(src_ready),
    .dst_valid(dst_valid),
    .dst_data(dst_data),
    .dst_flag(dst_flag)
  );

  // Registers and counters
  apb_regs u_apb_regs (
    .pclk(apb_clock),
    .rst_n(apb_rst_n),
    .core_rst_n(core_rst_n_pclk),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .stop_mark(stop_mark),
    .go_mark(go_mark),
    .timeout(timeout),
    .config_toggle(config_toggle),
    .config_ack(config_ack),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_select(snapshot_select),
    .snapshot_ack(snapshot_ack),
    .snapshot_value(snapshot_value)
  );

  counter_bank u_counter_bank (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .event_pulse(event_pulse),
    .config_toggle(config_toggle),
    .config_ack(config_ack),
    .stop_mark(stop_mark),
    .go_mark(go_mark),
    .timeout(timeout),
    .cfg_stop_mark(cfg_stop_mark),
    .cfg_go_mark(cfg_go_mark),
    .cfg_timeout(cfg_timeout),
    .snapshot_toggle(snapshot_toggle),
    .snapshot_select(snapshot_select),
    .snapshot_ack(snapshot_ack),
    .snapshot_value(snapshot_value)
  );

  // The top's own scan chains are stitched in layout
  assign scan_out[17:16] = '0;

endmodule
