// Write clock of a slack-buffer SRAM against the forwarded clock pins, bound to the macro
`timescale 1ns/1ps

module sram_write_clock_check (
  input logic write_clock,
  input logic read_clock
);
  import xbar_model_pkg::*;
  import xbar_tb_pkg::*;

  int mismatches = 0;

  // The buffer is written on its port's link clock, so the macro's write clock must follow clk_bp or clk_cab at
  // the pins. Both change only at rising edges of the core clock, which is the read clock, so they are compared
  // at its falling edges. An inverted clk_bp or clk_cab differs from both pins in the cycle after both rise.
  always @(negedge read_clock) begin
    if ($realtime > 0 && !$isunknown({write_clock, bp_clock_level, cab_clock_level})) begin
      write_clock_samples++;
      if (write_clock != bp_clock_level && write_clock != cab_clock_level) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("SRAM %m: the write clock is %b while clk_bp and clk_cab are %b and %b", write_clock, bp_clock_level,
                         cab_clock_level));
      end
    end
  end

endmodule
