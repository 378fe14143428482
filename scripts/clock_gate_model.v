// Integrated clock gate for netlist simulation: the kit's Liberty gives this cell a state table, which
// cell models read from Liberty leave out. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
