// Flops that resolve apart where presetn falls in their capture window, for the white-box run of the presetn_cut
// test (make check-presetn-cut) only
`timescale 1ns/1ps

// The register that takes the APB registers' timeouts at the core's edge of a push
`ifndef CORE_CAPTURE
`define CORE_CAPTURE capture_timeout
`endif

module presetn_cut_force;
  import xbar_model_pkg::*;

  logic old_config_toggle;
  logic old_config_sent;
  logic old_snapshot_toggle;
  logic old_snapshot_sent;
  logic [7:0][15:0] old_timeout;
  logic [7:0][15:0] mixed;
  logic load_before;
  int strays = 0;

  // Values before the edge
  always @(negedge kuskokwim_xbar_tb.pclk) begin
    old_config_toggle = kuskokwim_xbar_tb.dut.u_apb_regs.config_toggle;
    old_config_sent = kuskokwim_xbar_tb.dut.u_apb_regs.config_sent;
    old_snapshot_toggle = kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_toggle;
    old_snapshot_sent = kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_sent;
    old_timeout = kuskokwim_xbar_tb.dut.u_apb_regs.timeout;
  end

  // The edge that ends the setup phase: each case keeps some flops at their old values, and write_toggle leaves
  // TIMEOUT of port 0 with the low byte of the write and the high byte of the bus at reset (0x00F4)
  always @(posedge kuskokwim_xbar_tb.pclk) begin
    if (kuskokwim_xbar_tb.cut_armed && kuskokwim_xbar_tb.cut_case != "capture") begin
      #0.01;
      mixed = old_timeout;
      mixed[0] = {8'h00, kuskokwim_xbar_tb.CUT_WRITTEN[7:0]};
      case (kuskokwim_xbar_tb.cut_case)
        "write_none": begin
          force kuskokwim_xbar_tb.dut.u_apb_regs.config_toggle = old_config_toggle;
          force kuskokwim_xbar_tb.dut.u_apb_regs.config_sent = old_config_sent;
          force kuskokwim_xbar_tb.dut.u_apb_regs.timeout = old_timeout;
        end
        "write_toggle": begin
          force kuskokwim_xbar_tb.dut.u_apb_regs.config_sent = old_config_sent;
          force kuskokwim_xbar_tb.dut.u_apb_regs.timeout = mixed;
        end
        "write_sent": force kuskokwim_xbar_tb.dut.u_apb_regs.config_toggle = old_config_toggle;
        "read_none": begin
          force kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_toggle = old_snapshot_toggle;
          force kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_sent = old_snapshot_sent;
        end
        "read_toggle": force kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_sent = old_snapshot_sent;
        "read_sent": force kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_toggle = old_snapshot_toggle;
        default: ;
      endcase
      #0.01;
      release kuskokwim_xbar_tb.dut.u_apb_regs.config_toggle;
      release kuskokwim_xbar_tb.dut.u_apb_regs.config_sent;
      release kuskokwim_xbar_tb.dut.u_apb_regs.timeout;
      release kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_toggle;
      release kuskokwim_xbar_tb.dut.u_apb_regs.snapshot_sent;
    end
  end

  // The capture case: presetn falls 0.05 ns after the core's edge that takes the push, and that edge leaves the
  // timeout of port 0 as a mix of the written 500 and the default 4096 (0x10F4)
  always @(negedge kuskokwim_xbar_tb.clk_core)
    load_before = kuskokwim_xbar_tb.dut.u_counter_bank.config_load;

  always @(posedge kuskokwim_xbar_tb.clk_core) begin
    if (kuskokwim_xbar_tb.cut_armed && kuskokwim_xbar_tb.cut_case == "capture" && load_before) begin
      #0.01;
      mixed = kuskokwim_xbar_tb.dut.u_counter_bank.`CORE_CAPTURE;
      mixed[0] = 16'h10F4;
      force kuskokwim_xbar_tb.dut.u_counter_bank.`CORE_CAPTURE = mixed;
      #0.01;
      release kuskokwim_xbar_tb.dut.u_counter_bank.`CORE_CAPTURE;
      #0.03;
      kuskokwim_xbar_tb.presetn = 0;
    end
  end

  // The core runs on written values and defaults only
  always @(posedge kuskokwim_xbar_tb.clk_core) begin
    if (kuskokwim_xbar_tb.cut_case != "") begin
      logic [15:0] value;
      value = kuskokwim_xbar_tb.dut.u_counter_bank.cfg_timeout[0];
      if (!(value inside {16'(kuskokwim_xbar_tb.CUT_BEFORE), 16'(kuskokwim_xbar_tb.CUT_WRITTEN),
                          16'(kuskokwim_xbar_tb.TIMEOUT_DEFAULT), 16'(kuskokwim_xbar_tb.CUT_AFTER)})) begin
        strays++;
        if (strays <= 4)
          fail($sformatf("presetn cut %s: the core runs on timeout %0d for port 0, a value that was not written",
                         kuskokwim_xbar_tb.cut_case, value));
      end
    end
  end

endmodule

bind kuskokwim_xbar_tb presetn_cut_force u_presetn_cut_force ();
