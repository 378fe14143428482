-- Link protocol: one transmit port, its delayed link and the partner's receive port

const
  LATENCY: 2;
  STAGE_WORDS: 2;
  MAX_LENGTH: 3;
  SLACK_WORDS: 8;
  STOP_MARK: 2;
  GO_MARK: 2;
  REFRESH_CYCLES: 4;

  -- The progress run tracks no packet, so the liveness search stays small.
  CHECK_PROGRESS: false;

  -- Writing a FRES that ends no packet lets repeated partner resets overflow the buffer.
  WRITE_EVERY_FRES: false;

  -- bad variants, each must fail
  BUGGY_FRES: false;
  BUGGY_IDLE: false;
  BUGGY_ROOM: false;
  BUGGY_REFRESH: false;

type
  kind_t: enum { IDLE, DATA, TAIL, STOP, GO, FRES };
  -- One packet is tracked. OLD packets were staged before it and NEW ones after it, which
  -- is enough to find a loss or a reordering of any packet, since the tracked one is any.
  mark_t: enum { OLD, TRACKED, NEW };
  position_t: 0..MAX_LENGTH-1;
  track_t: enum { FREE, SENDING, LIVE, DELIVERED, LOST };

  -- open is data[0] of an IDLE
  word_t: record
    kind: kind_t;
    open: boolean;
    position: position_t;
    mark: mark_t;
  end;

var
  -- upstream transmit port
  up_reset: boolean;
  up_stopped: boolean;
  up_fres_owed: boolean;
  up_go_owed: boolean;
  up_open: boolean;
  up_open_mark: mark_t;
  staging: array [0..STAGE_WORDS-1] of word_t;
  staged: 0..STAGE_WORDS;
  source_position: position_t;
  source_mark: mark_t;

  -- link, index LATENCY-1 arrives next
  forward: array [0..LATENCY-1] of word_t;
  backward: array [0..LATENCY-1] of word_t;

  -- downstream receive port
  down_reset: boolean;
  discarding: boolean;
  slack: array [0..SLACK_WORDS-1] of word_t;
  fill: 0..SLACK_WORDS;
  write_open: boolean;
  receive_stop: boolean;
  sent_stop: boolean;
  since_sent: 0..REFRESH_CYCLES;
  down_fres_owed: boolean;
  read_open: boolean;
  read_position: position_t;
  read_mark: mark_t;

  -- checker: a loss of the tracked packet is excused once a reset or abort has met it,
  -- and the liveness check starts where no more resets come
  track: track_t;
  excused: boolean;
  newer_delivered: boolean;
  resets_over: boolean;

-- word constructors

function idle_word(open: boolean): word_t;
var word: word_t;
begin
  undefine word;
  word.kind := IDLE;
  word.open := open;
  return word;
end;

function control_word(kind: kind_t): word_t;
var word: word_t;
begin
  undefine word;
  word.kind := kind;
  return word;
end;

function packet_word(kind: kind_t; position: position_t; mark: mark_t): word_t;
var word: word_t;
begin
  undefine word;
  word.kind := kind;
  word.position := position;
  word.mark := mark;
  return word;
end;

function is_packet(word: word_t): boolean;
begin
  return word.kind = DATA | word.kind = TAIL;
end;

function capacity(): 0..SLACK_WORDS;
begin
  return BUGGY_ROOM ? SLACK_WORDS - 1 : SLACK_WORDS;
end;

-- where a mark is held

function held_upstream(mark: mark_t): boolean;
begin
  for i: 0..STAGE_WORDS-1 do
    if i < staged & staging[i].mark = mark then
      return true;
    end;
  end;
  if source_position > 0 & source_mark = mark then
    return true;
  end;
  return up_open & up_open_mark = mark;
end;

function in_flight(mark: mark_t): boolean;
begin
  for i: 0..LATENCY-1 do
    if is_packet(forward[i]) & forward[i].mark = mark then
      return true;
    end;
  end;
  return false;
