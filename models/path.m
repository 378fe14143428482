-- Path pipeline on clk_core: request, grant, hold, credits, timeout and abort

const
  SOURCES: 2;
  OUTPUTS: 2;
  STAGE_DEPTH: 2;
  MAX_LENGTH: 2;
  TIMEOUT: 3;

  -- Only the first input reaches the second output, and a packet starts with its head word.
  SECOND_INPUT_OUTPUTS: 1;
  EMPTY_START: false;
  DRAIN_CYCLES: 12;

  -- bad variants, each must fail
  BUGGY_FRES: false;
  BUGGY_READY: false;
  BUGGY_TIMEOUT: false;
  BUGGY_GAP: false;
  BUGGY_DROP: false;
  BUGGY_HOLD: false;

type
  source_t: 0..SOURCES-1;
  output_t: 0..OUTPUTS-1;
  kind_t: enum { DATA, TAIL, FRES };
  position_t: 0..MAX_LENGTH-1;
  parity_t: 0..1;
  choice_t: 0..9;

  -- The sequence bit counts the packets of one input at one output. It is relabelled so that
  -- the next packet expected on the link is always 0, which keeps idle states alike.
  word_t: record
    kind: kind_t;
    position: position_t;
    source: source_t;
    sequence: parity_t;
  end;

  source_state_t: record
    active: boolean;
    request: boolean;
    destination: output_t;
    valid: boolean;
    word: word_t;
    next_position: 0..MAX_LENGTH;
    moved: boolean;
    timer: 0..TIMEOUT;
    -- age counts as the timer should, to check the timer
    age: 0..TIMEOUT;
    sequence: array [output_t] of parity_t;
    packet_sequence: parity_t;
    -- derived from the state for the rule guards, so they add no states
    can_start: boolean;
    can_load: boolean;
    can_fres: boolean;
    dropping: boolean;
  end;

  allocator_t: record
    held: boolean;
    holder: source_t;
    ready: boolean;
    credits: 0..STAGE_DEPTH;
    moved: boolean;
    waiting: boolean;
    last: source_t;
    abort: boolean;
  end;

  transmit_t: record
    staging: array [0..STAGE_DEPTH-1] of word_t;
    staged: 0..STAGE_DEPTH;
    owed: 0..STAGE_DEPTH;
    credit: boolean;
    fres_owed: boolean;
    link_open: boolean;
  end;

  -- checker state of one output
  stream_t: record
    write_open: boolean;
    write_source: source_t;
    write_sequence: parity_t;
    write_position: position_t;
    link_source: source_t;
    link_sequence: parity_t;
    link_position: position_t;
    fres_source: source_t;
    fres_sequence: parity_t;
    skip_pending: array [source_t] of boolean;
    skip: array [source_t] of parity_t;
  end;

var
  sources: array [source_t] of source_state_t;
  allocators: array [output_t] of allocator_t;
  transmits: array [output_t] of transmit_t;
  streams: array [output_t] of stream_t;

-- crossbar, formed from registers only

function transfer(output: output_t): boolean;
var holder: source_t;
begin
  if !allocators[output].held | !allocators[output].ready then
    return false;
  end;
  holder := allocators[output].holder;
  return sources[holder].valid
       & (BUGGY_READY | (sources[holder].request & sources[holder].destination = output));
end;

function transferring(source: source_t): boolean;
begin
  for o: output_t do
    if allocators[o].held & allocators[o].holder = source & transfer(o) then
      return true;
    end;
  end;
  return false;
end;

function timing_out(source: source_t): boolean;
begin
  alias owner: sources[source] do
    return owner.request & !transferring(source)
         & (!BUGGY_TIMEOUT | owner.valid) & owner.timer + 1 = TIMEOUT;
  end;
end;

-- sequence relabelling

procedure flip(var value: parity_t);
begin
  value := 1 - value;
end;

