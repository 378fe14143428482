// Receive link with every input free, from reset on
module rx_link_check (
  input logic        clk_link,
  input logic        rst_link_n,
  input logic [31:0] rx_data,
  input logic [2:0]  rx_flag,
  input logic [8:0]  read_pointer,
  input logic [7:0]  cfg_stop_mark,
  input logic [7:0]  cfg_go_mark
);

  logic       buffer_write;
  logic [2:0] buffer_write_flag;

  rx_link u_rx_link (
    .clk_link         (clk_link),
    .rst_link_n       (rst_link_n),
    .rx_data          (rx_data),
    .rx_flag          (rx_flag),
    .read_pointer     (read_pointer),
    .cfg_stop_mark    (cfg_stop_mark),
    .cfg_go_mark      (cfg_go_mark),
    .buffer_write     (buffer_write),
    .buffer_write_data(),
    .buffer_write_flag(buffer_write_flag),
    .write_pointer    (),
    .receive_stop     (),
    .partner_stop     (),
    .link_error_toggle()
  );

  always_comb begin
    if ($initstate) begin
      assume (!rst_link_n);
    end
  end

  // No IDLE (0) or RESERVED (3) flag is written
  always_comb begin
    if (buffer_write) begin
      stored_flag_known: assert (buffer_write_flag != 3'd0 && buffer_write_flag != 3'd3);
    end
  end

endmodule
