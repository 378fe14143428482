// Path cases around a discard and a FRES, included in the testbench module

  // A discard whose words wait in the staging of a stopped output. The output is granted again only once they are
  // dropped, so an input that requests meanwhile but comes first in round-robin order wins over one that was already
  // waiting at the discard.
  task automatic discard_drain_round(int out_port);
    int staged_source = (out_port + 1) % PORTS;
    int holder = (out_port + 2) % PORTS;
    int waiting_source = (out_port + 6) % PORTS;
    int later_source = (out_port + 4) % PORTS;
    xbar_packet staged = packet_to(staged_source, out_port, 17);
    xbar_packet aborted = packet_to(holder, out_port, 80);
    xbar_packet waiting = packet_to(waiting_source, out_port, 24);
    xbar_packet later = packet_to(later_source, out_port, 16);
    int expected[$] = '{staged_source, later_source, waiting_source};
    int base = model.delivered_order[out_port].size();
    int base_fres = fres_out[out_port];

    wait_quiet("discard drain: before");
    set_timeout(holder, 300);
    set_timeout(waiting_source, 0);
    set_timeout(later_source, 0);
    settle_configuration();
    partner_stop[out_port] = 1;
    link_cycles(out_port, 2 * STOP_REACTION);

    // 4 staged words, then 8 of the holder's fill the staging until it times out
    queue_packet(staged_source, staged);
    while (!driver_idle[staged_source])
      core_cycles(4);
    core_cycles(80);
    aborted.allow_complete = 0;
    aborted.allow_absent = 1;
    queue_packet(holder, aborted);
    wait_packet_launched(aborted);
    model.add_timeouts(holder, 1, 1);
    core_cycles(40);
    queue_packet(waiting_source, waiting);
    core_cycles(450);
    queue_packet(later_source, later);
    wait_packet_launched(later);
    core_cycles(100);
    partner_stop[out_port] = 0;
    wait_quiet("discard drain: after");

    if (aborted.outcome != OUTCOME_ABSENT || fres_out[out_port] != base_fres)
      fail($sformatf("discard drain at output %0d: the discarded packet ends as outcome %0d with %0d FRES, though none of its words had left",
                     out_port, aborted.outcome, fres_out[out_port] - base_fres));
    if (model.delivered_order[out_port].size() != base + expected.size()) begin
      fail($sformatf("discard drain at output %0d: %0d packets arrived, expected %0d", out_port,
                     model.delivered_order[out_port].size() - base, expected.size()));
    end
    else begin
      foreach (expected[index])
        if (model.delivered_order[out_port][base + index].source != expected[index])
          fail($sformatf("discard drain at output %0d: packet %0d came from input %0d, expected %0d, as the output is free only once the discarded words are dropped",
                         out_port, index, model.delivered_order[out_port][base + index].source, expected[index]));
    end
    set_timeout(holder, TIMEOUT_DEFAULT);
    set_timeout(waiting_source, TIMEOUT_DEFAULT);
    set_timeout(later_source, TIMEOUT_DEFAULT);
    settle_configuration();
  endtask

  // A head-only packet cut by FRES, queued behind a packet that waits for a busy output. Once that output frees,
  // the input's words leave its buffer back to back, and the first packet's length sets the cycle in which the FRES
  // reaches the boundary against the cut packet's grant at its own free output. In every case the cut packet leaves
  // no trace there.
  task automatic fres_before_grant_trial(int source, int length);
    int busy_port = (source + 1) % 4;
    int holder = (source + 2) % 4;
    int free_port = 4 + (source + 2) % 4;
    xbar_packet holding = packet_to(holder, busy_port, 100);
    xbar_packet first = packet_to(source, busy_port, length);
    xbar_packet head_only = packet_to(source, free_port, 40);
    xbar_packet after = packet_to(source, free_port, 12);
    int base_fres = fres_out[free_port];
    int base_words = words_out[busy_port];

    head_only.cut_words = 1;
    head_only.allow_complete = 0;
    head_only.allow_absent = 1;
    wait_quiet("FRES before the grant: before");
    queue_packet(holder, holding);
    wait_words_out(busy_port, base_words + 1, 400, "FRES before the grant: holder");
    queue_packet(source, first);
    queue_packet(source, head_only);
    queue_packet(source, after);
    wait_quiet("FRES before the grant: after");

    if (fres_out[free_port] != base_fres || head_only.outcome != OUTCOME_ABSENT)
      fail($sformatf("FRES before the grant, input %0d behind %0d bytes: output %0d sent %0d FRES and the head-only packet ends as outcome %0d, expected none and absent",
                     source, length, free_port, fres_out[free_port] - base_fres, head_only.outcome));
    if (first.outcome != OUTCOME_COMPLETE || after.outcome != OUTCOME_COMPLETE)
      fail($sformatf("FRES before the grant, input %0d behind %0d bytes: the packets before and after the cut one did not arrive whole",
                     source, length));
  endtask

  // First packets of 14 to 21 bytes bring the FRES to the boundary in the cycle before the grant. Odd and even inputs
  // take alternate lengths from 12 to 23 bytes, so each meets that cycle four times and misses it twice.
  task automatic fres_before_grant_sweep();
    for (int source = 0; source < PORTS; source++)
      for (int length = 12 + source % 2; length < 24; length += 2)
        fres_before_grant_trial(source, length);
  endtask

  task automatic path_edge_cases();
    for (int out_port = 0; out_port < PORTS; out_port++)
      discard_drain_round(out_port);
    fres_before_grant_sweep();
    check_counters("discards and FRES at the path's edges");
  endtask
