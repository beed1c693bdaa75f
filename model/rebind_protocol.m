-- ============================================================================
-- rebind_protocol.m : rebind batch messages between controller and slices
-- ============================================================================

-- Every rule is one clock tick of the whole system. The host, the switch and
-- the start of the batch are the free inputs of a tick.

const
  SLICES:     2;
  BINDINGS:   2;
  RECORDS:    2;
  REQUESTS:   2;
  RB_DELAY:   2;
  ISS_DELAY:  2;
  WAIT_TICKS: 4;

  -- Broken rule for the failure runs, 0 for none
  --   1 no bank-bit check in cycle 6
  --   2 no wait between hold and drain
  --   3 no catch-up
  --   4 replay without squash of younger requests
  --   5 commit leaves the held flags set
  FAULT: 0;

type
  slice_t:   0..SLICES-1;
  binding_t: 0..BINDINGS-1;
  record_t:  0..RECORDS-1;
  index_t:   0..RECORDS;
  value_t:   0..RECORDS;
  request_t: 0..REQUESTS-1;
  seq_t:     0..REQUESTS;
  bank_t:    0..1;
  count_t:   0..REQUESTS;
  timer_t:   0..WAIT_TICKS;
  return_t:  0..SLICES*BINDINGS;
  choice_t:  0..BINDINGS;

  phase_t: enum { IDLE, STAGE, HOLD, WAIT, DRAIN, COMMIT, CATCHUP, DONE };
  op_t:    enum { RB_WRITE, RB_HOLD, RB_COMMIT };
  view_t:  enum { V_STAGE, V_HOLD, V_COMMITTED };

  rb_t: record
    valid:   boolean;
    op:      op_t;
    binding: binding_t;
    value:   value_t;
  end;

  lookup_t: record
    valid:   boolean;
    seq:     request_t;
    binding: binding_t;
    bank:    bank_t;
    value:   value_t;
    held:    boolean;
  end;

  issue_t: record
    valid:   boolean;
    binding: binding_t;
  end;

  slice_state_t: record
    active:   bank_t;
    bank:     array [bank_t] of array [binding_t] of value_t;
    held:     array [binding_t] of boolean;
    view:     view_t;
    target:   array [request_t] of binding_t;
    accepted: seq_t;
    grant:    seq_t;
    decided:  seq_t;
    banked:   lookup_t;
    read:     lookup_t;
    rb:       array [0..RB_DELAY-1] of rb_t;
    iss:      array [0..ISS_DELAY-1] of issue_t;
  end;

var
  slice:       array [slice_t] of slice_state_t;
  phase:       phase_t;
  index:       index_t;
  timer:       timer_t;
  poll_valid:  boolean;
  poll_equal:  boolean;
  iss_count:   array [slice_t] of array [binding_t] of count_t;
  cpl_count:   array [slice_t] of array [binding_t] of count_t;
  owed:        array [slice_t] of array [binding_t] of count_t;
  rec_slice:   array [record_t] of slice_t;
  rec_binding: array [record_t] of binding_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function final_value(s: slice_t; b: binding_t): value_t;
var v: value_t;
begin
  v := 0;
  for r: record_t do
    if rec_slice[r] = s & rec_binding[r] = b then
      v := r + 1;
    end;
  end;
  return v;
end;

function has_record(s: slice_t; b: binding_t): boolean;
begin
  return exists r: record_t do rec_slice[r] = s & rec_binding[r] = b end;
end;

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure send(s: slice_t; op: op_t; b: binding_t; v: value_t);
begin
  assert !slice[s].rb[RB_DELAY-1].valid "two rebind operations in one tick";
  slice[s].rb[RB_DELAY-1].valid   := true;
  slice[s].rb[RB_DELAY-1].op      := op;
  slice[s].rb[RB_DELAY-1].binding := b;
  slice[s].rb[RB_DELAY-1].value   := v;
end;

-- ----------------------------------------------------------------------------
-- Controller sequencer
-- ----------------------------------------------------------------------------