end;

function held_downstream(mark: mark_t): boolean;
begin
  for i: 0..SLACK_WORDS-1 do
    if i < fill & is_packet(slack[i]) & slack[i].mark = mark then
      return true;
    end;
  end;
  return read_open & read_mark = mark;
end;

function present(mark: mark_t): boolean;
begin
  return held_upstream(mark) | in_flight(mark) | held_downstream(mark);
end;

-- checker actions

procedure deliver(mark: mark_t);
begin
  switch mark
  case OLD:
    assert "order: an older packet after the tracked one" track != DELIVERED & !newer_delivered;
  case TRACKED:
    assert "tracked packet delivered twice or unfinished" track = LIVE;
    assert "order: tracked packet after a newer one" !newer_delivered;
    track := DELIVERED;
  case NEW:
    if track = SENDING | track = LIVE then
      assert "order: a newer packet overtook the tracked one" !present(TRACKED);
      assert "tracked packet lost without a reset or abort" excused;
      track := LOST;
    end;
    newer_delivered := true;
  end;
end;

procedure cut(mark: mark_t);
begin
  if mark = TRACKED then
    assert "FRES cut a packet that no reset or abort cut" excused;
    track := LOST;
  end;
end;

procedure relabel(var word: word_t);
begin
  if !isundefined(word.kind) & is_packet(word) & word.mark = NEW then
    word.mark := OLD;
  end;
end;

procedure settle_track();
begin
  if (track = SENDING | track = LIVE) & !present(TRACKED) then
    assert "tracked packet lost without a reset or abort" excused;
    track := LOST;
  end;

  if (track = DELIVERED | track = LOST) & !present(OLD) & !present(TRACKED) then
    for i: 0..STAGE_WORDS-1 do relabel(staging[i]); end;
    for i: 0..LATENCY-1 do relabel(forward[i]); end;
    for i: 0..SLACK_WORDS-1 do relabel(slack[i]); end;
    if source_position > 0 then source_mark := OLD; end;
    if up_open then up_open_mark := OLD; end;
    if read_open then read_mark := OLD; end;
    track := FREE;
    excused := false;
    newer_delivered := false;
  end;
end;

-- downstream receive port

procedure write_slack(word: word_t);
begin
  assert "slack buffer overflow" fill < capacity();
  slack[fill] := word;
  fill := fill + 1;
  cover "slack buffer full" fill = capacity();
  write_open := word.kind = DATA;
end;

procedure receive(word: word_t);
begin
  if down_reset then
    if is_packet(word) & word.mark = TRACKED then
      excused := true;
    end;
    return;
  end;

  switch word.kind
  case IDLE:
    cover "IDLE inside a packet while discarding" discarding & word.open;
    if discarding & (!word.open | BUGGY_IDLE) then
      discarding := false;
    end;
  case DATA, TAIL:
    if discarding then
      if word.mark = TRACKED then
        excused := true;
      end;
      if word.kind = TAIL then
        discarding := false;
      end;
    else
      write_slack(word);
    end;
  case FRES:
    cover "FRES that ends no packet" !discarding & !write_open;
    if discarding then
      discarding := false;
    elsif write_open | WRITE_EVERY_FRES then
      write_slack(word);
    end;
  case STOP, GO:
  end;
end;

procedure read_slack();
var word: word_t;
begin
  word := slack[0];
  for i: 0..SLACK_WORDS-2 do
    slack[i] := slack[i+1];
  end;
  undefine slack[SLACK_WORDS-1];
  fill := fill - 1;

  if word.kind = FRES then
    if read_open then
      cut(read_mark);
      read_open := false;
      undefine read_position;
      undefine read_mark;
    end;
    return;
  end;

  if read_open then
    assert "packets merged" word.mark = read_mark & word.position = read_position + 1;
  else
    assert "body word taken as a head" word.position = 0;
  end;

  if word.kind = TAIL then
    cover "tracked packet delivered" CHECK_PROGRESS | word.mark = TRACKED;
    deliver(word.mark);
    read_open := false;
    undefine read_position;
    undefine read_mark;
  else
    read_open := true;
    read_position := word.position;
    read_mark := word.mark;
  end;
