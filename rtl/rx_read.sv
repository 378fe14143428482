// Core side of a receive port. Words are read from the slack buffer one core cycle after the write pointer
// shows them, each head's route byte is queued as a request, and the rest of the packet is shifted down by
// one byte lane with a regenerated CRC-8 trailer, inverted when the received one was wrong. Realigned words
// wait in a 4-word FIFO ahead of the boundary register, so a granted path moves one word per core cycle
// without waiting for the SRAM. Runts and bad routes are dropped on reading, and packets that time out or are
// cut by FRES before any transfer are dropped at the boundary.
module rx_read
  import kuskokwim_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [8:0]  write_pointer,
  output logic [8:0]  read_pointer,
  output logic        buffer_read,
  input  logic [31:0] buffer_read_data,
  input  logic [2:0]  buffer_read_flag,
  input  logic [15:0] cfg_timeout,
  output logic        src_valid,
  output logic [31:0] src_data,
  output logic [2:0]  src_flag,
  output logic        req_valid,
  output logic [2:0]  req_dest,
  input  logic        ready,
  output logic        rx_packet_event,
  output logic        crc_error_event,
  output logic        discard_event,
  output logic        timeout_event
);

  localparam int FIFO_DEPTH = 4;
  localparam int ROUTE_DEPTH = 8;
  localparam logic [31:0] FRES_DATA = {30'd0, CONTROL_FRES};

  typedef logic [7:0][39:0] crc_matrix_t;

  typedef struct packed {
    logic src_valid;
    logic src_end;
    logic req_valid;
    logic dropping;
    logic transferred_any;
    logic timer_expired;
    logic first_end_is_fres;
    logic route_waiting;
    logic next_available;
    logic next_is_fres;
  } path_state_t;

  typedef struct packed {
    logic valid;
    logic load;
    logic start;
    logic req_valid;
    logic dropping;
    logic transferred_any;
  } path_step_t;

  // Read issue and capture
  logic        read_pending;
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_flag;
  logic [3:0]  words_ahead;

  // Head and CRC
  logic        in_packet;
  logic        discarding;
  logic [7:0]  crc_check;
  logic [7:0]  crc_out;
  logic [7:0]  word_lane [4];
  logic        word_is_data;
  logic        word_is_tail;
  logic        word_is_fres;
  logic        head;
  logic        route_error;
  logic        runt;
  logic        head_accept;
  logic        head_reject;
  logic        body;
  logic [1:0]  trailer_lane;
  logic [31:0] out_data;
  logic [7:0]  check_0;
  logic [7:0]  check_1;
  logic [7:0]  check_2;
  logic [7:0]  check_3;
  logic [7:0]  check_4;
  logic [7:0]  out_0;
  logic [7:0]  out_1;
  logic [7:0]  out_2;
  logic [7:0]  out_3;
  logic [7:0]  out_4;
  logic [7:0]  check_at_trailer;
  logic [7:0]  out_at_trailer;
  logic        crc_bad;
  logic [7:0]  new_crc;
  logic [31:0] tail_data;
  logic [31:0] pass_data;

  // Stage register and realignment
  logic        stage_valid;
  logic        stage_first;
  logic [31:0] stage_data;
  logic [2:0]  stage_flag;
  logic [23:0] held;
  logic        stage_is_data;
  logic        stage_is_tail;
  logic        stage_is_fres;
  logic        first_valid;
  logic [34:0] first_word;
  logic        second_valid;
  logic [34:0] second_word;
  logic [1:0]  output_count;

  // Output FIFO and boundary
  logic [34:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [2:0]  count_if_kept;
  logic [2:0]  count_if_loaded;
  logic [34:0] next_word;
  logic        next_available;
  logic        next_is_fres;
  logic        src_end;
  logic        first_end_is_fres;
  logic        transfer;

  // Request and path control
  logic [2:0]  route_queue [ROUTE_DEPTH];
  logic [2:0]  route_read;
  logic [2:0]  route_write;
  logic [3:0]  route_count;
  logic        dropping;
  logic        transferred_any;
  logic [15:0] timer;
  logic [15:0] timeout;
  logic [15:0] timeout_last;
  logic        timeout_enabled;
  logic        timer_expired;
  logic        timer_over;
  path_state_t path_state;
  path_step_t  step_if_ready;
  path_step_t  step_if_waiting;
  path_step_t  step;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // CRC-8 after k lanes as one XOR per bit over {data, crc}, with the matrix worked out at elaboration
  function automatic crc_matrix_t crc8_matrix(input int lanes);
    crc_matrix_t matrix;
    logic [39:0] unit;
    logic [7:0] value;
    for (int column = 0; column < 40; column++) begin
      unit = 40'd1 << column;
      value = unit[7:0];
      for (int lane = 0; lane < lanes; lane++) begin
        value = crc8_byte(value, unit[8 + 8*lane +: 8]);
      end
      for (int row = 0; row < 8; row++) begin
        matrix[row][column] = value[row];
      end
    end
    return matrix;
  endfunction

  function automatic logic [7:0] crc8_apply(input crc_matrix_t matrix, input logic [39:0] vector);
    logic [7:0] result;
    for (int row = 0; row < 8; row++) begin
      result[row] = ^(vector & matrix[row]);
    end
    return result;
  endfunction

  function automatic logic is_end(input logic [2:0] flag);
    return flag[2] || flag == FLAG_CONTROL;
  endfunction

  localparam crc_matrix_t CRC_LANES_1 = crc8_matrix(1);
  localparam crc_matrix_t CRC_LANES_2 = crc8_matrix(2);
  localparam crc_matrix_t CRC_LANES_3 = crc8_matrix(3);
  localparam crc_matrix_t CRC_LANES_4 = crc8_matrix(4);

  // Reads stop while the FIFO and the words in flight could not take the worst case. A run of k words
  // gives at most k+1 output words, because a TAIL that gives two always follows a DATA word that gives
  // at most one, so the FIFO count plus the words in flight must stay at two or below.
  assign words_ahead = {1'b0, fifo_count} + {3'd0, read_pending} + {3'd0, word_valid} + {3'd0, stage_valid};
  assign buffer_read = read_pointer != write_pointer && words_ahead <= 4'd2;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= 9'd0;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (buffer_read) begin
        read_pointer <= read_pointer + 9'd1;
      end

      read_pending <= buffer_read;
      word_valid <= read_pending;
    end
  end

  // SRAM data is captured at the macro pins with no logic in front
  always_ff @(posedge clk_core) begin
    word_data <= buffer_read_data;
    word_flag <= buffer_read_flag;
  end

  // Word classes and head checks
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      word_lane[lane] = word_data[8*lane +: 8];
    end
  end

  assign word_is_data = word_flag == FLAG_DATA;
  assign word_is_tail = word_flag[2];
  assign word_is_fres = word_flag == FLAG_CONTROL;
  assign head = word_valid && !in_packet && !discarding && (word_is_data || word_is_tail);
  assign route_error = |word_data[7:3];
  assign runt = word_is_tail && !word_flag[1];
  assign head_accept = head && !route_error && !runt;
  assign head_reject = head && (route_error || runt);
  assign body = word_valid && in_packet && (word_is_data || word_is_tail || word_is_fres);

  // Running CRCs after each lane. The outgoing CRC starts after the route byte, and a zero byte into a
  // zero CRC leaves it zero, so the head's lane 0 is simply zeroed.
  assign check_0 = in_packet ? crc_check : 8'h00;
  assign check_1 = crc8_apply(CRC_LANES_1, {word_data, check_0});
  assign check_2 = crc8_apply(CRC_LANES_2, {word_data, check_0});
  assign check_3 = crc8_apply(CRC_LANES_3, {word_data, check_0});
  assign check_4 = crc8_apply(CRC_LANES_4, {word_data, check_0});
  assign out_data = {word_data[31:8], in_packet ? word_data[7:0] : 8'h00};
  assign out_0 = in_packet ? crc_out : 8'h00;
  assign out_1 = crc8_apply(CRC_LANES_1, {out_data, out_0});
  assign out_2 = crc8_apply(CRC_LANES_2, {out_data, out_0});
  assign out_3 = crc8_apply(CRC_LANES_3, {out_data, out_0});
  assign out_4 = crc8_apply(CRC_LANES_4, {out_data, out_0});

  // Trailer check and replacement
  assign trailer_lane = word_flag[1:0];

  always_comb begin
    case (trailer_lane)
      2'd0: begin
        check_at_trailer = check_0;
        out_at_trailer = out_0;
      end
      2'd1: begin
        check_at_trailer = check_1;
        out_at_trailer = out_1;
      end
      2'd2: begin
        check_at_trailer = check_2;
        out_at_trailer = out_2;
      end
      default: begin
        check_at_trailer = check_3;
        out_at_trailer = out_3;
      end
    endcase
  end

  assign crc_bad = check_at_trailer != word_lane[trailer_lane];
  assign new_crc = out_at_trailer ^ {8{crc_bad}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) < trailer_lane) begin
        tail_data[8*lane +: 8] = word_lane[lane];
      end else if (2'(lane) == trailer_lane) begin
        tail_data[8*lane +: 8] = new_crc;
      end else begin
        tail_data[8*lane +: 8] = 8'h00;
      end
    end
  end

  assign pass_data = word_is_tail ? tail_data : word_data;

  // Packet parsing
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_packet <= 1'b0;
      discarding <= 1'b0;
      stage_valid <= 1'b0;
      crc_error_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      if (head_accept && word_is_data) begin
        in_packet <= 1'b1;
      end else if (body && !word_is_data) begin
        in_packet <= 1'b0;
      end

      if (head_reject && word_is_data) begin
        discarding <= 1'b1;
      end else if (word_valid && (word_is_tail || word_is_fres)) begin
        discarding <= 1'b0;
      end

      stage_valid <= head_accept || body;
      crc_error_event <= (head_accept || body) && word_is_tail && crc_bad;
      discard_event <= head_reject;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((head_accept || body) && word_is_data) begin
      crc_check <= check_4;
      crc_out <= out_4;
    end

    stage_first <= head_accept;
    stage_flag <= word_flag;
    stage_data <= pass_data;
  end

  // Realignment by one lane, lanes 1 to 3 of one word and lane 0 of the next
  assign stage_is_data = stage_flag == FLAG_DATA;
  assign stage_is_tail = stage_flag[2];
  assign stage_is_fres = stage_flag == FLAG_CONTROL;
  assign first_valid = stage_valid && !(stage_is_data && stage_first);
  assign second_valid = stage_valid && stage_is_tail && !stage_first && stage_flag[1:0] != 2'd0;
  assign second_word = {stage_flag - 3'd1, 8'h00, stage_data[31:8]};
  assign output_count = {1'b0, first_valid} + {1'b0, second_valid};

  always_comb begin
    if (stage_is_fres) begin
      first_word = {FLAG_CONTROL, FRES_DATA};
    end else if (stage_is_tail && stage_first) begin
      first_word = second_word;
    end else if (stage_is_tail && stage_flag[1:0] == 2'd0) begin
      first_word = {3'd7, stage_data[7:0], held};
    end else begin
      first_word = {FLAG_DATA, stage_data[7:0], held};
    end
  end

  always_ff @(posedge clk_core) begin
    if (stage_valid && stage_is_data) begin
      held <= stage_data[31:8];
    end
  end

  // Output FIFO. Output words are always written; one that goes straight to the boundary is read at once.
  always_ff @(posedge clk_core) begin
    if (first_valid) begin
      fifo[fifo_write] <= first_word;
    end

    if (second_valid) begin
      fifo[fifo_write + 2'd1] <= second_word;
    end
  end

  assign next_word = fifo_count != 3'd0 ? fifo[fifo_read] : first_word;
  assign next_available = fifo_count != 3'd0 || first_valid;
  assign next_is_fres = next_word[34:32] == FLAG_CONTROL;
  assign src_end = is_end(src_flag);

  // First packet end among the boundary word and the FIFO
  always_comb begin
    logic found;
    logic [1:0] index;
    found = src_valid && src_end;
    first_end_is_fres = found && src_flag == FLAG_CONTROL;
    for (int offset = 0; offset < FIFO_DEPTH; offset++) begin
      index = fifo_read + 2'(offset);
      if (!found && 3'(offset) < fifo_count && is_end(fifo[index][34:32])) begin
        found = 1'b1;
        first_end_is_fres = fifo[index][34:32] == FLAG_CONTROL;
      end
    end
  end

  // Path control for one cycle, given whether the boundary word is transferred. A FRES never enters the
  // boundary of a packet with no word transferred, so it can't be taken as that packet's only word.
  function automatic path_step_t path_step(input path_state_t state, input logic transfer_now);
    path_step_t result;
    logic pop;
    logic end_leaves;
    logic abort;
    pop = transfer_now || (state.dropping && state.src_valid);
    end_leaves = pop && state.src_end;
    abort = state.req_valid && !transfer_now
            && (state.timer_expired || (!state.transferred_any && state.first_end_is_fres));
    result.start = state.route_waiting && (end_leaves || (!state.req_valid && !state.dropping));
    result.req_valid = result.start || (state.req_valid && !end_leaves && !abort);
    result.dropping = abort || (state.dropping && !end_leaves);
    result.transferred_any = !end_leaves && !abort && (state.transferred_any || transfer_now);
    result.load = (!state.src_valid || pop) && state.next_available
                  && (!state.next_is_fres || result.dropping || result.transferred_any);
    result.valid = result.load || (state.src_valid && !pop);
    return result;
  endfunction

  assign path_state.src_valid = src_valid;
  assign path_state.src_end = src_end;
  assign path_state.req_valid = req_valid;
  assign path_state.dropping = dropping;
  assign path_state.transferred_any = transferred_any;
  assign path_state.timer_expired = timer_expired;
  assign path_state.first_end_is_fres = first_end_is_fres;
  assign path_state.route_waiting = route_count != 4'd0;
  assign path_state.next_available = next_available;
  assign path_state.next_is_fres = next_is_fres;

  // ready comes late from the top, so both outcomes are prepared and ready only selects between them
  assign step_if_ready = path_step(path_state, src_valid);
  assign step_if_waiting = path_step(path_state, 1'b0);
  assign step = ready ? step_if_ready : step_if_waiting;
  assign count_if_kept = fifo_count + {1'b0, output_count};
  assign count_if_loaded = count_if_kept - 3'd1;
  assign transfer = src_valid && ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_read <= 2'd0;
      fifo_write <= 2'd0;
      fifo_count <= 3'd0;
      src_valid <= 1'b0;
      src_flag <= FLAG_IDLE;
    end else begin
      if (step.load) begin
        fifo_read <= fifo_read + 2'd1;
        src_flag <= next_word[34:32];
      end

      fifo_write <= fifo_write + output_count;
      fifo_count <= step.load ? count_if_loaded : count_if_kept;
      src_valid <= step.valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step.load) begin
      src_data <= next_word[31:0];
    end
  end

  // Route queue
  always_ff @(posedge clk_core) begin
    if (head_accept) begin
      route_queue[route_write] <= word_data[2:0];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      route_read <= 3'd0;
      route_write <= 3'd0;
      route_count <= 4'd0;
      req_valid <= 1'b0;
      req_dest <= 3'd0;
      dropping <= 1'b0;
      transferred_any <= 1'b0;
    end else begin
      if (head_accept) begin
        route_write <= route_write + 3'd1;
      end

      if (step.start) begin
        route_read <= route_read + 3'd1;
        req_dest <= route_queue[route_read];
      end

      route_count <= route_count + {3'd0, head_accept} - {3'd0, step.start};
      req_valid <= step.req_valid;
      dropping <= step.dropping;
      transferred_any <= step.transferred_any;
    end
  end

  // Timeout. The limit is registered twice so that no arithmetic follows the port or feeds the abort.
  // A limit lowered below the time already waited is caught by timer_over one cycle later, and the
  // count stops at its maximum, so a long wait never wraps back below the limit.
  assign timer_expired = timeout_enabled && (timer == timeout_last || timer_over);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timeout <= DEFAULT_TIMEOUT;
      timeout_last <= DEFAULT_TIMEOUT - 16'd1;
      timeout_enabled <= 1'b1;
      timer <= 16'd0;
      timer_over <= 1'b0;
    end else begin
      timeout <= cfg_timeout;
      timeout_last <= timeout - 16'd1;
      timeout_enabled <= timeout != 16'd0;

      if (step.start || transfer) begin
        timer <= 16'd0;
        timer_over <= 1'b0;
      end else begin
        if (req_valid && timer != 16'hFFFF) begin
          timer <= timer + 16'd1;
        end
        timer_over <= timer >= timeout_last;
      end
    end
  end

  // Events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_packet_event <= 1'b0;
      timeout_event <= 1'b0;
    end else begin
      rx_packet_event <= transfer && src_flag[2];
      timeout_event <= req_valid && !transfer && timer_expired;
    end
  end

  // Checks
  fifo_within_depth: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    (step.load ? count_if_loaded : count_if_kept) <= 3'(FIFO_DEPTH)
  );

  route_queue_within_depth: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !head_accept || step.start || route_count != 4'(ROUTE_DEPTH)
  );

  ready_only_with_request: assert property (
    @(posedge clk_core) disable iff (!rst_core_n)
    !ready || req_valid
  );

endmodule