procedure flip_flow(source: source_t; output: output_t);
begin
  alias owner: sources[source]; transmit: transmits[output]; stream: streams[output] do
    flip(owner.sequence[output]);
    if owner.active & owner.destination = output & !isundefined(owner.packet_sequence) then
      flip(owner.packet_sequence);
    end;
    for i: 0..STAGE_DEPTH-1 do
      if i < transmit.staged & transmit.staging[i].source = source then
        flip(transmit.staging[i].sequence);
      end;
    end;
    if stream.write_open & stream.write_source = source then
      flip(stream.write_sequence);
    end;
    if transmit.link_open & stream.link_source = source then
      flip(stream.link_sequence);
    end;
    if transmit.fres_owed & stream.fres_source = source then
      flip(stream.fres_sequence);
    end;
    if stream.skip_pending[source] then
      flip(stream.skip[source]);
    end;
  end;
end;

procedure advance_expect(output: output_t; source: source_t);
begin
  alias stream: streams[output] do
    flip_flow(source, output);
    if stream.skip_pending[source] & stream.skip[source] = 0 then
      flip_flow(source, output);
      stream.skip_pending[source] := false;
      undefine stream.skip[source];
    end;
  end;
end;

-- checks at the staging write

procedure check_write(output: output_t; source: source_t; var word: word_t);
begin
  alias stream: streams[output]; owner: sources[source] do
    assert "word sent to an output its packet did not request" owner.active & owner.destination = output;

    if word.position = 0 then
      owner.packet_sequence := owner.sequence[output];
      flip(owner.sequence[output]);
    end;
    word.source := source;
    word.sequence := owner.packet_sequence;

    if stream.write_open then
      assert "packets merged at the staging write"
        word.source = stream.write_source & word.sequence = stream.write_sequence
        & word.position = stream.write_position + 1;
    else
      assert "body word written as a head" word.position = 0;
    end;

    if word.kind = DATA then
      stream.write_open := true;
      stream.write_source := word.source;
      stream.write_sequence := word.sequence;
      stream.write_position := word.position;
    else
      stream.write_open := false;
      undefine stream.write_source;
      undefine stream.write_sequence;
      undefine stream.write_position;
    end;
  end;
end;

-- checks on the link

procedure close_link(output: output_t);
begin
  transmits[output].link_open := false;
  undefine streams[output].link_source;
  undefine streams[output].link_sequence;
  undefine streams[output].link_position;
end;

procedure check_link(output: output_t; word: word_t);
begin
  alias stream: streams[output]; transmit: transmits[output] do
    if transmit.link_open then
      assert "packet corrupted on the link"
        word.source = stream.link_source & word.sequence = stream.link_sequence
        & word.position = stream.link_position + 1;
    else
      assert "body word sent as a head" word.position = 0;
      assert "packets of one input to one output out of order or lost" word.sequence = 0;
    end;

    if word.kind = DATA then
      transmit.link_open := true;
      stream.link_source := word.source;
      stream.link_sequence := word.sequence;
      stream.link_position := word.position;
    else
      close_link(output);
    end;

    if word.position = 0 then
      advance_expect(output, word.source);
    end;
  end;
end;

procedure check_fres(output: output_t);
begin
  alias stream: streams[output]; transmit: transmits[output] do
    assert "FRES cut a packet that was not aborted"
      !transmit.link_open
      | (stream.link_source = stream.fres_source & stream.link_sequence = stream.fres_sequence);
    close_link(output);
    undefine stream.fres_source;
    undefine stream.fres_sequence;
  end;
end;

-- transmit port

procedure transmit_step(output: output_t; slot: boolean; abort: boolean; write: boolean; word: word_t);
var keep: 0..STAGE_DEPTH;
    head_dropped: boolean;
    aborted_source: source_t;
    aborted_sequence: parity_t;
