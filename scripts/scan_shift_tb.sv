// Shifts a pseudo-random pattern into every scan chain of a level and writes what goes in and comes out
`timescale 1ns/1ps
module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 1000
);

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];
  string trace_file;
  int seed = 1;
  int trace;

  // Shift mode: scan_mode selects clk_core everywhere and takes the resets past their synchronizers,
  // scan_en selects every flop's scan input and opens every clock gate.
`ifdef SCAN_TOP
  kuskokwim_xbar dut (
    .clk_core(clock),
    .pclk(1'b0),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  // The top drives all three clock pins of a partition from clk_core in shift
  port_pair dut (
    .clk_core(clock),
    .clk_bp(clock),
    .clk_cab(clock),
    .rst_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #20 clock = !clock;

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no +trace=FILE");
    end
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'h85eb_ca6b * (chain + 1)) ^ seed;
    end
    trace = $fopen(trace_file, "w");

    // Each falling edge: record scan_out, then present the next pattern bit of every chain
    repeat (CYCLES) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
      end
      $fdisplay(trace, "%b", scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
      end
      $fdisplay(trace, "%b", scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