procedure sequencer(start: boolean);
var r: record_t;
begin
  switch phase
  case IDLE:
    if start then
      phase := STAGE;
      index := 0;
    end;

  case STAGE:
    r := index;
    send(rec_slice[r], RB_WRITE, rec_binding[r], r + 1);
    if index = RECORDS - 1 then
      phase := HOLD;
      index := 0;
    else
      index := index + 1;
    end;

  case HOLD:
    r := index;
    send(rec_slice[r], RB_HOLD, rec_binding[r], 0);
    if index = RECORDS - 1 then
      index := 0;
      if FAULT = 2 | WAIT_TICKS = 0 then
        phase := DRAIN;
      else
        phase := WAIT;
        timer := WAIT_TICKS;
      end;
    else
      index := index + 1;
    end;

  case WAIT:
    timer := timer - 1;
    if timer = 0 then
      undefine timer;
      phase := DRAIN;
    end;

  case DRAIN:
    r := index;
    if poll_valid then
      if poll_equal then
        if index = RECORDS - 1 then
          undefine index;
          phase := COMMIT;
        else
          index := index + 1;
        end;
      end;
      poll_valid := false;
      undefine poll_equal;
    else
      -- The poll reads both counters now and answers next tick
      poll_valid := true;
      poll_equal := iss_count[rec_slice[r]][rec_binding[r]]
                  = cpl_count[rec_slice[r]][rec_binding[r]];
    end;

  case COMMIT:
    for s: slice_t do
      send(s, RB_COMMIT, 0, 0);
    end;
    if FAULT = 3 then
      phase := DONE;
    else
      phase := CATCHUP;
      index := 0;
    end;

  case CATCHUP:
    r := index;
    send(rec_slice[r], RB_WRITE, rec_binding[r], r + 1);
    if index = RECORDS - 1 then
      undefine index;
      phase := DONE;
    else
      index := index + 1;
    end;

  case DONE:
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice lookup, cycles 4 to 6
-- ----------------------------------------------------------------------------

procedure lookup(s: slice_t);
var
  replay:  boolean;
  checked: lookup_t;
  b:       binding_t;
begin
  alias sl: slice[s] do

  -- Cycle 6: held and bank checks
  replay := false;
  checked := sl.read;
  if checked.valid then
    if checked.held | (FAULT != 1 & checked.bank != sl.active) then
      replay := true;
    else
      b := checked.binding;
      assert checked.seq = sl.decided "decision out of request order";
      if sl.view = V_COMMITTED then
        assert checked.value = final_value(s, b) "old entry used after the commit";
      else
        assert checked.value = 0 "new entry used before the commit";
      end;
      sl.decided := sl.decided + 1;
      owed[s][b] := owed[s][b] + 1;
      sl.iss[ISS_DELAY-1].valid := true;
      sl.iss[ISS_DELAY-1].binding := b;
    end;
  end;

  -- Replay rewinds the port to the checked request
  if replay then
    sl.grant := checked.seq;
    if FAULT = 4 then
      clear_lookup(sl.read);
    else
      clear_lookup(sl.read);
      clear_lookup(sl.banked);
    end;
  end;

  -- Cycle 5: entry of the chosen bank and held flag
  if !replay | FAULT = 4 then
    if sl.banked.valid then
      sl.read := sl.banked;
      sl.read.value := sl.bank[sl.banked.bank][sl.banked.binding];
      sl.read.held  := sl.held[sl.banked.binding];
    else
      clear_lookup(sl.read);
    end;
  end;

  -- Cycle 4: grant and bank bit
  if !replay & sl.grant < sl.accepted then
    sl.banked.valid   := true;
    sl.banked.seq     := sl.grant;
    sl.banked.binding := sl.target[sl.grant];
    sl.banked.bank    := sl.active;
    undefine sl.banked.value;
    undefine sl.banked.held;
    sl.grant := sl.grant + 1;
  elsif !replay | FAULT = 4 then
    clear_lookup(sl.banked);
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Slice rebind port, applied at the end of the tick
-- ----------------------------------------------------------------------------

procedure apply(s: slice_t; m: rb_t);
begin
  alias sl: slice[s] do
  if m.valid then
    switch m.op
    case RB_WRITE:
      assert sl.view != V_HOLD "shadow write while bindings are held";
      sl.bank[1 - sl.active][m.binding] := m.value;

    case RB_HOLD:
      assert sl.view != V_COMMITTED "hold after the commit";
      assert sl.bank[1 - sl.active][m.binding] = final_value(s, m.binding)
        "hold before the record is staged";
      sl.view := V_HOLD;
      sl.held[m.binding] := true;

    case RB_COMMIT:
      for b: binding_t do
        if has_record(s, b) then
          assert owed[s][b] = 0 "commit with decisions outstanding";
          assert sl.held[b] "commit of a binding that is not held";
        end;
      end;
      sl.active := 1 - sl.active;
      if FAULT != 5 then
        for b: binding_t do
          sl.held[b] := false;
        end;
      end;
      sl.view := V_COMMITTED;
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One tick
-- ----------------------------------------------------------------------------

