-- one context bank of ctx_engine, one step per clock cycle

const
  ROWS: 2;
  VERSIONS: 3;
  WAIT_LIMIT: 4;
  STRIP_RESET_CYCLES: 3;

type
  row_t: 0..ROWS-1;

  -- row 0 is a connection of link 0 and row 1 one of link 2; the post and
  -- configuration port reaches both. Row 0 holds a version that every
  -- accepted operation advances, ZERO is the reset value and GARBAGE what a
  -- macro holds at power-up or after March. Row 1 is only an address that
  -- the forwarding compare must tell apart.
  value_t: 0..VERSIONS+1;

  source_t: enum {TX0, RX0, TX2, RX2, P5};
  slot_t: 0..4;
  wait_t: 0..WAIT_LIMIT+1;
  choice_t: 0..ROWS;
  strip_count_t: 0..STRIP_RESET_CYCLES;

  requester_t: record
    pending: boolean;
    row: row_t;
    outstanding: boolean;
  end;

  stage_t: record
    valid: boolean;
    source: source_t;
    row: row_t;
    orphan: boolean;
    hit_w: boolean;
    hit_x: boolean;
    ram_ok: boolean;
    read: value_t;
    write: boolean;
    value: value_t;
  end;

const
  ZERO: VERSIONS;
  GARBAGE: VERSIONS+1;

var
  requester: array [source_t] of requester_t;
  last_grant: slot_t;
  stage_r: stage_t;
  stage_u: stage_t;
  stage_w: stage_t;
  forward_x: value_t;
  ram: value_t;
  context_valid: array [row_t] of boolean;
  reference: value_t;
  strip_reset: strip_count_t;
  waited_tx0: wait_t;
  waited_p5: wait_t;

function next_value(v: value_t): value_t;
begin
  if v = ZERO then
    return 0;
  end;
  return (v + 1) % VERSIONS;
end;

function slot_of(s: source_t): slot_t;
begin
  switch s
    case TX0: return 0;
    case RX0: return 1;
    case TX2: return 2;
    case RX2: return 3;
  else
    return 4;
  end;
end;

function in_strip(s: source_t): boolean;
begin
  return s = TX2 | s = RX2;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.valid := false;
  st.write := false;
end;

procedure clear_requester(var q: requester_t);
begin
  undefine q;
  q.pending := false;
  q.outstanding := false;
end;

-- a requester may raise its next request in the cycle of its response, and
-- link 2 from the first cycle after its reset
function may_request(s: source_t): boolean;
begin
  if in_strip(s) & strip_reset > 1 then
    return false;
  end;
  if requester[s].pending then
    return false;
  end;
  if !requester[s].outstanding then
    return true;
  end;
  return stage_u.valid & stage_u.source = s;
end;

procedure clear_bank();
begin
  for s: source_t do
    clear_requester(requester[s]);
  end;
  last_grant := 4;
  clear_stage(stage_r);
  clear_stage(stage_u);
  clear_stage(stage_w);
  undefine forward_x;
  for r: row_t do
    context_valid[r] := false;
  end;
  reference := ZERO;
  strip_reset := 0;
  waited_tx0 := 0;
  waited_p5 := 0;
end;

startstate "power-up"
  clear_bank();
  ram := GARBAGE;
end;

-- core reset: every flop of the bank and of the links restarts, the macro
-- keeps its rows and takes the write that is at its port
rule "core reset"
  true
==>
begin
  if stage_w.write & stage_w.row = 0 then
    ram := stage_w.value;
  end;
  clear_bank();
end;

rule "core reset after mbist"
  true
==>
begin
  clear_bank();
  ram := GARBAGE;
end;

-- accept stands for the data-dependent outcome of the operation in U: a
-- refused operation (no credit, sequence or room error, busy post) writes
-- nothing
ruleset c_tx0: boolean; c_rx0: boolean; c_tx2: boolean; c_rx2: boolean;
        c_p5: choice_t; strip_start: boolean; accept: boolean do
rule "clock"
  (accept | stage_u.valid) &
  (!c_tx0 | may_request(TX0)) &
  (!c_rx0 | may_request(RX0)) &
  (!c_tx2 | may_request(TX2)) &
  (!c_rx2 | may_request(RX2)) &
  (c_p5 = 0 | may_request(P5)) &
  (!strip_start | strip_reset = 0)
==>
var
  choice: array [source_t] of choice_t;
  granted: boolean;
  grant: source_t;
  slot: slot_t;
  input: value_t;
  new_value: value_t;
  next_r: stage_t;
  next_u: stage_t;
  next_w: stage_t;