begin
  alias transmit: transmits[output]; stream: streams[output] do

    -- credit return, one per cycle
    transmit.credit := transmit.owed > 0;
    if transmit.credit then
      transmit.owed := transmit.owed - 1;
    end;

    -- link slot, FRES first
    if slot then
      if transmit.fres_owed then
        check_fres(output);
        transmit.fres_owed := false;
      elsif transmit.staged > 0 then
        check_link(output, transmit.staging[0]);
        for i: 0..STAGE_DEPTH-2 do
          transmit.staging[i] := transmit.staging[i+1];
        end;
        undefine transmit.staging[STAGE_DEPTH-1];
        transmit.staged := transmit.staged - 1;
        transmit.owed := transmit.owed + 1;
      end;
    end;

    -- abort: drop the words after the last staged TAIL or FRES
    if abort then
      assert "abort without an open packet" stream.write_open;
      aborted_source := stream.write_source;
      aborted_sequence := stream.write_sequence;
      stream.write_open := false;
      undefine stream.write_source;
      undefine stream.write_sequence;
      undefine stream.write_position;

      keep := 0;
      for i: 0..STAGE_DEPTH-1 do
        if i < transmit.staged & transmit.staging[i].kind != DATA then
          keep := i + 1;
        end;
      end;

      head_dropped := false;
      for i: 0..STAGE_DEPTH-1 do
        if i >= keep & i < transmit.staged then
          assert "abort dropped a word of another packet"
            transmit.staging[i].source = aborted_source & transmit.staging[i].sequence = aborted_sequence;
          if transmit.staging[i].position = 0 then
            head_dropped := true;
          end;
          undefine transmit.staging[i];
          if !BUGGY_DROP then
            transmit.owed := transmit.owed + 1;
          end;
        end;
      end;
      transmit.staged := keep;
      cover "abort behind a complete staged packet" keep > 0;
      cover "abort while a FRES is owed" transmit.fres_owed;

      -- FRES only when a word of the aborted packet has left, so nothing staged ahead of it is cut
      if (BUGGY_FRES | (transmit.link_open & keep = 0)) & !transmit.fres_owed then
        transmit.fres_owed := true;
        stream.fres_source := aborted_source;
        stream.fres_sequence := aborted_sequence;
        cover "abort of a packet on the link" true;
      end;

      if head_dropped then
        if aborted_sequence = 0 then
          advance_expect(output, aborted_source);
        else
          assert "two skipped packets" !stream.skip_pending[aborted_source];
          stream.skip_pending[aborted_source] := true;
          stream.skip[aborted_source] := aborted_sequence;
        end;
      end;
    end;

    -- staging write from the crossbar, its label taken after any relabelling above
    if write then
      assert "staging overflow" transmit.staged < STAGE_DEPTH;
      assert "staging write in an abort cycle" !abort;
      transmit.staging[transmit.staged] := word;
      transmit.staging[transmit.staged].sequence := sources[word.source].packet_sequence;
      transmit.staged := transmit.staged + 1;
    end;
  end;
end;

-- allocator of one output

procedure allocator_step(output: output_t; credit: boolean; write: boolean; last_word: boolean);
var eligible: boolean;
    finishing: boolean;
    found: boolean;
    winner: source_t;
    candidate: source_t;
    credits: 0..STAGE_DEPTH;
begin
  alias allocator: allocators[output] do
    if write then
      assert "credit spent at zero" allocator.credits > 0;
    end;
    credits := allocator.credits - (write ? 1 : 0) + (credit ? 1 : 0);

    allocator.abort := false;
    finishing := false;
    eligible := false;

    if allocator.held then
      if write & last_word then
        finishing := true;
        eligible := true;
        allocator.held := false;
      elsif !(sources[allocator.holder].request & sources[allocator.holder].destination = output)
            & (!BUGGY_HOLD | allocator.moved | write) then
        -- dropped request: abort if a word moved, otherwise nothing is owed
        if allocator.moved | write then
          allocator.abort := true;
          allocator.waiting := true;
        end;
        allocator.held := false;
      else
        allocator.moved := allocator.moved | write;
      end;
    else
      eligible := !allocator.waiting | allocator.credits = STAGE_DEPTH;
    end;

    if !allocator.held then
      undefine allocator.holder;
      allocator.moved := false;
    end;

    -- round robin, the finishing holder's old request excluded
    if eligible then
      found := false;
      for step: 1..SOURCES do
        candidate := (allocator.last + step) % SOURCES;
        if !found
           & sources[candidate].request & sources[candidate].destination = output
           & !(finishing & candidate = allocator.last) then
          found := true;
          winner := candidate;
        end;
      end;
      if found then
        cover "grant in the cycle of a TAIL transfer" finishing;
        cover "grant after waiting for credits" allocator.waiting;
        cover "grant at the edge its request times out" timing_out(winner);
        allocator.held := true;
        allocator.holder := winner;
        allocator.last := winner;
        allocator.moved := false;
        allocator.waiting := false;
      end;
    end;

    allocator.ready := allocator.held & credits > 0;
    allocator.credits := credits;
  end;
end;

-- source: rx_read's boundary register, request and timeout

