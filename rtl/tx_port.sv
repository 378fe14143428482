// Transmit port. Words from the crossbar are staged in STAGE_DEPTH flop entries on the core clock and sent
// on the link clock, with FRES, STOP and GO put into the link slots ahead of data. Every word that leaves
// staging, sent or dropped, returns one credit. On an abort the link side skips the staged rest of the
// partial packet and sends FRES only if a word of that packet has already left.
module tx_port
  import kuskokwim_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        dst_valid,
  input  logic [31:0] dst_data,
  input  logic [2:0]  dst_flag,
  input  logic        dst_abort,
  output logic        dst_credit,
  output logic        tx_packet_event,
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        receive_stop,
  input  logic        partner_stop,
  output logic [31:0] tx_data,
  output logic [2:0]  tx_flag
);

  // Pointers count modulo twice the depth, so a full FIFO differs from an empty one
  localparam int POINTER_RANGE = 2 * STAGE_DEPTH;
  localparam int POINTER_WIDTH = STAGE_DEPTH > 8 ? 5 : STAGE_DEPTH > 4 ? 4 : 3;
  localparam int INDEX_WIDTH = POINTER_WIDTH - 1;

  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  // Core side
  logic [34:0]            entry [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] entry_clk;
  pointer_t               write_pointer;
  pointer_t               packet_words;
  pointer_t               credit_pointer;
  pointer_t               abort_start;
  pointer_t               abort_end;
  logic                   abort_toggle;
  logic                   dst_end;

  // Link side
  pointer_t               read_pointer;
  pointer_t               drop_start;
  pointer_t               drop_end;
  logic                   abort_seen;
  logic                   abort_new;
  logic                   abort_inside;
  logic                   abort_sent_any;
  logic                   drop_pending;
  logic                   drop_now;
  logic                   fres_owed;
  logic                   sent_stop;
  logic [5:0]             refresh_count;
  logic                   packet_open;
  logic [34:0]            head_word;
  logic                   head_is_control;
  logic                   word_available;
  logic                   flow_due;
  logic                   send_word;

  function automatic pointer_t pointer_next(input pointer_t pointer);
    return pointer == pointer_t'(POINTER_RANGE - 1) ? '0 : pointer + pointer_t'(1);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] pointer_index(input pointer_t pointer);
    return pointer >= pointer_t'(STAGE_DEPTH) ? INDEX_WIDTH'(pointer - pointer_t'(STAGE_DEPTH))
                                              : INDEX_WIDTH'(pointer);
  endfunction

  function automatic pointer_t pointer_distance(input pointer_t to, input pointer_t from);
    return to >= from ? to - from : to + pointer_t'(POINTER_RANGE) - from;
  endfunction

  function automatic pointer_t pointer_back(input pointer_t pointer, input pointer_t count);
    return pointer >= count ? pointer - count : pointer + pointer_t'(POINTER_RANGE) - count;
  endfunction

  // Staging entries, each on its own gated clock
  for (genvar index = 0; index < STAGE_DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk      (clk_core),
      .enable   (dst_valid && pointer_index(write_pointer) == INDEX_WIDTH'(index)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [34:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= {dst_flag, dst_data};
    end

    assign entry[index] = stored;
  end

  // Write side and credits
  assign dst_end = dst_flag[2] || dst_flag == FLAG_CONTROL;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      packet_words <= '0;
      credit_pointer <= '0;
      dst_credit <= 1'b0;
      tx_packet_event <= 1'b0;
    end else begin
      if (dst_valid) begin
        write_pointer <= pointer_next(write_pointer);
      end

      // Words of the open packet, counted up to STAGE_DEPTH + 1. No more than STAGE_DEPTH words are ever
      // staged, so the words before those have left, and the abort's span stays inside the pointer range.
      if (dst_valid && dst_end) begin
        packet_words <= '0;
      end else if (dst_abort) begin
        packet_words <= pointer_t'(dst_valid);
      end else if (dst_valid && packet_words != pointer_t'(STAGE_DEPTH + 1)) begin
        packet_words <= packet_words + pointer_t'(1);
      end

      if (credit_pointer != read_pointer) begin
        credit_pointer <= pointer_next(credit_pointer);
      end

      dst_credit <= credit_pointer != read_pointer;
      tx_packet_event <= dst_valid && dst_flag[2];
    end
  end

  // Abort record for the link side. A word written in the same cycle already belongs to the next packet,
  // so the end of the partial packet is the write pointer before this edge.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      abort_start <= '0;
      abort_end <= '0;
      abort_toggle <= 1'b0;
    end else if (dst_abort) begin
      abort_start <= pointer_back(write_pointer, packet_words);
      abort_end <= write_pointer;
      abort_toggle <= !abort_toggle;
    end
  end

  // Abort on the link side: skip the partial packet now if the read pointer is inside it, or when it
  // gets there if earlier packets are still staged
  assign abort_new = abort_toggle != abort_seen;
  assign abort_sent_any = read_pointer != abort_start;
  assign abort_inside = pointer_distance(read_pointer, abort_start) <= pointer_distance(abort_end, abort_start);
  assign drop_now = drop_pending && read_pointer == drop_start;

  // Link slot selection
  assign word_available = read_pointer != write_pointer;
  assign head_word = entry[pointer_index(read_pointer)];
  assign head_is_control = head_word[34:32] == FLAG_CONTROL;
  assign flow_due = sent_stop != receive_stop || refresh_count == 6'd63;
  assign send_word = word_available && !abort_new && !drop_now && (!partner_stop || head_is_control);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      read_pointer <= '0;
      drop_start <= '0;
      drop_end <= '0;
      abort_seen <= 1'b0;
      drop_pending <= 1'b0;
      fres_owed <= 1'b1;
      sent_stop <= 1'b0;
      refresh_count <= 6'd63;
      packet_open <= 1'b0;
      tx_data <= 32'd0;
      tx_flag <= FLAG_IDLE;
    end else begin
      fres_owed <= abort_new && abort_inside && abort_sent_any;

      if (abort_new) begin
        abort_seen <= abort_toggle;
      end

      if (abort_new && abort_inside) begin
        read_pointer <= abort_end;
      end else if (abort_new) begin
        drop_pending <= 1'b1;
        drop_start <= abort_start;
        drop_end <= abort_end;
      end else if (drop_now) begin
        read_pointer <= drop_end;
        drop_pending <= 1'b0;
      end

      if (fres_owed) begin
        tx_data <= {30'd0, CONTROL_FRES};
        tx_flag <= FLAG_CONTROL;
        packet_open <= 1'b0;
      end else if (flow_due) begin
        tx_data <= {30'd0, receive_stop ? CONTROL_STOP : CONTROL_GO};
        tx_flag <= FLAG_CONTROL;
        sent_stop <= receive_stop;
      end else if (send_word) begin
        tx_data <= head_word[31:0];
        tx_flag <= head_word[34:32];
        read_pointer <= pointer_next(read_pointer);
        packet_open <= head_word[34:32] == FLAG_DATA;
      end else begin
        tx_data <= {31'd0, packet_open};
        tx_flag <= FLAG_IDLE;
      end

      if (!fres_owed && flow_due) begin
        refresh_count <= 6'd0;
      end else if (refresh_count != 6'd63) begin
        refresh_count <= refresh_count + 6'd1;
      end
    end
  end

  // Checks
  staged_within_depth: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    pointer_distance(write_pointer, credit_pointer) <= pointer_t'(STAGE_DEPTH)
  );

  no_write_when_full: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !dst_valid || pointer_distance(write_pointer, credit_pointer) != pointer_t'(STAGE_DEPTH)
  );

  // The link side takes each abort before the next one arrives
  abort_taken: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !dst_abort || !abort_new
  );

endmodule
