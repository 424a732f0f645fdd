-- Insert, replay and retire messages

const
  SLOTS: 2;
  COLUMNS: 4;
  BANKS: 2;
  LAYERS: 2;
  DEPTHS: 2;
  EMPTY: 3;
  FRAMES: 3;
  REPLAY_DEPTH: 2;
  MARKER_DEPTH: 2;
  TABLE_DEPTH: 2;
  BUDGET: 2;

type
  column_t: 0..COLUMNS-1;
  absolute_t: 0..FRAMES*COLUMNS+SLOTS;
  marker_t: 1..COLUMNS;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  depth_t: 1..DEPTHS;
  layer_t: 1..EMPTY;
  word_t: array [0..LAYERS-1] of layer_t;
  frame_t: 0..FRAMES-1;
  epoch_t: 0..MARKER_DEPTH;
  count_t: 0..REPLAY_DEPTH+TABLE_DEPTH+BANKS+1;

  point_t: record
    column: column_t;
    depth: depth_t;
    frame: frame_t;
    epoch: epoch_t;
  end;

  -- stream to insert engine
  arrival_kind_t: enum { NO_ARRIVAL, POINT_ARRIVES, MARKER_ARRIVES };
  arrival_t: record
    kind: arrival_kind_t;
    point: point_t;
    marker: marker_t;
    frame: frame_t;
  end;

  -- insert engine and retire engine to a bank
  request_kind_t: enum { NO_REQUEST, INSERT_READ, INSERT_WRITE, RETIRE_READ, RETIRE_NEXT, RETIRE_CLEAR };
  request_t: record
    kind: request_kind_t;
    slot: slot_t;
    absolute: absolute_t;
    word: word_t;
    epoch: epoch_t;
  end;

  -- bank to insert engine
  reply_kind_t: enum { NO_REPLY, READ_GRANT, READ_DENY };
  reply_t: record
    kind: reply_kind_t;
    word: word_t;
  end;

  -- bank to retire engine
  retire_reply_t: enum { NO_RETIRE_REPLY, RETIRE_DONE };

  -- marker queue to retire engine, retire engine to insert engine
  execute_t: record
    valid: boolean;
    allow: absolute_t;
  end;
  handoff_t: record
    valid: boolean;
    slot: slot_t;
    column: column_t;
    frame_bit: 0..1;
  end;

  engine_state_t: enum { ENGINE_IDLE, ENGINE_READING };
  retire_state_t: enum { RETIRE_IDLE, RETIRE_READING, RETIRE_CLEARING, RETIRE_HANDOFF };

  entry_t: record
    point: point_t;
    reading: boolean;
  end;
  table_entry_t: record
    valid: boolean;
    point: point_t;
    word: word_t;
  end;
  marker_entry_t: record
    marker: marker_t;
    frame: frame_t;
  end;

var
  -- stream and cull stage
  m_last: 0..COLUMNS-1;
  stream_marker: 0..COLUMNS-1;
  stream_frame: frame_t;
  stream_points: 0..BUDGET;
  frame_end_pending: boolean;
  stopped: boolean;
  arrival: arrival_t;

  -- insert engine
  engine: engine_state_t;
  issuing: point_t;
  issuing_new: boolean;
  replay: array [0..REPLAY_DEPTH-1] of entry_t;
  replay_count: 0..REPLAY_DEPTH;
  table: array [0..TABLE_DEPTH-1] of table_entry_t;
  tag: array [slot_t] of column_t;
  tag_frame: array [slot_t] of 0..1;
  pending: array [epoch_t] of count_t;

  -- marker queue
  markers: array [0..MARKER_DEPTH-1] of marker_entry_t;
  marker_count: 0..MARKER_DEPTH;

  -- retire engine
  retire: retire_state_t;
  retire_next: absolute_t;
  retire_allow: absolute_t;
  retire_waits: 0..2;

  -- channels
  read_request: array [bank_t] of request_t;
  write_request: array [bank_t] of request_t;
  retire_request: array [bank_t] of request_t;
  reply: reply_t;
  retire_reply: array [bank_t] of retire_reply_t;
  execute: execute_t;
  handoff: handoff_t;

  -- banks and checks
  memory: array [slot_t] of word_t;
  golden: array [0..FRAMES*COLUMNS-1] of word_t;
  owner: array [slot_t] of absolute_t;
  retiring: array [slot_t] of boolean;

