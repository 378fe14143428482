// Receive slack buffer with the data words in the SRAM and the flag codes in flops
module slack_buffer (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [2:0]  write_flag,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic [2:0]  read_flag
);

  logic [2:0] flag_array [256];
  logic [7:0] flag_read_address;

  sram_2p_256x32 u_sram (
    .clk_write    (clk_write),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .clk_read     (clk_read),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // Flag array write
  always_ff @(posedge clk_write) begin
    if (write_enable) begin
      flag_array[write_address] <= write_flag;
    end
  end

  // Flag read, valid in the same cycle as the SRAM data
  always_ff @(posedge clk_read) begin
    flag_read_address <= read_address;
  end

  assign read_flag = flag_array[flag_read_address];

endmodule