begin
  choice[TX0] := c_tx0 ? 1 : 0;
  choice[RX0] := c_rx0 ? 1 : 0;
  choice[TX2] := c_tx2 ? 2 : 0;
  choice[RX2] := c_rx2 ? 2 : 0;
  choice[P5] := c_p5;

  -- stage A: round robin, starting after the last grant
  granted := false;
  undefine grant;
  for k := 1 to 5 do
    slot := (last_grant + k) % 5;
    for s: source_t do
      if !granted & slot_of(s) = slot & requester[s].pending then
        granted := true;
        grant := s;
      end;
    end;
  end;

  -- stage W: response to the requester that owns the operation
  if stage_w.valid then
    if stage_w.orphan then
      assert strip_reset > 0 "response of a reset link's operation after its reset";
    else
      assert requester[stage_w.source].outstanding "response without an operation";
      requester[stage_w.source].outstanding := false;
    end;
  end;

  -- stage U: the newest accepted update of the row wins, then the macro;
  -- stage W holds the update as if accepted either way
  if stage_u.valid & stage_u.row = 0 then
    if stage_u.hit_w & stage_w.write then
      input := stage_w.value;
    elsif stage_u.hit_x then
      input := forward_x;
    elsif stage_u.ram_ok then
      input := stage_u.read;
    else
      input := ZERO;
    end;
    assert input = reference "update read a stale context";
    new_value := next_value(input);
    if accept then
      reference := next_value(reference);
    end;
  end;

  -- stage R: compares against the two later stages, a cycle early
  clear_stage(next_u);
  if stage_r.valid then
    next_u := stage_r;
    next_u.hit_w := stage_u.valid & stage_u.row = stage_r.row;
    next_u.hit_x := stage_w.write & stage_w.row = stage_r.row;
    next_u.ram_ok := !next_u.hit_x & context_valid[stage_r.row];
    if next_u.ram_ok & stage_r.row = 0 then
      next_u.read := ram;
    end;
  end;

  clear_stage(next_w);
  next_w.write := false;
  if stage_u.valid then
    next_w.valid := true;
    next_w.source := stage_u.source;
    next_w.row := stage_u.row;
    next_w.orphan := stage_u.orphan;
    next_w.write := accept;
    if stage_u.row = 0 then
      next_w.value := new_value;
    end;
  end;

  -- the macro and the valid flag take the write of stage W; the macro
  -- returns the old row to a read of the same edge
  undefine forward_x;
  if stage_w.write then
    context_valid[stage_w.row] := true;
    if stage_w.row = 0 then
      ram := stage_w.value;
      forward_x := stage_w.value;
    end;
  end;

  clear_stage(next_r);
  if granted then
    assert !requester[grant].outstanding | (stage_w.valid & stage_w.source = grant) "second operation outstanding";
    next_r.valid := true;
    next_r.source := grant;
    next_r.row := requester[grant].row;
    next_r.orphan := false;
    requester[grant].pending := false;
    requester[grant].outstanding := true;
    undefine requester[grant].row;
    last_grant := slot_of(grant);
  end;

  stage_r := next_r;
  stage_u := next_u;
  stage_w := next_w;

  -- round robin bound, watched on one link slot and on the post and
  -- configuration slot
  if requester[TX0].pending then
    waited_tx0 := waited_tx0 + 1;
    assert waited_tx0 <= WAIT_LIMIT "link request waited past the round robin bound";
  else
    waited_tx0 := 0;
  end;
  if requester[P5].pending then
    waited_p5 := waited_p5 + 1;
    assert waited_p5 <= WAIT_LIMIT "post request waited past the round robin bound";
  else
    waited_p5 := 0;
  end;

  -- strip reset of link 2: its operations in flight lose their owner
  if strip_reset > 0 then
    strip_reset := strip_reset - 1;
  end;
  if strip_start then
    strip_reset := STRIP_RESET_CYCLES;
    clear_requester(requester[TX2]);
    clear_requester(requester[RX2]);
    if stage_r.valid & in_strip(stage_r.source) then
      stage_r.orphan := true;
    end;
    if stage_u.valid & in_strip(stage_u.source) then
      stage_u.orphan := true;
    end;
    if stage_w.valid & in_strip(stage_w.source) then
      stage_w.orphan := true;
    end;
  end;

  -- new requests, held until granted
  for s: source_t do
    if choice[s] > 0 & !(strip_start & in_strip(s)) then
      requester[s].pending := true;
      requester[s].row := choice[s] - 1;
    end;
  end;
end;
end;

invariant "idle bank holds the reference"
  (!stage_r.valid & !stage_u.valid & !stage_w.valid) ->
  ((context_valid[0] & ram = reference) | (!context_valid[0] & reference = ZERO));
