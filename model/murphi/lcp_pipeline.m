-- Insert pipeline, cycle by cycle

const
  SLOTS: 2;
  COLUMNS: 4;
  ROWS: 2;
  BANKS: 2;
  LAYERS: 2;
  DEPTHS: 2;
  EMPTY: 3;
  FRAMES: 2;
  REPLAY_DEPTH: 2;
  MARKER_DEPTH: 2;
  BUDGET: 3;
  DRAIN_LIMIT: 100;
  LAST: 3;

type
  column_t: 0..COLUMNS-1;
  absolute_t: 0..FRAMES*COLUMNS+SLOTS;
  marker_t: 1..COLUMNS;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  depth_t: 1..DEPTHS;
  layer_t: 1..EMPTY;
  word_t: array [0..LAYERS-1] of layer_t;
  frame_t: 0..FRAMES-1;
  epoch_t: 0..MARKER_DEPTH;
  position_t: 1..LAST;
  distance_t: 0..LAST;
  kind_t: enum { NONE, POINT, MARKER };

  token_t: record
    kind: kind_t;
    column: column_t;
    row: row_t;
    depth: depth_t;
    marker: marker_t;
    frame: frame_t;
  end;

  entry_t: record
    column: column_t;
    row: row_t;
    depth: depth_t;
    frame: frame_t;
    epoch: epoch_t;
  end;

  operation_t: record
    valid: boolean;
    point: entry_t;
    base: word_t;
    distance: distance_t;
    result: word_t;
    drop: boolean;
  end;

  marker_entry_t: record
    marker: marker_t;
    frame: frame_t;
  end;

var
  -- input side
  head: token_t;
  stage: token_t;
  m_last: 0..COLUMNS-1;
  env_marker: 0..COLUMNS-1;
  env_frame: frame_t;
  env_points: 0..BUDGET;
  frame_end_pending: boolean;
  stopped: boolean;

  -- insert engine
  replay: array [0..REPLAY_DEPTH-1] of entry_t;
  replay_count: 0..REPLAY_DEPTH;
  pipe: array [position_t] of operation_t;
  tag: array [slot_t] of column_t;
  tag_frame: array [slot_t] of 0..1;

  -- marker queue
  markers: array [0..MARKER_DEPTH-1] of marker_entry_t;
  marker_count: 0..MARKER_DEPTH;

  -- retire engine
  retire_next: absolute_t;
  retire_allow: absolute_t;
  retire_busy: boolean;
  retire_row: row_t;
  own_read: boolean;
  next_read: boolean;
  clear_write: boolean;

  -- banks and checks
  memory: array [slot_t] of array [row_t] of word_t;
  golden: array [0..FRAMES*COLUMNS-1] of array [row_t] of word_t;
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
function bank_of(c: column_t; r: row_t): bank_t;
begin
  return (c + r) % BANKS;
end;

function slot_of(c: column_t): slot_t;
begin
  return c % SLOTS;
end;

function absolute(f: frame_t; c: column_t): absolute_t;
begin
  return f * COLUMNS + c;
end;

-- window at the cull stage
function in_window(m: 0..COLUMNS-1; c: column_t): boolean;
var b: 0..COLUMNS;
begin
  if m > 0 then b := m - 1; else b := 0; end;
  return c >= b & c < b + SLOTS;
end;

function accepted(c: column_t): boolean;
begin
  return in_window(m_last, c);
end;

function owned(p: entry_t): boolean;
begin
  return tag[slot_of(p.column)] = p.column & tag_frame[slot_of(p.column)] = p.frame % 2;
end;

-- youngest update ahead to the same pixel
function match_distance(p: entry_t): distance_t;
begin
  for d := 1 to LAST do
    if pipe[d].valid & pipe[d].point.column = p.column & pipe[d].point.row = p.row then
      return d;
    end;
  end;
  return 0;
end;