end;

function down_transmit(): word_t;
begin
  if down_reset then
    return idle_word(false);
  end;
  if down_fres_owed then
    down_fres_owed := false;
    return control_word(FRES);
  end;
  if isundefined(sent_stop) | sent_stop != receive_stop | (!BUGGY_REFRESH & since_sent = REFRESH_CYCLES) then
    sent_stop := receive_stop;
    since_sent := 0;
    return control_word(receive_stop ? STOP : GO);
  end;
  if !BUGGY_REFRESH then
    since_sent := since_sent + 1;
  end;
  return idle_word(false);
end;

-- upstream transmit port

function up_transmit(): word_t;
var word: word_t;
begin
  if up_reset then
    return idle_word(false);
  end;
  if up_fres_owed then
    up_fres_owed := false;
    up_open := false;
    undefine up_open_mark;
    return control_word(FRES);
  end;
  if up_go_owed then
    up_go_owed := false;
    return control_word(GO);
  end;
  if up_stopped | staged = 0 then
    return idle_word(up_open);
  end;

  word := staging[0];
  for i: 0..STAGE_WORDS-2 do
    staging[i] := staging[i+1];
  end;
  undefine staging[STAGE_WORDS-1];
  staged := staged - 1;
  if word.kind = DATA then
    up_open := true;
    up_open_mark := word.mark;
  else
    up_open := false;
    undefine up_open_mark;
  end;
  return word;
end;

-- packet source feeding the staging

function source_allowed(choice: 0..5): boolean;
begin
  if up_reset then
    return choice = 0;
  end;
  switch choice
  case 0: return true;
  case 1: return staged < STAGE_WORDS & source_position < MAX_LENGTH-1;
  case 2: return staged < STAGE_WORDS;
  case 3: return !CHECK_PROGRESS & staged < STAGE_WORDS & source_position = 0 & track = FREE & MAX_LENGTH > 1;
  case 4: return !CHECK_PROGRESS & staged < STAGE_WORDS & source_position = 0 & track = FREE;
  case 5: return source_position > 0;
  end;
  return false;
end;

procedure stage(kind: kind_t; mark: mark_t);
begin
  staging[staged] := packet_word(kind, source_position, mark);
  staged := staged + 1;
  if kind = DATA then
    source_position := source_position + 1;
    source_mark := mark;
  else
    source_position := 0;
    undefine source_mark;
  end;
end;

procedure abort_packet();
var keep: 0..STAGE_WORDS;
begin
  keep := 0;
  for i: 0..STAGE_WORDS-1 do
    if i < staged & staging[i].kind = TAIL then
      keep := i + 1;
    end;
  end;

  -- FRES only when a word of the aborted packet has left, so nothing staged ahead of it can be cut
  if BUGGY_FRES | (up_open & keep = 0) then
    up_fres_owed := true;
  end;
  cover "abort behind a started packet" up_open & keep > 0;
  cover "abort of a started packet" up_open & keep = 0;

  for i: 0..STAGE_WORDS-1 do
    if i >= keep then
      undefine staging[i];
    end;
  end;
  staged := keep;
  if source_mark = TRACKED then
    excused := true;
  end;
  source_position := 0;
  undefine source_mark;
end;

procedure source_step(choice: 0..5);
var mark: mark_t;
begin
  if source_position = 0 then
    mark := track = FREE ? OLD : NEW;
  else
    mark := source_mark;
  end;

  switch choice
  case 0:
  case 1:
    stage(DATA, mark);
  case 2:
    if mark = TRACKED then
      track := LIVE;
    end;
    stage(TAIL, mark);
  case 3:
    track := SENDING;
    stage(DATA, TRACKED);
  case 4:
    track := LIVE;
    stage(TAIL, TRACKED);
  case 5:
    abort_packet();
  end;
