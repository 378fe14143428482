// Output allocator. The requests of the eight sources for this output are arbitrated
// round-robin from the source after the last holder, and the winner holds the path until
// its TAIL or FRES is transferred, when the next winner is granted at the same edge. Every
// transferred word spends one staging credit and the transmit port returns it, and ready
// is registered for the holder while a credit is left. A holder that drops its request
// first has aborted: the path is released, the destination is told if a word had moved,
// and no new grant is made until every credit is back.
module allocator
  import kuskokwim_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  input  logic       transfer,
  input  logic [2:0] transfer_flag,
  input  logic       credit_return,
  output logic [2:0] holder,
  output logic [7:0] ready_source,
  output logic       dst_abort
);

  // Holds every accepted staging depth (up to 12)
  localparam int CREDIT_WIDTH = 4;
  localparam logic [CREDIT_WIDTH-1:0] CREDITS_FULL = CREDIT_WIDTH'(STAGE_DEPTH);

  logic held;
  logic moved;
  logic draining;
  logic [CREDIT_WIDTH-1:0] credits;
  logic packet_end;
  logic holder_abort;
  logic output_free;
  logic [7:0] eligible;
  logic [7:0] after_holder;
  logic [7:0] upper;
  logic [7:0] candidates;
  logic [2:0] winner;
  logic [7:0] winner_onehot;
  logic grant;
  logic keep;
  logic held_next;
  logic [7:0] holder_onehot_next;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic ready_next;

  // Packet end and abort
  // FRES is the only CONTROL word that travels on a path.
  assign packet_end = transfer && (transfer_flag[2] || transfer_flag == FLAG_CONTROL);
  assign holder_abort = held && !request[holder];
  assign output_free = !held && (!draining || credits == CREDITS_FULL);

  // Round-robin arbitration
  // The finishing holder's request still belongs to the packet that ends this cycle.
  always_comb begin
    eligible = request;
    if (held) begin
      eligible[holder] = 1'b0;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      after_holder[s] = 3'(s) > holder;
    end
  end

  assign upper = eligible & after_holder;
  assign candidates = (upper != '0) ? upper : eligible;

  always_comb begin
    winner = '0;
    winner_onehot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (candidates[s]) begin
        winner = 3'(s);
        winner_onehot = 8'b1 << s;
      end
    end
  end

  // Grant, hold and release
  assign grant = (eligible != '0) && (output_free || packet_end);
  assign keep = held && !packet_end && !holder_abort;
  assign held_next = grant || keep;
  assign holder_onehot_next = grant ? winner_onehot : (8'b1 << holder);

  // Credits and ready
  assign credits_next = credits - CREDIT_WIDTH'(transfer) + CREDIT_WIDTH'(credit_return);
  assign ready_next = held_next && credits_next != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      // The search starts after the holder, so input 0 comes first after a reset
      holder <= 3'd7;
      ready_source <= '0;
      credits <= CREDITS_FULL;
      moved <= 1'b0;
      draining <= 1'b0;
      dst_abort <= 1'b0;
    end else begin
      held <= held_next;
      if (grant) begin
        holder <= winner;
      end
      ready_source <= ready_next ? holder_onehot_next : '0;
      credits <= credits_next;
      moved <= !grant && (moved || transfer);
      draining <= (holder_abort && moved) || (draining && credits != CREDITS_FULL);
      dst_abort <= holder_abort && moved;
    end
  end

  // Checks, written from the path rules rather than from the logic above
  let last_word = transfer && (transfer_flag[2] || transfer_flag == FLAG_CONTROL);
  let contenders = request & ~({7'b0, held} << holder);
  let grant_due = contenders != '0
                  && ((!held && (!draining || credits == CREDITS_FULL)) || last_word);

  // One-cycle grant at a free output or at the holder's last word, to the first contender
  // after the previous holder in round-robin order
  grant_in_one_cycle: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(rst_n && grant_due)
    || (held
        && (({2{$past(contenders)}} >> ($past(holder) + 4'd1))
            & ((16'd2 << 3'(holder - $past(holder) - 3'd1)) - 16'd1))
           == (16'd1 << 3'(holder - $past(holder) - 3'd1)))
  );

  // No grant in any other case
  grant_only_when_due: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(rst_n && (!held || last_word) && !grant_due) || !held
  );

  // Path held until its last word or an abort
  path_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    !$past(rst_n && held && request[holder] && !last_word) || (held && holder == $past(holder))
  );

  // Credit count
  credits_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    credits <= CREDITS_FULL
  );

  no_transfer_without_credit: assert property (
    @(posedge clk) disable iff (!rst_n)
    !transfer || credits != '0
  );

endmodule