function retire_bank_busy(b: bank_t): boolean;
var c: column_t;
begin
  if !retire_busy then return false; end;
  c := retire_next % COLUMNS;
  if (own_read | clear_write) & bank_of(c, retire_row) = b then return true; end;
  if next_read & bank_of(c + 1, retire_row) = b then return true; end;
  return false;
end;

function write_bank_busy(b: bank_t): boolean;
begin
  return pipe[LAST].valid & !pipe[LAST].drop
       & bank_of(pipe[LAST].point.column, pipe[LAST].point.row) = b;
end;

-- an operation issues when it forwards or its bank is free
function can_issue(p: entry_t): boolean;
var b: bank_t;
begin
  if !owned(p) then return false; end;
  if match_distance(p) != 0 then return true; end;
  b := bank_of(p.column, p.row);
  return !write_bank_busy(b) & !retire_bank_busy(b);
end;

function points_in_flight(): 0..1;
begin
  if stage.kind = POINT then return 1; else return 0; end;
end;

function markers_in_flight(): 0..1;
begin
  if stage.kind = MARKER then return 1; else return 0; end;
end;

function admit_ok(): boolean;
begin
  if head.kind = NONE then return false; end;
  if marker_count = MARKER_DEPTH then return false; end;
  if head.kind = POINT then
    return REPLAY_DEPTH - replay_count >= points_in_flight() + 1;
  end;
  if head.marker = COLUMNS & frame_end_pending then return false; end;
  return MARKER_DEPTH - marker_count >= markers_in_flight() + 1;
end;

function pending(e: epoch_t): boolean;
begin
  for i := 0 to REPLAY_DEPTH-1 do
    if i < replay_count & replay[i].epoch = e then return true; end;
  end;
  for d := 1 to LAST do
    if pipe[d].valid & !pipe[d].drop & pipe[d].point.epoch = e then return true; end;
  end;
  return false;
end;

function idle(): boolean;
begin
  return head.kind = NONE & stage.kind = NONE & replay_count = 0
       & !pipe[1].valid & !pipe[2].valid & !pipe[3].valid
       & marker_count = 0 & !retire_busy & retire_next >= retire_allow;
end;

procedure clear_token(var t: token_t);
begin
  undefine t;
  t.kind := NONE;
end;

procedure push_replay(p: entry_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count] := p;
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