-- word helpers
function empty_word(): word_t;
var w: word_t;
begin
  for i := 0 to LAYERS-1 do w[i] := EMPTY; end;
  return w;
end;

function insert_depth(w: word_t; d: depth_t): word_t;
var out: word_t;
var placed: boolean;
begin
  placed := false;
  for i := 0 to LAYERS-1 do
    if placed then
      out[i] := w[i-1];
    elsif w[i] > d then
      out[i] := d;
      placed := true;
    else
      out[i] := w[i];
    end;
  end;
  return out;
end;

-- grid helpers
function bank_of(c: column_t): bank_t;
begin
  return c % BANKS;
end;

function slot_of(c: column_t): slot_t;
begin
  return c % SLOTS;
end;

function absolute(f: frame_t; c: column_t): absolute_t;
begin
  return f * COLUMNS + c;
end;

function accepted(c: column_t): boolean;
var b: 0..COLUMNS;
begin
  if m_last > 0 then b := m_last - 1; else b := 0; end;
  return c >= b & c < b + SLOTS;
end;

function owned(p: point_t): boolean;
begin
  return tag[slot_of(p.column)] = p.column & tag_frame[slot_of(p.column)] = p.frame % 2;
end;

function same_pixel(a: point_t; b: point_t): boolean;
begin
  return a.column = b.column & a.frame % 2 = b.frame % 2;
end;

function table_match(p: point_t): 0..TABLE_DEPTH;
begin
  for i := 0 to TABLE_DEPTH-1 do
    if table[i].valid & same_pixel(table[i].point, p) then return i + 1; end;
  end;
  return 0;
end;

function table_free(): 0..TABLE_DEPTH;
begin
  for i := 0 to TABLE_DEPTH-1 do
    if !table[i].valid then return i + 1; end;
  end;
  return 0;
end;

function can_start(p: point_t): boolean;
begin
  return table_match(p) != 0 | (table_free() != 0 & read_request[bank_of(p.column)].kind = NO_REQUEST);
end;

function oldest_ready(): 0..REPLAY_DEPTH;
begin
  for i := 0 to REPLAY_DEPTH-1 do
    if i < replay_count then
      if !replay[i].reading & owned(replay[i].point) & can_start(replay[i].point) then return i + 1; end;
    end;
  end;
  return 0;
end;

function points_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if arrival.kind = POINT_ARRIVES then n := n + 1; end;
  if engine = ENGINE_READING & issuing_new then n := n + 1; end;
  return n;
end;

function markers_in_flight(): 0..1;
begin
  if arrival.kind = MARKER_ARRIVES then return 1; else return 0; end;
end;

function idle(): boolean;
begin
  return arrival.kind = NO_ARRIVAL & engine = ENGINE_IDLE & replay_count = 0
       & !table[0].valid & !table[1].valid & marker_count = 0
       & retire = RETIRE_IDLE & retire_next >= retire_allow & !execute.valid
       & forall b: bank_t do write_request[b].kind = NO_REQUEST end;
end;

procedure clear_arrival();
begin
  undefine arrival;
  arrival.kind := NO_ARRIVAL;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.kind := NO_REQUEST;
end;

procedure push_replay(p: point_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count].point := p;
  replay[replay_count].reading := false;
  replay_count := replay_count + 1;
end;