end;

-- resets of one end

procedure toggle_up_reset();
begin
  if up_reset then
    up_reset := false;
    up_fres_owed := true;
    up_go_owed := true;
    up_stopped := true;
    return;
  end;

  if held_upstream(TRACKED) then
    excused := true;
  end;
  up_reset := true;
  up_stopped := true;
  up_fres_owed := false;
  up_go_owed := false;
  up_open := false;
  undefine up_open_mark;
  undefine staging;
  staged := 0;
  source_position := 0;
  undefine source_mark;
end;

procedure toggle_down_reset();
begin
  if down_reset then
    down_reset := false;
    discarding := true;
    down_fres_owed := true;
    receive_stop := false;
    undefine sent_stop;
    since_sent := 0;
    return;
  end;

  if held_downstream(TRACKED) | in_flight(TRACKED) | (up_open & up_open_mark = TRACKED) then
    excused := true;
  end;
  down_reset := true;
  discarding := false;
  undefine slack;
  fill := 0;
  write_open := false;
  receive_stop := false;
  undefine sent_stop;
  since_sent := 0;
  down_fres_owed := false;
  read_open := false;
  undefine read_position;
  undefine read_mark;
end;

startstate
begin
  up_reset := true;
  up_stopped := true;
  up_fres_owed := false;
  up_go_owed := false;
  up_open := false;
  undefine up_open_mark;
  undefine staging;
  staged := 0;
  source_position := 0;
  undefine source_mark;

  for i: 0..LATENCY-1 do
    forward[i] := idle_word(false);
    backward[i] := idle_word(false);
  end;

  down_reset := true;
  discarding := false;
  undefine slack;
  fill := 0;
  write_open := false;
  receive_stop := false;
  undefine sent_stop;
  since_sent := 0;
  down_fres_owed := false;
  read_open := false;
  undefine read_position;
  undefine read_mark;

  track := FREE;
  excused := false;
  newer_delivered := false;
  resets_over := false;
end;

-- one link cycle at both ends

ruleset choice: 0..5; drain: boolean; up_toggle: boolean; down_toggle: boolean do
  rule "link cycle"
    source_allowed(choice)
    & !(resets_over & up_toggle & !up_reset)
    & !(resets_over & down_toggle & !down_reset)
  ==>
  var arriving: word_t;
      returning: word_t;
  begin
    arriving := forward[LATENCY-1];
    returning := backward[LATENCY-1];

    -- receive
    receive(arriving);
    if !up_reset then
      if returning.kind = STOP then
        up_stopped := true;
      elsif returning.kind = GO then
        up_stopped := false;
      end;
    end;

    -- read side
    if !down_reset & drain & fill > 0 then
      read_slack();
    end;

    -- transmit, from the receive state of the last cycle
    for i := LATENCY-1 to 1 by -1 do
      backward[i] := backward[i-1];
      forward[i] := forward[i-1];
    end;
    backward[0] := down_transmit();
    forward[0] := up_transmit();

    -- receive state
    if !down_reset then
      if fill > STOP_MARK then
        receive_stop := true;
      elsif fill < GO_MARK then
        receive_stop := false;
      end;
    end;

    source_step(choice);

    -- resets
    if up_toggle then
      toggle_up_reset();
    end;
    if down_toggle then
      toggle_down_reset();
    end;

    settle_track();
  end;
end;

rule "no more resets"
  CHECK_PROGRESS & !resets_over
==>
begin
  resets_over := true;
end;

-- properties

invariant "fill within the slack buffer"
  fill <= capacity();

cover "tracked packet lost to a reset or abort"
  CHECK_PROGRESS | track = LOST;

liveness "link drains and the transmit port runs again"
  !CHECK_PROGRESS | (resets_over & !up_reset & !down_reset & !up_stopped & !discarding & fill = 0 & staged = 0);