-- one clock cycle
procedure clock();
var issue: entry_t;
var issuing: boolean;
var from_replay: boolean;
var new_point: boolean;
var fresh: entry_t;
var d: distance_t;
var b: bank_t;
var c: column_t;
var s: slot_t;
var read_value: word_t;
var write_bank: boolean;
var retire_wants: array [bank_t] of boolean;
begin
  -- take the new point past the cull stage
  new_point := false;
  undefine fresh;
  if stage.kind = POINT then
    if accepted(stage.column) then
      fresh.column := stage.column;
      fresh.row := stage.row;
      fresh.depth := stage.depth;
      fresh.frame := stage.frame;
      fresh.epoch := marker_count;
      golden[absolute(stage.frame, stage.column)][stage.row]
        := insert_depth(golden[absolute(stage.frame, stage.column)][stage.row], stage.depth);
      new_point := true;
    end;
  elsif stage.kind = MARKER then
    if stage.marker = COLUMNS then m_last := 0; else m_last := stage.marker; end;
    assert marker_count < MARKER_DEPTH "marker arrives at a full marker queue";
    markers[marker_count].marker := stage.marker;
    markers[marker_count].frame := stage.frame;
    marker_count := marker_count + 1;
  end;

  -- select the operation to issue
  issuing := false;
  from_replay := false;
  undefine issue;
  for i := 0 to REPLAY_DEPTH-1 do
    if !issuing & i < replay_count then
      if can_issue(replay[i]) then
        issue := replay[i];
        issuing := true;
        from_replay := true;
        remove_replay(i);
      end;
    end;
  end;
  if new_point then
    if !issuing & can_issue(fresh) then
      issue := fresh;
      issuing := true;
    else
      push_replay(fresh);
    end;
  end;

  -- forward into the issuing operation and drop the older write
  d := 0;
  if issuing then
    assert owner[slot_of(issue.column)] = absolute(issue.frame, issue.column)
      & !retiring[slot_of(issue.column)] "point issues into a slot it does not own";
    d := match_distance(issue);
    if d != 0 then
      pipe[d].drop := true;
    end;
  end;

  -- capture results from the write stage
  if pipe[2].valid & pipe[2].distance = 1 then
    pipe[2].base := pipe[3].result;
  end;
  if pipe[1].valid & pipe[1].distance = 2 then
    pipe[1].base := pipe[3].result;
  end;
  if issuing & d = 3 then
    read_value := pipe[3].result;
  end;

  -- insert the depth
  if pipe[2].valid then
    pipe[2].result := insert_depth(pipe[2].base, pipe[2].point.depth);
  end;

  -- bank schedule: insert write, retire access, insert read
  for bank: bank_t do retire_wants[bank] := retire_bank_busy(bank); end;
  for bank: bank_t do
    write_bank := write_bank_busy(bank);
    if write_bank then
      alias op: pipe[LAST] do
        s := slot_of(op.point.column);
        assert owner[s] = absolute(op.point.frame, op.point.column) & !retiring[s]
          "insert write to a slot it does not own";
        memory[s][op.point.row] := op.result;
      end;
    elsif retire_busy then
      c := retire_next % COLUMNS;
      s := slot_of(c);
      if (own_read | clear_write) & bank_of(c, retire_row) = bank then
        if own_read then
          assert memory[s][retire_row] = golden[retire_next][retire_row]
            "retired word differs from the accepted points";
          golden[retire_next][retire_row] := empty_word();
          own_read := false;
        else
          memory[s][retire_row] := empty_word();
          clear_write := false;
        end;
      elsif next_read & bank_of(c + 1, retire_row) = bank then
        next_read := false;
      end;
    end;
    if issuing & d = 0 & bank_of(issue.column, issue.row) = bank then
      assert !write_bank & !retire_wants[bank] "insert read meets a busy bank";
      read_value := memory[slot_of(issue.column)][issue.row];
    end;
  end;

  -- advance the insert pipeline
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  if issuing then
    pipe[1].valid := true;
    pipe[1].point := issue;
    pipe[1].base := read_value;
    pipe[1].distance := d;
    undefine pipe[1].result;
    pipe[1].drop := false;
  else
    undefine pipe[1];
    pipe[1].valid := false;
  end;
  if !pipe[3].valid then
    undefine pipe[3];
    pipe[3].valid := false;
  end;

  -- advance the retire engine
  if retire_busy & !own_read & !next_read & !clear_write then
    if retire_row < ROWS-1 then
      retire_row := retire_row + 1;
      own_read := true;
      next_read := retire_next % COLUMNS < COLUMNS-1;
      clear_write := true;
    else
      s := slot_of(retire_next % COLUMNS);
      tag[s] := (retire_next + SLOTS) % COLUMNS;
      tag_frame[s] := ((retire_next + SLOTS) / COLUMNS) % 2;
      owner[s] := retire_next + SLOTS;
      retiring[s] := false;
      if retire_next % COLUMNS = COLUMNS-1 then frame_end_pending := false; end;
      retire_next := retire_next + 1;
      retire_busy := false;
      undefine retire_row;
      undefine own_read;
      undefine next_read;
      undefine clear_write;
    end;
  elsif !retire_busy & retire_next < retire_allow then
    retiring[slot_of(retire_next % COLUMNS)] := true;
    retire_busy := true;
    retire_row := 0;
    own_read := true;
    next_read := retire_next % COLUMNS < COLUMNS-1;
    clear_write := true;
  end;

  -- execute the oldest marker once its points have committed
  if marker_count > 0 then
    if !pending(0) then
      alias mk: markers[0] do
        if mk.marker = COLUMNS then
          retire_allow := absolute(mk.frame, 0) + COLUMNS;
        elsif mk.marker >= 2 & absolute(mk.frame, mk.marker - 1) > retire_allow then
          retire_allow := absolute(mk.frame, mk.marker - 1);
        end;
      end;
      for i := 0 to MARKER_DEPTH-2 do markers[i] := markers[i+1]; end;
      undefine markers[MARKER_DEPTH-1];
      marker_count := marker_count - 1;
      for i := 0 to REPLAY_DEPTH-1 do
        if i < replay_count then replay[i].epoch := replay[i].epoch - 1; end;
      end;
      for p: position_t do
        if pipe[p].valid then
          if pipe[p].point.epoch > 0 then pipe[p].point.epoch := pipe[p].point.epoch - 1; end;
        end;
      end;
    end;
  end;
