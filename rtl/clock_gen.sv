// Clock generation. clk_bp and clk_cab are divided by 2 and 4 with flops on the clk_core
// pin, so their rising edges coincide with clk_core rising edges and clk_cab only rises
// together with clk_bp. The dividers run through rst_n and are never reset. Right after
// the core reset is released they are re-phased once by a one-cycle synchronous clear that
// can only lengthen a phase. Each clock then passes a test mux that selects clk_core in scan.
module clock_gen (
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic core_clock,
  output logic bp_clock,
  output logic cab_clock,
  output logic apb_clock
);

  logic bp_divider;
  logic cab_divider;
  logic released;
  logic released_delayed;
  logic rephase;
  logic core_delayed;

  // Re-phase pulse after the core reset. released_delayed is preset, so that the reset's
  // asynchronous assertion holds rephase low from every state but the pulse itself, and
  // the dividers, which it does not reset, never see rephase change inside a capture window.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      released_delayed <= 1'b1;
    end else begin
      released_delayed <= released;
    end
  end

  assign rephase = released && !released_delayed;

  // Dividers
  // The clear takes both clocks high, which is the natural next state from both low and
  // only lengthens a phase while clk_cab is high. With clk_bp high and clk_cab low it takes
  // the natural next state, both low. A clear to both low while clk_cab is high would leave
  // it a high or low phase of one core cycle. An unknown state in simulation takes the
  // second branch.
  always_ff @(posedge clk_core) begin
    if (rephase && (cab_divider || !bp_divider)) begin
      bp_divider <= 1'b1;
      cab_divider <= 1'b1;
    end else if (rephase) begin
      bp_divider <= 1'b0;
      cab_divider <= 1'b0;
    end else begin
      bp_divider <= !bp_divider;
      cab_divider <= cab_divider ^ !bp_divider;
    end
  end

  // Core branch delay, matched to the divider flops' clock to output
  sg13g2_dlygate4sd2_1 u_core_delay (
    .A(clk_core),
    .X(core_delayed)
  );

  // Test clock selects
  clock_mux u_core_mux (
    .clk_func(core_delayed),
    .clk_scan(clk_core),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  clock_mux u_bp_mux (
    .clk_func(bp_divider),
    .clk_scan(clk_core),
    .scan_mode(scan_mode),
    .clk_out(bp_clock)
  );

  clock_mux u_cab_mux (
    .clk_func(cab_divider),
    .clk_scan(clk_core),
    .scan_mode(scan_mode),
    .clk_out(cab_clock)
  );

  clock_mux u_apb_mux (
    .clk_func(pclk),
    .clk_scan(clk_core),
    .scan_mode(scan_mode),
    .clk_out(apb_clock)
  );

endmodule