procedure end_packet(source: source_t);
begin
  alias owner: sources[source] do
    owner.active := false;
    owner.request := false;
    undefine owner.destination;
    owner.valid := false;
    undefine owner.word;
    owner.next_position := 0;
    owner.moved := false;
    owner.timer := 0;
    owner.age := 0;
    undefine owner.packet_sequence;
  end;
end;

procedure load(source: source_t; kind: kind_t);
begin
  alias owner: sources[source] do
    undefine owner.word;
    owner.word.kind := kind;
    owner.word.position := owner.next_position;
    owner.valid := true;
    owner.next_position := kind = DATA ? owner.next_position + 1 : MAX_LENGTH;
  end;
end;

procedure start(source: source_t; destination: output_t; head: 0..2);
begin
  alias owner: sources[source] do
    owner.active := true;
    owner.request := true;
    owner.destination := destination;
    owner.next_position := 0;
    owner.moved := false;
    owner.timer := 0;
    owner.age := 0;
    if head = 0 then
      load(source, DATA);
    elsif head = 1 then
      load(source, TAIL);
    end;
  end;
end;

procedure derive_options(source: source_t);
var moving: boolean;
    ending: boolean;
    dropping: boolean;
    free: boolean;
begin
  alias owner: sources[source] do
    moving := transferring(source);
    ending := moving & owner.word.kind != DATA;
    dropping := timing_out(source);
    free := !owner.valid | moving;
    owner.can_start := !owner.active | ending | dropping;
    owner.dropping := dropping;
    owner.can_load := owner.active & !ending & !dropping & free;
    owner.can_fres := owner.active & !ending & !dropping
                    & (!(owner.moved | moving) | (free & owner.next_position < MAX_LENGTH));
  end;
end;

-- Choice 0 does nothing. 1 to 3 make the next word DATA, TAIL or a received FRES.
-- 4 to 9 start a packet to output (choice-4)/3 with a DATA head, a TAIL head or no word yet.
function allowed(source: source_t; choice: choice_t): boolean;
begin
  alias owner: sources[source] do
    switch choice
    case 0: return true;
    case 1: return owner.can_load & owner.next_position < MAX_LENGTH - 1;
    case 2: return owner.can_load & owner.next_position < MAX_LENGTH;
    case 3: return owner.can_fres;
    end;
    -- at the edge of a drop, a new request may name only another output
    return owner.can_start
         & (source = 0 | (choice - 4) / 3 < SECOND_INPUT_OUTPUTS)
         & (EMPTY_START | (choice - 4) % 3 != 2)
         & (!owner.dropping | BUGGY_GAP | (choice - 4) / 3 != owner.destination);
  end;
end;

procedure source_step(source: source_t; moving: boolean; choice: choice_t);
var moved: boolean;
    finished: boolean;
    dropped: boolean;
begin
  alias owner: sources[source] do
    moved := owner.moved | moving;
    finished := false;
    dropped := false;

    if moving then
      finished := owner.word.kind != DATA;
      owner.valid := false;
      undefine owner.word;
      owner.moved := true;
      owner.timer := 0;
      owner.age := 0;
    elsif owner.request then
      if !BUGGY_TIMEOUT | owner.valid then
        owner.timer := owner.timer + 1;
      end;
      assert "request or held path without a transfer beyond the timeout" owner.age < TIMEOUT;
      owner.age := owner.age + 1;
      dropped := owner.timer = TIMEOUT;
    end;

    cover "timeout of a started packet with nothing to send" dropped & owner.moved & !owner.valid;
    if finished | dropped then
      end_packet(source);
    end;

    switch choice
    case 0:
    case 1:
      load(source, DATA);
    case 2:
      load(source, TAIL);
    case 3:
      -- received FRES: forwarded if a word has moved, otherwise the packet just ends
      if moved then
        cover "received FRES ends a packet" true;
        load(source, FRES);
      else
        end_packet(source);
      end;
    else
      start(source, (choice - 4) / 3, (choice - 4) % 3);
    end;
  end;
end;

procedure derive();
begin
  for s: source_t do
    derive_options(s);
  end;
end;

