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

  localparam int RUNNING_DISCARDS = 32;
  localparam int DISCARD_DRAIN = 4000;

  // Core cycles from the last word that left a stopped output to its FRES, beyond the timeout: the staging fills
  // with 12 words at line rate, then the FRES takes the next slot
  localparam int LONG_DISCARD_SLACK = 40;

  // Link cycles from the last word that left a running output to its FRES: the count of 3 core cycles and the
  // path from the crossbar to the pins
  localparam int RUNNING_FRES_CYCLES = 4;
  int running_fres_gap[RUNNING_DISCARDS];

  // Packets of a failed case that never arrived are not expected again, so that the next case starts clean
  function automatic void forget_packets(xbar_packet packets[$]);
    foreach (packets[index])
      packets[index].allow_absent = 1;
    model.settle();
  endfunction

  // A packet longer than the staging, discarded at an output that its partner holds stopped. Input 0 sends 200 words
  // at line rate, the partner of output 1 sends STOP once 12 of them have left, and the packet moves no word for its
  // timeout of 100. FRES must leave in the first slot after the discard although the output is stopped, the staged
  // words are dropped, and the next packet to the output leaves as a packet of its own.
  task automatic long_discard_stopped();
    xbar_packet aborted = packet_to(0, 1, 800);
    xbar_packet next_packet = packet_to(2, 1, 20);
    int base_words = words_out[1];
    int base_fres = fres_out[1];
    int words_at_go;
    realtime stop_time;

    wait_quiet("long discard at a stopped output: before");
    for (int port = 0; port < PORTS; port++)
      set_timeout(port, (port == 0) ? 100 : 0);
    settle_configuration();
    aborted.allow_complete = 0;
    aborted.allow_fragment = 1;
    queue_packet(0, aborted);
    wait_words_out(1, base_words + 12, 400, "long discard at a stopped output");
    partner_stop[1] = 1;
    stop_time = $realtime;
    model.add_timeouts(0, 1, 1);

    // FRES while stopped, then nothing more of the packet after GO
    core_cycles(500);
    note($sformatf("long discard at a stopped output: %0d words left, FRES %0.1f core cycles after the last of them",
                   words_out[1] - base_words, (last_fres_time[1] - word_before_fres[1]) / period_ns));
    if (fres_out[1] != base_fres + 1 || last_fres_time[1] < stop_time)
      fail($sformatf("long discard at a stopped output: output 1 sent %0d FRES while its partner held it stopped, expected 1",
                     fres_out[1] - base_fres));
    else if (last_fres_time[1] > word_before_fres[1] + (100 + LONG_DISCARD_SLACK) * period_ns)
      fail($sformatf("long discard at a stopped output: FRES %0.1f core cycles after the last word that left, with a timeout of 100",
                     (last_fres_time[1] - word_before_fres[1]) / period_ns));
    words_at_go = words_out[1];
    partner_stop[1] = 0;
    core_cycles(100);
    if (words_out[1] != words_at_go)
      fail($sformatf("long discard at a stopped output: output 1 sent %0d staged words of the discarded packet after GO",
                     words_out[1] - words_at_go));
    queue_packet(2, next_packet);
    wait_quiet("long discard at a stopped output: after", DISCARD_DRAIN);
    if (aborted.outcome != OUTCOME_FRAGMENT || next_packet.outcome != OUTCOME_COMPLETE)
      fail($sformatf("long discard at a stopped output: the discarded packet ends as outcome %0d and the next one as %0d, expected a fragment and a whole packet",
                     aborted.outcome, next_packet.outcome));
    forget_packets('{aborted, next_packet});
    for (int port = 0; port < PORTS; port++)
      set_timeout(port, TIMEOUT_DEFAULT);
    settle_configuration();
  endtask

  // A discard at a running output. TIMEOUT 3 is written while a 160-word packet streams at line rate, then the input's
  // partner puts a GO and 0 to 2 IDLE words inside the packet, so that the count expires after more words have
  // passed than the staging holds. Each backplane input takes eight rounds, with the gap after words 24 to 55 in turn.
  // FRES must follow the last word that left, and the next packet to the output, which waits meanwhile, must leave
  // whole.
  task automatic running_discard_trial(int round);
    int source = round / 8;
    int out_port = (source + 1) % 4;
    int other = (source + 2) % 4;
    int gap_at = 24 + round;
    xbar_packet aborted = packet_to(source, out_port, 640);
    xbar_packet next_packet = packet_to(other, out_port, 24 + 4 * (round % 3));
    int base_fres = fres_out[out_port];
    realtime refresh;
    string what = $sformatf("running discard %0d, input %0d at output %0d with the gap after word %0d", round, source, out_port,
                            gap_at);

    wait_quiet({what, ": before"});
    for (int word = 0; word < gap_at; word++)
      aborted.pause_after.push_back(0);
    aborted.pause_after.push_back(round % 3);
    aborted.insert_after = '{gap_at};
    aborted.insert_word = '{control_word(CODE_GO)};
    aborted.allow_complete = 0;
    aborted.allow_fragment = 1;
    model.add_timeouts(source, 1, 1);

    // the packet starts right after a refresh of its partner, so that no other CONTROL word stands inside it
    refresh = partner_control[source][$].launch;
    while (partner_control[source][$].launch == refresh)
      core_cycles(1);
    queue_packet(source, aborted);
    wait_packet_launched(aborted);
    link_cycles(source, 4);
    set_timeout(source, 3);
    queue_packet(other, next_packet);
    while (!driver_idle[source])
      core_cycles(4);
    set_timeout(source, TIMEOUT_DEFAULT);
    wait_quiet({what, ": after"}, DISCARD_DRAIN);

    running_fres_gap[round] = (last_fres_time[out_port] - word_before_fres[out_port]) / link_period(out_port);
    if (fres_out[out_port] != base_fres + 1)
      fail($sformatf("%s: %0d FRES, expected 1", what, fres_out[out_port] - base_fres));
    else if (running_fres_gap[round] > RUNNING_FRES_CYCLES)
      fail($sformatf("%s: FRES %0d link cycles after the last word that left", what, running_fres_gap[round]));
    if (aborted.outcome != OUTCOME_FRAGMENT || next_packet.outcome != OUTCOME_COMPLETE)
      fail($sformatf("%s: the discarded packet ends as outcome %0d and the next one as %0d, expected a fragment and a whole packet",
                     what, aborted.outcome, next_packet.outcome));
    forget_packets('{aborted, next_packet});
  endtask

  task automatic long_discard_cases();
    string gaps = "";
    long_discard_stopped();
    for (int round = 0; round < RUNNING_DISCARDS; round++) begin
      running_discard_trial(round);
      gaps = {gaps, $sformatf(" %0d", running_fres_gap[round])};
    end
    note($sformatf("running discards: FRES after the last word that left, in link cycles:%s", gaps));
    check_counters("long discards");
  endtask
