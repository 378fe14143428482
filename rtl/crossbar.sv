// Crossbar slices, one 35-bit 8:1 mux per output selected by its holder, and the path
// products: a source is ready only while it holds a ready output and still requests it,
// and a word moves to an output when that source is also valid.
module crossbar (
  input  logic [7:0]       src_valid,
  input  logic [7:0][31:0] src_data,
  input  logic [7:0][2:0]  src_flag,
  input  logic [7:0]       req_valid,
  input  logic [7:0][2:0]  req_dest,
  input  logic [7:0][2:0]  holder,
  input  logic [7:0][7:0]  ready_source,
  output logic [7:0][7:0]  request,
  output logic [7:0]       src_ready,
  output logic [7:0]       dst_valid,
  output logic [7:0][31:0] dst_data,
  output logic [7:0][2:0]  dst_flag
);

  // Requests by output
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int s = 0; s < 8; s++) begin
        request[o][s] = req_valid[s] && req_dest[s] == 3'(o);
      end
    end
  end

  // Source ready, selected by the source's own destination
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      src_ready[s] = req_valid[s] && ready_source[req_dest[s]][s];
    end
  end

  // Output slices
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      dst_valid[o] = (ready_source[o] & request[o] & src_valid) != '0;
      dst_data[o] = src_data[holder[o]];
      dst_flag[o] = src_flag[holder[o]];
    end
  end

endmodule