startstate
begin
  for s: source_t do
    undefine sources[s];
    for o: output_t do
      sources[s].sequence[o] := 0;
    end;
    end_packet(s);
  end;
  for o: output_t do
    undefine allocators[o];
    allocators[o].held := false;
    allocators[o].ready := false;
    allocators[o].credits := STAGE_DEPTH;
    allocators[o].moved := false;
    allocators[o].waiting := false;
    allocators[o].last := SOURCES - 1;
    allocators[o].abort := false;

    undefine transmits[o];
    transmits[o].staged := 0;
    transmits[o].owed := 0;
    transmits[o].credit := false;
    transmits[o].fres_owed := false;
    transmits[o].link_open := false;

    undefine streams[o];
    streams[o].write_open := false;
    for s: source_t do
      streams[o].skip_pending[s] := false;
    end;
  end;
  derive();
end;

-- one core cycle

function idle(): boolean;
begin
  for s: source_t do
    if sources[s].active then
      return false;
    end;
  end;
  for o: output_t do
    if allocators[o].held | allocators[o].abort | allocators[o].credits != STAGE_DEPTH | transmits[o].fres_owed then
      return false;
    end;
  end;
  return true;
end;

procedure cycle(choice0: choice_t; choice1: choice_t; slot0: boolean; slot1: boolean);
var write: array [output_t] of boolean;
    words: array [output_t] of word_t;
    last_word: array [output_t] of boolean;
    moving: array [source_t] of boolean;
    slots: array [output_t] of boolean;
    choices: array [source_t] of choice_t;
    credits: array [output_t] of boolean;
    aborts: array [output_t] of boolean;
begin
  slots[0] := slot0;
  slots[1] := slot1;
  choices[0] := choice0;
  choices[1] := choice1;

  -- transfers
  for s: source_t do
    moving[s] := false;
  end;
  for o: output_t do
    write[o] := transfer(o);
    undefine words[o];
    last_word[o] := false;
    if write[o] then
      words[o] := sources[allocators[o].holder].word;
      moving[allocators[o].holder] := true;
      check_write(o, allocators[o].holder, words[o]);
      last_word[o] := words[o].kind != DATA;
    end;
    credits[o] := transmits[o].credit;
    aborts[o] := allocators[o].abort;
  end;

  -- registers at the edge
  for o: output_t do
    allocator_step(o, credits[o], write[o], last_word[o]);
    transmit_step(o, slots[o], aborts[o], write[o], words[o]);
  end;
  for s: source_t do
    source_step(s, moving[s], choices[s]);
  end;

  derive();
end;

ruleset choice0: choice_t; choice1: choice_t; slot0: boolean; slot1: boolean do
  rule "core cycle"
    allowed(0, choice0) & allowed(1, choice1)
    & (!slot0 | transmits[0].fres_owed | transmits[0].staged > 0)
    & (!slot1 | transmits[1].fres_owed | transmits[1].staged > 0)
  ==>
  begin
    cycle(choice0, choice1, slot0, slot1);
  end;
end;

-- Progress: with no new packet, every word available and every link slot taken, all paths
-- and credits must come back. One rule runs that schedule, so it adds few states.
rule "drain"
  !idle()
==>
var choices: array [source_t] of choice_t;
begin
  for n: 1..DRAIN_CYCLES do
    if !idle() then
      for s: source_t do
        choices[s] := allowed(s, 2) ? 2 : 0;
      end;
      cycle(choices[0], choices[1],
            transmits[0].fres_owed | transmits[0].staged > 0,
            transmits[1].fres_owed | transmits[1].staged > 0);
    end;
  end;
  assert "paths or credits not back after the drain" idle();
end;

-- properties

cover "holder requesting another output"
  exists o: output_t do
    allocators[o].held
    & sources[allocators[o].holder].request & sources[allocators[o].holder].destination != o
  end;

invariant "credits + credit pulse + owed + staged == STAGE_DEPTH"
  forall o: output_t do
    allocators[o].credits + (transmits[o].credit ? 1 : 0) + transmits[o].owed + transmits[o].staged = STAGE_DEPTH
  end;

invariant "an input holds at most one output"
  forall s: source_t do
    !(allocators[0].held & allocators[1].held & allocators[0].holder = s & allocators[1].holder = s)
  end;

invariant "ready only with a credit"
  forall o: output_t do
    !allocators[o].ready | (allocators[o].held & allocators[o].credits > 0)
  end;