end;

-- clock edge with the word offered at the input FIFO
procedure cycle(kind: kind_t; c: column_t; r: row_t; d: depth_t);
var admitted: boolean;
begin
  admitted := admit_ok();
  clock();

  -- move the input FIFO
  if admitted then
    if head.kind = MARKER & head.marker = COLUMNS then frame_end_pending := true; end;
    stage := head;
    clear_token(head);
  else
    clear_token(stage);
  end;
  if head.kind = NONE & kind != NONE then
    head.kind := kind;
    head.frame := env_frame;
    if kind = POINT then
      head.column := c;
      head.row := r;
      head.depth := d;
      env_points := env_points + 1;
    else
      head.marker := env_marker + 1;
      if env_marker + 1 = COLUMNS then
        env_marker := 0;
        env_frame := env_frame + 1;
      else
        env_marker := env_marker + 1;
      end;
    end;
  end;
end;

rule "cycle without input"
  !stopped
==>
begin
  cycle(NONE, 0, 0, 1);
end;

ruleset c: column_t; r: row_t; d: depth_t do
  rule "cycle with a point"
    !stopped & env_points < BUDGET & in_window(env_marker, c) & (head.kind = NONE | admit_ok())
  ==>
  begin
    cycle(POINT, c, r, d);
  end;
end;

-- markers come one per column, in order
rule "cycle with a marker"
  !stopped & (env_marker + 1 < COLUMNS | env_frame < FRAMES-1) & (head.kind = NONE | admit_ok())
==>
begin
  cycle(MARKER, 0, 0, 1);
end;

-- Run the clock without input from this state and check that every point and
-- marker is finished. The drained state is kept, so the stopped states stay few.
rule "input stops and the work drains"
  !stopped
==>
var cycles: 0..DRAIN_LIMIT;
begin
  stopped := true;
  cycles := 0;
  while !idle() & cycles < DRAIN_LIMIT do
    cycle(NONE, 0, 0, 1);
    cycles := cycles + 1;
  end;
  assert idle() "work does not drain once input stops";
end;

startstate
begin
  clear_token(head);
  clear_token(stage);
  m_last := 0;
  env_marker := 0;
  env_frame := 0;
  env_points := 0;
  frame_end_pending := false;
  stopped := false;
  undefine replay;
  replay_count := 0;
  for p: position_t do
    undefine pipe[p];
    pipe[p].valid := false;
  end;
  for s: slot_t do
    tag[s] := s;
    tag_frame[s] := 0;
    owner[s] := s;
    retiring[s] := false;
    for r: row_t do memory[s][r] := empty_word(); end;
  end;
  for a := 0 to FRAMES*COLUMNS-1 do
    for r: row_t do golden[a][r] := empty_word(); end;
  end;
  undefine markers;
  marker_count := 0;
  retire_next := 0;
  retire_allow := 0;
  retire_busy := false;
  undefine retire_row;
  undefine own_read;
  undefine next_read;
  undefine clear_write;
end;

invariant "one writer per pixel"
  forall i: position_t do forall j: position_t do
    (i < j & pipe[i].valid & pipe[j].valid & !pipe[i].drop & !pipe[j].drop)
    -> !(slot_of(pipe[i].point.column) = slot_of(pipe[j].point.column)
         & pipe[i].point.row = pipe[j].point.row)
  end end;
