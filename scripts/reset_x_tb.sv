// Four-state check that no control output of the top is unknown once its resets have been applied
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 600;

  // The dividers have no reset and stay unknown in simulation until their re-phase pulse sets them, at
  // the fourth core edge after rst_n ends (two for the core reset synchronizer, two for the pulse).
  // Checking starts there.
  localparam int SETTLE_CYCLES = 4;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  logic [2:0] pprot = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [17:0] scan_out;
  wire [3:0] bp_clk;
  wire [3:0] cab_clk;
  wire [3:0][2:0] bp_tx_flag;
  wire [3:0][2:0] cab_tx_flag;
  wire [3:0][31:0] bp_tx_data;
  wire [3:0][31:0] cab_tx_data;
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  // Link inputs idle, scan off
  kuskokwim_xbar dut (
    .clk_core(clk_core),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out),
    .bp0_rx_data(32'd0), .bp0_rx_flag(3'd0), .bp0_tx_data(bp_tx_data[0]), .bp0_tx_flag(bp_tx_flag[0]), .bp0_clk(bp_clk[0]),
    .cab0_rx_data(32'd0), .cab0_rx_flag(3'd0), .cab0_tx_data(cab_tx_data[0]), .cab0_tx_flag(cab_tx_flag[0]), .cab0_clk(cab_clk[0]),
    .bp1_rx_data(32'd0), .bp1_rx_flag(3'd0), .bp1_tx_data(bp_tx_data[1]), .bp1_tx_flag(bp_tx_flag[1]), .bp1_clk(bp_clk[1]),
    .cab1_rx_data(32'd0), .cab1_rx_flag(3'd0), .cab1_tx_data(cab_tx_data[1]), .cab1_tx_flag(cab_tx_flag[1]), .cab1_clk(cab_clk[1]),
    .bp2_rx_data(32'd0), .bp2_rx_flag(3'd0), .bp2_tx_data(bp_tx_data[2]), .bp2_tx_flag(bp_tx_flag[2]), .bp2_clk(bp_clk[2]),
    .cab2_rx_data(32'd0), .cab2_rx_flag(3'd0), .cab2_tx_data(cab_tx_data[2]), .cab2_tx_flag(cab_tx_flag[2]), .cab2_clk(cab_clk[2]),
    .bp3_rx_data(32'd0), .bp3_rx_flag(3'd0), .bp3_tx_data(bp_tx_data[3]), .bp3_tx_flag(bp_tx_flag[3]), .bp3_clk(bp_clk[3]),
    .cab3_rx_data(32'd0), .cab3_rx_flag(3'd0), .cab3_tx_data(cab_tx_data[3]), .cab3_tx_flag(cab_tx_flag[3]), .cab3_clk(cab_clk[3]),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // Clocks run from the start, through both resets
  always #3.5 clk_core = !clk_core;
  always #10 pclk = !pclk;

  // Every control output, 1 ns after each core clock edge
  always @(clk_core) begin
    #1;
    if (checking) begin
      samples++;
      foreach (bp_clk[port]) begin
        check({2'b00, bp_clk[port]}, $sformatf("bp%0d_clk", port));
        check({2'b00, cab_clk[port]}, $sformatf("cab%0d_clk", port));
        check(bp_tx_flag[port], $sformatf("bp%0d_tx_flag", port));
        check(cab_tx_flag[port], $sformatf("cab%0d_tx_flag", port));
      end
      check({2'b00, pready}, "pready");
      check({2'b00, pslverr}, "pslverr");
    end
  end

  function automatic void check(logic [2:0] value, string name);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $error("%s is unknown at %0t", name, $time);
      end
    end
  endfunction

  // A read in the middle of the check, so that pready and pslverr also answer an access
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    paddr <= address;
    psel <= 1'b1;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16 && pready !== 1'b1; wait_cycles++) begin
      @(posedge pclk);
    end
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  // Both resets fall from unknown after time zero, so that every asynchronous reset sees its edge
  // whether or not its clock runs yet
  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (CHECK_CYCLES / 2) @(posedge clk_core);
    apb_read(12'h000);
    repeat (CHECK_CYCLES / 2) @(posedge clk_core);
    checking = 1'b0;
    if (unknown > 0 || samples == 0) begin
      $error("FAIL reset X check: %0d unknown control outputs in %0d samples", unknown, samples);
    end else begin
      $display("PASS reset X check: no unknown control output in %0d samples over %0d core cycles after reset",
        samples, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
