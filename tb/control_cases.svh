// Flow-control, timeout, counter and register cases, included in the testbench module

  // Reserved words taken at each input, and their number when an APB setup phase ends
  int reserved_taken[PORTS] = '{default: 0};
  int reserved_at_setup[PORTS] = '{default: 0};

  for (genvar port_index = 0; port_index < PORTS; port_index++) begin : g_reserved
    always @(posedge link_clk[port_index])
      if (rx_flag[port_index] === FLAG_RESERVED)
        reserved_taken[port_index]++;
  end

  always @(posedge pclk)
    if (psel === 1'b1 && penable === 1'b0)
      reserved_at_setup = reserved_taken;

  // A FRES or a CONTROL word of value 3 from a partner that holds us stopped leaves our transmitter stopped.
  // Every output holds a staged packet meanwhile, which a transmitter started by mistake would send at once.
  task automatic probe_stop_kept();
    int base_words[PORTS];
    wait_quiet("STOP kept: before");
    for (int port = 0; port < PORTS; port++)
      partner_stop[port] = 1;
    link_cycles(4, 2 * STOP_REACTION);

    for (int port = 0; port < PORTS; port++) begin
      int source = (port + 1) % PORTS;
      base_words[port] = words_out[port];
      queue_packet(source, packet_to(source, port, 24));
    end
    link_cycles(4, 24);

    for (int port = 0; port < PORTS; port++) begin
      queue_word(port, control_word(CODE_FRES));
      queue_idle(port, 2);
      queue_word(port, control_word(CODE_ILLEGAL));
      queue_idle(port, 2);
      queue_word(port, control_word(CODE_FRES));
      model.add_link_errors(port, 1, 1);
    end
    link_cycles(4, 24);
    for (int port = 0; port < PORTS; port++)
      if (words_out[port] != base_words[port])
        fail($sformatf("STOP kept: output %0d sent %0d words after its partner's STOP, FRES and CONTROL value 3", port,
                       words_out[port] - base_words[port]));

    for (int port = 0; port < PORTS; port++)
      partner_stop[port] = 0;
    wait_quiet("STOP kept: after");
    check_counters("STOP kept");
  endtask

  // Timeout per word: at line rate a packet's words pass the crossbar one link period apart, so the count between
  // them reaches one core cycle less. A timeout of one link period in core cycles lets the packet pass, one less
  // discards it. The timeout is written while the packet streams, after its head has passed, and the packet starts
  // right after a STOP or GO of its partner, so that no CONTROL word stands inside it.
  task automatic timeout_stream_trial(int source, int cycles, bit expect_pass);
    int out_port = (source + 1) % 4;
    xbar_packet packet = packet_to(source, out_port, 4 * 56);
    int total = packet.link_words().size();
    int base_sent;
    realtime refresh;
    string what = $sformatf("timeout per word, input %0d, timeout %0d", source, cycles);

    wait_quiet({what, ": before"});
    refresh = partner_control[source][$].launch;
    while (partner_control[source][$].launch == refresh)
      core_cycles(1);
    if (!expect_pass) begin
      packet.allow_complete = 0;
      packet.allow_fragment = 1;
      model.add_timeouts(source, 1, 1);
    end
    base_sent = data_words_sent[source];
    queue_packet(source, packet);
    wait_packet_launched(packet);
    link_cycles(source, 4);
    set_timeout(source, cycles);
    core_cycles(16);
    if (data_words_sent[source] - base_sent > total - 12)
      fail($sformatf("%s: the timeout reached the core only after %0d of %0d words", what, data_words_sent[source] - base_sent,
                     total));
    while (!driver_idle[source])
      core_cycles(4);
    set_timeout(source, TIMEOUT_DEFAULT);
    settle_configuration();
    wait_quiet({what, ": after"});
    if (expect_pass && packet.outcome != OUTCOME_COMPLETE)
      fail($sformatf("%s: a packet at line rate was cut (outcome %0d)", what, packet.outcome));
    if (!expect_pass && packet.outcome != OUTCOME_FRAGMENT)
      fail($sformatf("%s: a packet at line rate was not cut (outcome %0d)", what, packet.outcome));
  endtask

  task automatic probe_timeout_per_word();
    for (int port = 0; port < PORTS; port++) begin
      int period = (port < 4) ? 2 : 4;
      timeout_stream_trial(port, period, 1);
      timeout_stream_trial(port, period - 1, 0);
    end
    check_counters("timeout per word");
  endtask

  // Reserved words into every cable input while the backplane inputs saturate, so that the counts run past bit 15, and
  // into input 1 for a while. Counter reads in the streams never include a word that the input took after the read's
  // setup phase ended.
  localparam int CABLE_ERROR_WORDS = 32770;
  localparam int BACKPLANE_ERROR_WORDS = 1200;

  task automatic probe_stream_link_errors();
    int ports[$] = '{1, 4, 5, 6, 7};
    int base_taken[PORTS];
    longint base_count[PORTS];
    int reads = 0;
    int moving = 0;
    longint closest = -1000;
    foreach (ports[index]) begin
      int port = ports[index];
      int words = (port < 4) ? BACKPLANE_ERROR_WORDS : CABLE_ERROR_WORDS;
      longint low;
      model.counter_range(port, 4, low, base_count[port]);
      base_taken[port] = reserved_taken[port];
      for (int word = 0; word < words; word++)
        queue_word(port, '{flag: FLAG_RESERVED, data: 32'(word)});
      model.add_link_errors(port, words, words);
    end

    link_cycles(4, 10);
    for (int round = 0; round < 6; round++)
      foreach (ports[index]) begin
        int port = ports[index];
        logic [31:0] value;
        int taken;
        longint ahead;
        read_counter(port, 4, value);
        taken = reserved_at_setup[port] - base_taken[port];
        ahead = longint'(value) - base_count[port] - taken;
        if (ahead > 0)
          fail($sformatf("link errors in a stream: LINK_ERRORS of port %0d counts %0d reserved words, but only %0d had arrived when the read began",
                         port, longint'(value) - base_count[port], taken));
        if (ahead > closest)
          closest = ahead;
        if (value > base_count[port] && value < base_count[port] + BACKPLANE_ERROR_WORDS)
          moving++;
        reads++;
        core_cycles(13 + 7 * round);
      end
    note($sformatf("link errors in a stream: %0d reads, %0d of them while the count moved, at least %0d words behind those taken",
                   reads, moving, -closest));
    if (moving < reads)
      fail($sformatf("link errors in a stream: only %0d of %0d reads came while the count moved", moving, reads));
  endtask

  // A MARKS write leaves TIMEOUT as it is, and the other way round
  task automatic probe_register_separation();
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] marks_before;
      logic [31:0] timeout_before;
      logic [31:0] marks_new;
      logic [31:0] timeout_new;
      register_read(marks_address(port), marks_before);
      register_read(timeout_address(port), timeout_before);
      marks_new = {16'd0, ~timeout_before[15:0] ^ 16'(17 * port)};
      timeout_new = {16'd0, ~marks_new[15:0]};

      register_write(marks_address(port), marks_new);
      expect_register(timeout_address(port), timeout_before, $sformatf("TIMEOUT of port %0d after a MARKS write", port));
      expect_register(marks_address(port), marks_new, $sformatf("MARKS of port %0d after a MARKS write", port));
      register_write(timeout_address(port), timeout_new);
      expect_register(marks_address(port), marks_new, $sformatf("MARKS of port %0d after a TIMEOUT write", port));
      expect_register(timeout_address(port), timeout_new, $sformatf("TIMEOUT of port %0d after a TIMEOUT write", port));

      register_write(marks_address(port), marks_before);
      register_write(timeout_address(port), timeout_before);
    end
    settle_configuration();
  endtask

  // A timeout lowered below the time that a packet has already waited. Cable input 4 holds output 1 with a packet
  // at line rate, input 0 sends a one-word packet to output 1 and one to output 2 behind it, and TIMEOUT[0] is
  // written after the first has waited. It must be discarded within 16 core cycles of the write and the count's own
  // cycle, while the holder still streams, and the packet to output 2 then leaves within the cut-through bound of 9
  // backplane cycles.
  localparam int LOWERED_TIMEOUT_PATH = 18;

  task automatic lowered_timeout_trial(int old_timeout, int new_timeout, int waited);
    // A cable input moves one byte a core cycle, so the holder lasts past the check
    xbar_packet holder = packet_to(4, 1, waited + 3900);
    xbar_packet waiting = packet_to(0, 1, 4);
    xbar_packet follower = packet_to(0, 2, 4);
    int base_words = words_out[1];
    realtime written;
    realtime latest;
    string what = $sformatf("timeout %0d lowered to %0d after %0d cycles of waiting", old_timeout, new_timeout, waited);

    wait_quiet({what, ": before"});
    set_timeout(4, 0);
    set_timeout(0, old_timeout);
    settle_configuration();
    waiting.allow_complete = 0;
    waiting.allow_absent = 1;
    queue_packet(4, holder);
    wait_words_out(1, base_words + 1, 400, {what, ": holder"});
    queue_packet(0, waiting);
    queue_packet(0, follower);
    wait_packet_launched(waiting);
    core_cycles(waited);
    if (follower.outcome != OUTCOME_PENDING)
      fail($sformatf("%s: the packet to output 2 left before the write", what));
    set_timeout(0, new_timeout);
    written = $realtime;
    model.add_timeouts(0, 1, 1);

    latest = written + (16 + 1 + LOWERED_TIMEOUT_PATH) * period_ns;
    while (follower.outcome == OUTCOME_PENDING && $realtime < latest + 4.0 * period_ns)
      core_cycles(1);
    if (follower.outcome != OUTCOME_COMPLETE || follower.out_first_time > latest)
      fail($sformatf("%s: the packet to output 2 did not leave within %0d core cycles of the write", what,
                     16 + 1 + LOWERED_TIMEOUT_PATH));
    else
      note($sformatf("%s: the packet to output 2 left %0.1f core cycles after the write", what,
                     (follower.out_first_time - written) / period_ns));
    if (holder.outcome != OUTCOME_PENDING)
      fail($sformatf("%s: the holder ended before the check", what));
    wait_quiet({what, ": after"});
    set_timeout(0, TIMEOUT_DEFAULT);
    set_timeout(4, TIMEOUT_DEFAULT);
    settle_configuration();
  endtask

  task automatic lowered_timeout_cases();
    lowered_timeout_trial(0, 50, 500);
    lowered_timeout_trial(3000, 20, 40);
    lowered_timeout_trial(2000, 100, 1000);
    check_counters("lowered timeouts");
  endtask

  // A wait longer than the 16-bit count with the timeout off, then a timeout below the wait: the count must not
  // have wrapped below the new limit
  task automatic long_wait_cases();
    lowered_timeout_trial(0, 1000, 66000);
    check_counters("timeout after a long wait");
  endtask
