// Environment of the rx_read miter that the two proofs share
module rx_read_check #(
  parameter bit FLAG_RULE = 1'b0
) (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic [8:0]  write_pointer,
  input logic [31:0] buffer_read_data,
  input logic [2:0]  buffer_read_flag,
  input logic [15:0] cfg_timeout,
  input logic        ready
);

  logic       buffer_read;
  logic       flag_returned;
  logic [2:0] returned_flag;
  logic       word_valid;
  logic [2:0] word_flag;

  rx_read_miter u_miter (
    .in_clk_core        (clk_core),
    .in_rst_core_n      (rst_core_n),
    .in_write_pointer   (write_pointer),
    .in_buffer_read_data(buffer_read_data),
    .in_buffer_read_flag(returned_flag),
    .in_cfg_timeout     (cfg_timeout),
    .in_ready           (ready),
    .gold_buffer_read   (buffer_read),
    .gold_word_valid    (word_valid),
    .gold_word_flag     (word_flag),
    .trigger            ()
  );

  // Reset in the first step, free after it
  always_comb begin
    if ($initstate) begin
      assume (!rst_core_n);
    end
  end

  // In the cycle after a read the buffer returns the flag of the word read, and the writer stores no IDLE (0) or
  // RESERVED (3) flag. A free flag is mapped into that set rather than assumed into it, so that the solver can
  // match the two copies register by register.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      flag_returned <= 1'b0;
    end else begin
      flag_returned <= buffer_read;
    end
  end

  always_comb begin
    returned_flag = buffer_read_flag;
    if (FLAG_RULE && flag_returned && (buffer_read_flag == 3'd0 || buffer_read_flag == 3'd3)) begin
      returned_flag = 3'd1;
    end
  end

  // The same rule at the reference's word register, where the body decode reads it
  always_comb begin
    if (FLAG_RULE && word_valid) begin
      word_flag_known: assert (word_flag != 3'd0 && word_flag != 3'd3);
    end
  end

endmodule
