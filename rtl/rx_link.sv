// Link side of a receive port. Words from the PHY are registered, STOP and GO set the state in which the
// partner has stopped our own transmitter, and DATA, TAIL and FRES words are written into the slack buffer
// in arrival order with the route byte still in place. The fill level against the stop and go marks gives
// the flow-control state that our transmitter sends back upstream.
module rx_link
  import kuskokwim_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [31:0] rx_data,
  input  logic [2:0]  rx_flag,
  input  logic [8:0]  read_pointer,
  input  logic [7:0]  cfg_stop_mark,
  input  logic [7:0]  cfg_go_mark,
  output logic        buffer_write,
  output logic [31:0] buffer_write_data,
  output logic [2:0]  buffer_write_flag,
  output logic [8:0]  write_pointer,
  output logic        receive_stop,
  output logic        partner_stop,
  output logic        link_error_toggle
);

  logic        input_valid;
  logic [31:0] input_data;
  logic [2:0]  input_flag;
  logic        sync_wait;
  logic [8:0]  read_pointer_link;
  logic [7:0]  stop_mark;
  logic [7:0]  go_mark;
  logic [8:0]  fill;
  logic        buffer_full;
  logic        is_idle;
  logic        is_data;
  logic        is_tail;
  logic        is_control;
  logic        is_reserved;
  logic        control_stop;
  logic        control_go;
  logic        control_fres;
  logic        control_unknown;
  logic        packet_word;
  logic        sync_found;
  logic        write_open;
  logic        store;
  logic        link_error;

  // Input registers
  always_ff @(posedge clk_link) begin
    input_data <= rx_data;
    input_flag <= rx_flag;
  end

  // The register holds no word in the first cycle after reset
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // Word decode
  assign is_idle = input_flag == FLAG_IDLE;
  assign is_data = input_flag == FLAG_DATA;
  assign is_tail = input_flag[2];
  assign is_control = input_flag == FLAG_CONTROL;
  assign is_reserved = input_flag == FLAG_RESERVED;
  assign control_stop = input_valid && is_control && input_data[1:0] == CONTROL_STOP;
  assign control_go = input_valid && is_control && input_data[1:0] == CONTROL_GO;
  assign control_fres = is_control && input_data[1:0] == CONTROL_FRES;
  assign control_unknown = input_valid && is_control && input_data[1:0] == 2'd3;
  // A FRES is kept only when it cuts a packet open in the buffer, which includes one whose TAIL was lost to a
  // full buffer. Between packets it carries nothing, and storing it would let a partner that is reset again and
  // again fill the room above the stop mark.
  assign packet_word = input_valid && (is_data || is_tail || (control_fres && write_open));

  // After reset a body word can't be told from a head, so words are dropped up to a packet boundary
  assign sync_found = input_valid && (is_tail || control_fres || (is_idle && !input_data[0]));

  // Buffer write
  assign fill = write_pointer - read_pointer_link;
  assign buffer_full = fill[8];
  assign store = packet_word && !sync_wait;
  assign buffer_write = store && !buffer_full;
  assign buffer_write_data = input_data;
  assign buffer_write_flag = input_flag;
  assign link_error = (input_valid && is_reserved) || control_unknown || (store && buffer_full);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      sync_wait <= 1'b1;
      write_open <= 1'b0;
      write_pointer <= 9'd0;
      link_error_toggle <= 1'b0;
    end else begin
      if (sync_found) begin
        sync_wait <= 1'b0;
      end

      if (buffer_write) begin
        write_pointer <= write_pointer + 9'd1;
      end

      if (buffer_write) begin
        write_open <= is_data;
      end

      if (link_error) begin
        link_error_toggle <= !link_error_toggle;
      end
    end
  end

  // Partner flow-control state
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      partner_stop <= 1'b1;
    end else if (control_stop) begin
      partner_stop <= 1'b1;
    end else if (control_go) begin
      partner_stop <= 1'b0;
    end
  end

  // Read pointer and marks from the core domain
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pointer_link <= 9'd0;
      stop_mark <= DEFAULT_STOP_MARK;
      go_mark <= DEFAULT_GO_MARK;
    end else begin
      read_pointer_link <= read_pointer;
      stop_mark <= cfg_stop_mark;
      go_mark <= cfg_go_mark;
    end
  end

  // Receive flow-control state
  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      receive_stop <= 1'b0;
    end else if (fill > {1'b0, stop_mark}) begin
      receive_stop <= 1'b1;
    end else if (fill < {1'b0, go_mark}) begin
      receive_stop <= 1'b0;
    end
  end

endmodule