procedure remove_replay(i: 0..REPLAY_DEPTH-1);
begin
  for j := 0 to REPLAY_DEPTH-2 do
    if j >= i then replay[j] := replay[j+1]; end;
  end;
  undefine replay[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;
end;

procedure commit(e: epoch_t);
begin
  assert pending[e] > 0 "commit without a pending point";
  pending[e] := pending[e] - 1;
end;

-- renumber point intervals after a marker leaves
procedure shift_epochs();
begin
  for e := 0 to MARKER_DEPTH-1 do pending[e] := pending[e+1]; end;
  pending[MARKER_DEPTH] := 0;
  for i := 0 to REPLAY_DEPTH-1 do
    if i < replay_count then replay[i].point.epoch := replay[i].point.epoch - 1; end;
  end;
  for i := 0 to TABLE_DEPTH-1 do
    if table[i].valid then table[i].point.epoch := table[i].point.epoch - 1; end;
  end;
  for b: bank_t do
    if write_request[b].kind = INSERT_WRITE then write_request[b].epoch := write_request[b].epoch - 1; end;
  end;
  if engine = ENGINE_READING then issuing.epoch := issuing.epoch - 1; end;
end;

-- start an operation: forward into a held update or ask the bank
procedure start(p: point_t; from_new: boolean);
var i: 0..TABLE_DEPTH;
begin
  assert owner[slot_of(p.column)] = absolute(p.frame, p.column) & !retiring[slot_of(p.column)]
    "point issues into a slot it does not own";
  i := table_match(p);
  if i != 0 then
    alias t: table[i-1] do
      commit(t.point.epoch);
      t.point := p;
      t.word := insert_depth(t.word, p.depth);
    end;
  else
    assert read_request[bank_of(p.column)].kind = NO_REQUEST "second read request to one bank";
    read_request[bank_of(p.column)].kind := INSERT_READ;
    read_request[bank_of(p.column)].slot := slot_of(p.column);
    read_request[bank_of(p.column)].absolute := absolute(p.frame, p.column);
    engine := ENGINE_READING;
    issuing := p;
    issuing_new := from_new;
  end;
end;

-- stream
ruleset c: column_t; d: depth_t do
  rule "point arrives"
    !stopped & stream_points < BUDGET & arrival.kind = NO_ARRIVAL
    & REPLAY_DEPTH - replay_count >= points_in_flight() + 1
  ==>
  begin
    stream_points := stream_points + 1;
    if accepted(c) then
      arrival.kind := POINT_ARRIVES;
      arrival.point.column := c;
      arrival.point.depth := d;
      arrival.point.frame := stream_frame;
      golden[absolute(stream_frame, c)] := insert_depth(golden[absolute(stream_frame, c)], d);
    end;
  end;
end;

ruleset m: marker_t do
  rule "marker arrives"
    !stopped & arrival.kind = NO_ARRIVAL & MARKER_DEPTH - marker_count >= markers_in_flight() + 1
    & (m = COLUMNS -> (stream_frame < FRAMES-1 & !frame_end_pending))
    & (m < COLUMNS -> m > stream_marker)
  ==>
  begin
    arrival.kind := MARKER_ARRIVES;
    arrival.marker := m;
    arrival.frame := stream_frame;
    if m = COLUMNS then
      m_last := 0;
      stream_marker := 0;
      stream_frame := stream_frame + 1;
      frame_end_pending := true;
    else
      m_last := m;
      stream_marker := m;
    end;
  end;
end;

rule "input stops"
  !stopped
==>
begin
  stopped := true;
end;

-- insert engine
rule "marker enters the marker queue"
  arrival.kind = MARKER_ARRIVES
==>
begin
  assert marker_count < MARKER_DEPTH "marker arrives at a full marker queue";
  markers[marker_count].marker := arrival.marker;
  markers[marker_count].frame := arrival.frame;
  marker_count := marker_count + 1;
  clear_arrival();
end;

rule "replay issues"
  engine = ENGINE_IDLE & oldest_ready() != 0
==>
var i: 0..REPLAY_DEPTH-1;
var p: point_t;
begin
  i := oldest_ready() - 1;
  p := replay[i].point;
  if table_match(p) != 0 then
    remove_replay(i);
  else
    replay[i].reading := true;
  end;
  start(p, false);
end;

rule "new point issues or waits"
  engine = ENGINE_IDLE & oldest_ready() = 0 & arrival.kind = POINT_ARRIVES
==>
var p: point_t;
begin
  p := arrival.point;
  p.epoch := marker_count;
  pending[marker_count] := pending[marker_count] + 1;
  clear_arrival();
  if owned(p) & can_start(p) then
    start(p, true);
  else
    push_replay(p);
  end;
end;

rule "engine takes the bank reply"
  reply.kind != NO_REPLY
==>
var i: 0..TABLE_DEPTH;
begin
  assert engine = ENGINE_READING "bank reply while no read is outstanding";
  if reply.kind = READ_GRANT then
    i := table_free();
    assert i != 0 "no free in-flight entry";
    table[i-1].valid := true;
    table[i-1].point := issuing;
    table[i-1].word := insert_depth(reply.word, issuing.depth);
    if !issuing_new then
      for j := 0 to REPLAY_DEPTH-1 do
        if j < replay_count then
          if replay[j].reading then remove_replay(j); end;
        end;
      end;
    end;
  else
    if issuing_new then
      push_replay(issuing);
    else
      for j := 0 to REPLAY_DEPTH-1 do
        if j < replay_count then replay[j].reading := false; end;
      end;
    end;
  end;
  engine := ENGINE_IDLE;
  undefine issuing;
  undefine issuing_new;
  undefine reply;
  reply.kind := NO_REPLY;
end;

ruleset i: 0..TABLE_DEPTH-1 do
  rule "update writes back"
    table[i].valid & write_request[bank_of(table[i].point.column)].kind = NO_REQUEST
  ==>
  var b: bank_t;
  begin
    b := bank_of(table[i].point.column);
    write_request[b].kind := INSERT_WRITE;
    write_request[b].slot := slot_of(table[i].point.column);
    write_request[b].absolute := absolute(table[i].point.frame, table[i].point.column);
    write_request[b].word := table[i].word;
    write_request[b].epoch := table[i].point.epoch;
    undefine table[i];
    table[i].valid := false;
  end;
end;

rule "slot handed to the next column"
  handoff.valid
==>
begin
  assert retiring[handoff.slot] "hand-off of a slot that is not being cleared";
  tag[handoff.slot] := handoff.column;
  tag_frame[handoff.slot] := handoff.frame_bit;
  retiring[handoff.slot] := false;
  if handoff.column = SLOTS-1 then frame_end_pending := false; end;
  undefine handoff;
  handoff.valid := false;
end;

-- marker queue
rule "marker executes"
  marker_count > 0 & pending[0] = 0 & !execute.valid
==>
begin
  alias mk: markers[0] do
    execute.valid := true;
    if mk.marker = COLUMNS then
      execute.allow := absolute(mk.frame, 0) + COLUMNS;
    elsif absolute(mk.frame, mk.marker - 1) > retire_allow then
      execute.allow := absolute(mk.frame, mk.marker - 1);
    else
      execute.allow := retire_allow;
    end;
  end;
  for i := 0 to MARKER_DEPTH-2 do markers[i] := markers[i+1]; end;
  undefine markers[MARKER_DEPTH-1];
  marker_count := marker_count - 1;
  shift_epochs();
end;

-- retire engine
rule "retire takes a new target"
  execute.valid
==>
begin
  assert execute.allow >= retire_allow "retire target moves back";
  retire_allow := execute.allow;
  undefine execute;
  execute.valid := false;
end;

rule "retire starts a column"
  retire = RETIRE_IDLE & retire_next < retire_allow
    & retire_request[bank_of(retire_next % COLUMNS)].kind = NO_REQUEST
    & retire_request[bank_of((retire_next + 1) % COLUMNS)].kind = NO_REQUEST
==>
var c: column_t;
begin
  c := retire_next % COLUMNS;
  retiring[slot_of(c)] := true;
  retire_request[bank_of(c)].kind := RETIRE_READ;
  retire_request[bank_of(c)].slot := slot_of(c);
  retire_request[bank_of(c)].absolute := retire_next;
  retire_waits := 1;
  if c < COLUMNS-1 then
    retire_request[bank_of(c + 1)].kind := RETIRE_NEXT;
    retire_request[bank_of(c + 1)].slot := slot_of(c + 1);
    retire_request[bank_of(c + 1)].absolute := retire_next + 1;
    retire_waits := 2;
  end;
  retire := RETIRE_READING;
end;

ruleset b: bank_t do
  rule "retire takes a bank reply"
    retire_reply[b] != NO_RETIRE_REPLY
  ==>
  var c: column_t;
  begin
    assert retire = RETIRE_READING | retire = RETIRE_CLEARING "retire reply while nothing is outstanding";
    retire_reply[b] := NO_RETIRE_REPLY;
    retire_waits := retire_waits - 1;
    if retire_waits = 0 then
      c := retire_next % COLUMNS;
      if retire = RETIRE_READING then
        assert retire_request[bank_of(c)].kind = NO_REQUEST "clear meets a busy retire queue";
        retire_request[bank_of(c)].kind := RETIRE_CLEAR;
        retire_request[bank_of(c)].slot := slot_of(c);
        retire_request[bank_of(c)].absolute := retire_next;
        retire_waits := 1;
        retire := RETIRE_CLEARING;
      else
        retire := RETIRE_HANDOFF;
      end;
    end;
  end;
end;

rule "retire hands the slot on"
  retire = RETIRE_HANDOFF & !handoff.valid
==>
var c: column_t;
begin
  c := retire_next % COLUMNS;
  handoff.valid := true;
  handoff.slot := slot_of(c);
  handoff.column := (retire_next + SLOTS) % COLUMNS;
  handoff.frame_bit := ((retire_next + SLOTS) / COLUMNS) % 2;
  owner[slot_of(c)] := retire_next + SLOTS;
  retire_next := retire_next + 1;
  retire := RETIRE_IDLE;
end;

-- banks: insert write, then retire access, then insert read
ruleset b: bank_t do
  rule "bank writes"
    write_request[b].kind != NO_REQUEST
  ==>
  begin
    alias w: write_request[b] do
      assert w.kind = INSERT_WRITE "unexpected request on the write port";
      assert owner[w.slot] = w.absolute & !retiring[w.slot] "insert write to a slot it does not own";
      memory[w.slot] := w.word;
      commit(w.epoch);
    end;
    clear_request(write_request[b]);
  end;

  rule "bank serves retire"
    write_request[b].kind = NO_REQUEST & retire_request[b].kind != NO_REQUEST
    & retire_reply[b] = NO_RETIRE_REPLY
  ==>
  begin
    alias r: retire_request[b] do
      assert owner[r.slot] = r.absolute "retire access to a slot of another column";
      switch r.kind
      case RETIRE_READ:
        assert retiring[r.slot] "retire read of a column that is not retiring";
        assert memory[r.slot] = golden[r.absolute] "retired word differs from the accepted points";
        golden[r.absolute] := empty_word();
      case RETIRE_NEXT:
      case RETIRE_CLEAR:
        assert retiring[r.slot] "clear of a column that is not retiring";
        memory[r.slot] := empty_word();
      else
        error "unexpected request on the retire port";
      end;
    end;
    retire_reply[b] := RETIRE_DONE;
    clear_request(retire_request[b]);
  end;

  rule "bank answers a read"
    read_request[b].kind != NO_REQUEST & reply.kind = NO_REPLY
  ==>
  begin
    alias r: read_request[b] do
      assert r.kind = INSERT_READ "unexpected request on the read port";
      if write_request[b].kind != NO_REQUEST | retire_request[b].kind != NO_REQUEST then
        reply.kind := READ_DENY;
      else
        reply.kind := READ_GRANT;
        reply.word := memory[r.slot];
      end;
    end;
    clear_request(read_request[b]);
  end;
end;

rule "done"
  stopped & idle()
==>
begin
end;

startstate
begin
  m_last := 0;
  stream_marker := 0;
  stream_frame := 0;
  stream_points := 0;
  frame_end_pending := false;
  stopped := false;
  clear_arrival();
  engine := ENGINE_IDLE;
  undefine issuing;
  undefine issuing_new;
  undefine replay;
  replay_count := 0;
  for i := 0 to TABLE_DEPTH-1 do
    undefine table[i];
    table[i].valid := false;
  end;
  for s: slot_t do
    tag[s] := s;
    tag_frame[s] := 0;
    owner[s] := s;
    retiring[s] := false;
    memory[s] := empty_word();
  end;
  for a := 0 to FRAMES*COLUMNS-1 do golden[a] := empty_word(); end;
  for e: epoch_t do pending[e] := 0; end;
  undefine markers;
  marker_count := 0;
  retire := RETIRE_IDLE;
  retire_next := 0;
  retire_allow := 0;
  undefine retire_waits;
  for b: bank_t do
    clear_request(read_request[b]);
    clear_request(write_request[b]);
    clear_request(retire_request[b]);
    retire_reply[b] := NO_RETIRE_REPLY;
  end;
  undefine reply;
  reply.kind := NO_REPLY;
  undefine execute;
  execute.valid := false;
  undefine handoff;
  handoff.valid := false;
end;

invariant "one writer per pixel"
  forall i: 0..TABLE_DEPTH-1 do
    (table[i].valid -> write_request[bank_of(table[i].point.column)].kind = NO_REQUEST
                       | write_request[bank_of(table[i].point.column)].slot != slot_of(table[i].point.column))
    & forall j: 0..TABLE_DEPTH-1 do
        (i < j & table[i].valid & table[j].valid) -> slot_of(table[i].point.column) != slot_of(table[j].point.column)
      end
  end;

liveness "work drains once input stops"
  stopped & idle();
