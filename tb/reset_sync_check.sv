// Both stages of a reset synchronizer, bound to reset_sync
`timescale 1ns/1ps

module reset_sync_check (
  input logic clk,
  input logic rst_n_in,
  input logic meta,
  input logic sync
);
  import xbar_model_pkg::*;

  int mismatches = 0;
  bit low_before = 0;

  // Both flops are cleared while the input is low, so the output rises no earlier than the second clock edge
  // after the input. This stands for the settling time of the first flop, which no zero-delay simulation shows.
  // An edge in the time step where the input falls is left out, since the clear may not have acted yet.
  always @(posedge clk) begin
    if (low_before && rst_n_in === 1'b0 && (meta !== 1'b0 || sync !== 1'b0)) begin
      mismatches++;
      if (mismatches <= 4)
        fail($sformatf("reset synchronizer %m: stages %b%b while its input is low", meta, sync));
    end
    low_before = rst_n_in === 1'b0;
  end

endmodule