procedure tick(start: boolean; request0, request1: choice_t; ret: return_t);
var
  arriving: array [slice_t] of rb_t;
  s:        slice_t;
  b:        binding_t;
begin
  -- Switch returns one completion report
  if ret < SLICES * BINDINGS then
    s := ret / BINDINGS;
    b := ret % BINDINGS;
    owed[s][b] := owed[s][b] - 1;
    cpl_count[s][b] := cpl_count[s][b] + 1;
  end;

  -- Issue events reach the counters, rebind operations reach the slices
  for t: slice_t do
    if slice[t].iss[0].valid then
      iss_count[t][slice[t].iss[0].binding] := iss_count[t][slice[t].iss[0].binding] + 1;
    end;
    for i := 0 to ISS_DELAY - 2 do
      slice[t].iss[i] := slice[t].iss[i+1];
    end;
    undefine slice[t].iss[ISS_DELAY-1];
    slice[t].iss[ISS_DELAY-1].valid := false;

    arriving[t] := slice[t].rb[0];
    for i := 0 to RB_DELAY - 2 do
      slice[t].rb[i] := slice[t].rb[i+1];
    end;
    undefine slice[t].rb[RB_DELAY-1];
    slice[t].rb[RB_DELAY-1].valid := false;
  end;

  sequencer(start);

  -- Host requests
  if request0 < BINDINGS then
    slice[0].target[slice[0].accepted] := request0;
    slice[0].accepted := slice[0].accepted + 1;
  end;
  if request1 < BINDINGS then
    slice[1].target[slice[1].accepted] := request1;
    slice[1].accepted := slice[1].accepted + 1;
  end;

  for t: slice_t do
    lookup(t);
  end;

  for t: slice_t do
    apply(t, arriving[t]);
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset start: boolean; request0: choice_t; request1: choice_t; ret: return_t do
  rule "tick"
    (!start | phase = IDLE) &
    (request0 = BINDINGS | slice[0].accepted < REQUESTS) &
    (request1 = BINDINGS | slice[1].accepted < REQUESTS) &
    (ret = SLICES * BINDINGS | owed[ret / BINDINGS][ret % BINDINGS] > 0)
  ==>
    tick(start, request0, request1, ret);
  end;
end;

ruleset s0: slice_t; b0: binding_t; s1: slice_t; b1: binding_t do
  startstate "records"
    undefine slice;
    for s: slice_t do
      slice[s].active := 0;
      for b: binding_t do
        slice[s].bank[0][b] := 0;
        slice[s].bank[1][b] := 0;
        slice[s].held[b] := false;
        iss_count[s][b] := 0;
        cpl_count[s][b] := 0;
        owed[s][b] := 0;
      end;
      slice[s].view := V_STAGE;
      slice[s].accepted := 0;
      slice[s].grant := 0;
      slice[s].decided := 0;
      slice[s].banked.valid := false;
      slice[s].read.valid := false;
      for i := 0 to RB_DELAY - 1 do
        slice[s].rb[i].valid := false;
      end;
      for i := 0 to ISS_DELAY - 1 do
        slice[s].iss[i].valid := false;
      end;
    end;
    phase := IDLE;
    undefine index;
    undefine timer;
    poll_valid := false;
    undefine poll_equal;
    rec_slice[0] := s0;
    rec_binding[0] := b0;
    rec_slice[1] := s1;
    rec_binding[1] := b1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "banks equal and the record in force after catch-up"
  (phase = DONE & forall s: slice_t do forall i: 0..RB_DELAY-1 do !slice[s].rb[i].valid end end)
  -> forall s: slice_t do forall b: binding_t do
       slice[s].bank[0][b] = final_value(s, b) & slice[s].bank[1][b] = final_value(s, b)
     end end;

liveness "batch ends and every request is decided"
  phase = DONE & forall s: slice_t do slice[s].decided = REQUESTS end;
