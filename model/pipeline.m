-- ============================================================================
-- pipeline.m : slice lookup and controller counter pipelines by cycle
-- ============================================================================

-- One rule is one clock cycle. Binding 0 is the batch binding and binding 1
-- shares its counter row (local port 0). Binding 2 is port 1 background
-- traffic, which may fill every grant slot forever; its counts and reports
-- are not tracked. Reports for other slices hold the lowest OTHER_ENTRIES
-- entries of completion stream 0 and one more of stream 1 for the whole run,
-- so that at the default sizes stream 1 has a single entry left.

const
  QUEUE:      5;     -- requests a port holds until they pass cycle 6
  REQUESTS:   2;     -- requests of port 0 over the run
  RB_DELAY:   3;     -- controller register, spine, slice input register
  ISS_DELAY:  2;     -- slice issue register, spine; then the counter A stage
  DEC_DELAY:  4;     -- decision to report in a controller queue entry, minimum
  WAIT_CYCLES: 5;    -- hold sent to drain start, the least that passes
  PATIENCE:   2;     -- idle slots awaited before a bubble (16 in the design)
  POLL_BOUND: 10;    -- PATIENCE + bubble round trip
  ENTRIES:    6;     -- queue entries per completion stream (CPL_DEPTH)
  OTHER_ENTRIES: 4;  -- stream 0 entries held for other slices
  STREAMS:    2;
  LIVE_CHECK: 1;     -- 0 makes the liveness property trivially true

  -- Broken rule for the failure runs, 0 for none
  --   1 no bank-bit check in cycle 6
  --   2 no forward in the counter pipeline
  --   3 wait of one cycle between hold and drain
  --   4 replay without squash of younger requests
  --   5 no poll bubble
  --   6 cpl_ready high with one entry free at the next edge
  FAULT: 0;

  -- Queue entry contents
  OTHER:      2;     -- report for another slice
  EMPTY:      3;

type
  port_t:    0..1;
  binding_t: 0..2;
  seq_t:     0..REQUESTS;
  bank_t:    0..1;
  fill_t:    0..QUEUE;
  count_t:   0..REQUESTS;
  byte_t:    0..REQUESTS+1;       -- REQUESTS+1 is the undefined read
  stream_t:  0..STREAMS-1;
  entry_t:   0..ENTRIES-1;
  choice_t:  0..2;                -- 2 is no request or no report
  report_t:  0..EMPTY;            -- binding 0 or 1, OTHER or EMPTY
  phase_t:   enum { IDLE, HOLD, WAIT, DRAIN, COMMIT, DONE };
  rb_op_t:   enum { RB_HOLD, RB_COMMIT };

  lookup_t: record
    valid:   boolean;
    port:    port_t;
    seq:     seq_t;
    binding: binding_t;
    bank:    bank_t;
    held:    boolean;
  end;

  issue_t: record
    valid:   boolean;
    port:    port_t;
    binding: binding_t;
  end;

  row_t: array [0..1] of byte_t;  -- bytes of binding 0 and 1

  update_t: record
    valid:   boolean;
    poll:    boolean;
    row:     port_t;
    add:     array [0..1] of count_t;
    forward: boolean;
    data:    row_t;
  end;

  check_t: record
    valid:   boolean;
    binding: 0..1;
    rank:    0..STREAMS-1;
  end;

  rb_t: record
    valid: boolean;
    op:    rb_op_t;
  end;

var
  -- Slice
  active:   bank_t;
  held:     boolean;                         -- held flag of binding 0
  turn:     port_t;                          -- port owning the next slot
  target:   array [0..QUEUE-1] of 0..1;      -- port 0 queue, oldest first
  fill:     array [port_t] of fill_t;        -- requests in the queue
  granted:  array [port_t] of fill_t;        -- of which in the pipeline
  head:     seq_t;                           -- port 0 sequence of the oldest
  offered:  count_t;                         -- port 0 requests accepted
  stage3:   lookup_t;
  stage4:   lookup_t;
  stage5:   lookup_t;
  stage6:   lookup_t;
  rb:       array [0..RB_DELAY-1] of rb_t;
  bubble:   array [0..RB_DELAY-1] of boolean;

  -- Controller issue counters
  issue_line: array [0..ISS_DELAY-1] of issue_t;
  iss_a:      update_t;
  iss_b:      update_t;
  iss_mem:    row_t;                         -- row 0 of the issue macro
  iss_last:   row_t;

  -- Controller completion queues and counters
  entry:      array [stream_t] of array [entry_t] of report_t;
  fresh:      array [stream_t] of 0..ENTRIES;  -- entry written at the last edge
  ready:      array [stream_t] of boolean;
  check:      array [stream_t] of check_t;   -- K2
  outstanding: 0..REQUESTS;
  next_stream: stream_t;                     -- round robin of C1
  next_entry: array [stream_t] of entry_t;
  cpl_a:      update_t;
  cpl_b:      update_t;
  cpl_mem:    row_t;
  cpl_last:   row_t;
  cpl_c1:     boolean;                       -- C1 chose row 0
  cpl_c1_poll: boolean;
  cpl_pick:   choice_t;                      -- binding C2 counts for the pick

  -- Sequencer
  phase:      phase_t;
  timer:      0..WAIT_CYCLES;
  want_iss:   boolean;
  want_cpl:   boolean;
  wait_iss:   0..2*PATIENCE-1;
  wait_cpl:   0..PATIENCE;
  result_iss: byte_t;
  result_cpl: byte_t;
  got_iss:    boolean;
  got_cpl:    boolean;

  -- Ghost state
  dec_line:   array [0..DEC_DELAY-1] of 0..2;  -- port 0 decisions on the way out, 2 none
  owed:       array [0..1] of count_t;         -- at the switch
  issued:     array [0..1] of count_t;
  iss_seen:   array [0..1] of count_t;
  cpl_seen:   array [0..1] of count_t;
  accepted:   array [0..1] of count_t;
  drained:    boolean;
  committed:  boolean;
  poll_age:   0..POLL_BOUND+1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_update(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

function undefined_read(): row_t;
var r: row_t;
begin
  r[0] := REQUESTS + 1;
  r[1] := REQUESTS + 1;
  return r;
end;

-- ----------------------------------------------------------------------------
-- Counter read-modify-write, stage B: forward or read data, add, write
-- ----------------------------------------------------------------------------

procedure counter_b(var u: update_t; var mem: row_t; var last: row_t;
                    var seen: array [0..1] of count_t; var result: byte_t;
                    var got: boolean);
var value: row_t;
begin
  if u.valid & u.row = 0 then
    if u.forward & FAULT != 2 then
      value := last;
    else
      value := u.data;
    end;
    for k := 0 to 1 do
      assert value[k] <= REQUESTS "undefined counter data used";
      assert value[k] = seen[k] "counter update lost or doubled";
      value[k] := value[k] + u.add[k];
      seen[k] := seen[k] + u.add[k];
    end;
    mem := value;
    last := value;
    if u.poll then
      result := value[0];
      got := true;
    end;
  end;
end;

-- Stage A: the macro read captures an undefined row when B writes it
procedure counter_a(var a: update_t; b: update_t; mem: row_t);
begin
  if a.valid then
    a.forward := b.valid & b.row = a.row;
    if a.forward then
      a.data := undefined_read();
    else
      a.data := mem;
    end;
    if a.row = 1 then
      undefine a.data;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

procedure cycle(request0: choice_t; request1: boolean; start: boolean;
                report0: choice_t; report1: choice_t);
var
  replay:      boolean;
  replay_port: port_t;
  arriving:    rb_t;
  bubble_now:  boolean;
  grant:       lookup_t;
  g:           port_t;
  can:         array [port_t] of boolean;
  c1_any:      boolean;
  merged:      array [0..1] of count_t;
  ranked:      0..STREAMS;
  iss_port0:   boolean;
  report:      array [stream_t] of choice_t;
  free:        0..ENTRIES;
  w:           stream_t;
  merge:       array [stream_t] of 0..ENTRIES;  -- ENTRIES for none
  pick:        0..STREAMS;                      -- STREAMS for none
  spare:       0..ENTRIES;
  urgent:      array [stream_t] of boolean;
  candidates:  array [stream_t] of boolean;
  pick_entry:  entry_t;
  lowest:      0..ENTRIES;
begin
  report[0] := report0;
  report[1] := report1;

  ---------------------------------------------------------------- counters
  -- Issue counter: A reads against the write of B, B writes, then shift
  iss_port0 := iss_a.valid & !iss_a.poll & iss_a.row = 0;
  counter_a(iss_a, iss_b, iss_mem);
  counter_b(iss_b, iss_mem, iss_last, iss_seen, result_iss, got_iss);
  iss_b := iss_a;
  if issue_line[0].valid then
    iss_a.valid := true;
    iss_a.poll := false;
    iss_a.row := issue_line[0].port;
    iss_a.add[0] := 0;
    iss_a.add[1] := 0;
    if issue_line[0].port = 0 then
      iss_a.add[issue_line[0].binding] := 1;
    end;
    undefine iss_a.forward;
    undefine iss_a.data;
  elsif want_iss then
    iss_a.valid := true;
    iss_a.poll := true;
    iss_a.row := 0;
    iss_a.add[0] := 0;
    iss_a.add[1] := 0;
    undefine iss_a.forward;
    undefine iss_a.data;
    want_iss := false;
    undefine wait_iss;
    poll_age := 0;
  else
    clear_update(iss_a);
  end;

  for i := 0 to ISS_DELAY - 2 do
    issue_line[i] := issue_line[i+1];
  end;
  undefine issue_line[ISS_DELAY-1];
  issue_line[ISS_DELAY-1].valid := false;

  -- Completion counter: C3 is stage A, C4 stage B
  counter_a(cpl_a, cpl_b, cpl_mem);
  counter_b(cpl_b, cpl_mem, cpl_last, cpl_seen, result_cpl, got_cpl);
  cpl_b := cpl_a;

  -- C2: count the pick and merge the lowest older entry of each stream
  for e: stream_t do
    merge[e] := ENTRIES;
  end;
  if cpl_c1 then
    cpl_a.valid := true;
    cpl_a.poll := cpl_c1_poll;
    cpl_a.row := 0;
    merged[0] := 0;
    merged[1] := 0;
    if cpl_pick < 2 then
      merged[cpl_pick] := 1;
    end;
    for e: stream_t do
      for k: entry_t do
        if merge[e] = ENTRIES & entry[e][k] < OTHER & fresh[e] != k then
          merge[e] := k;
          merged[entry[e][k]] := merged[entry[e][k]] + 1;
        end;
      end;
    end;
    cpl_a.add := merged;
    undefine cpl_a.forward;
    undefine cpl_a.data;
  else
    clear_update(cpl_a);
  end;

  -- C1: round robin over the streams, then over the entries of the winner
  -- C1 does not wait for the match of C2. A pick that C2 merges in the same
  -- cycle is left out of the next C2 count, so it is counted once. A stream
  -- with at most one entry free before the edge, counting the entries of
  -- other slices, goes before the others if it holds a report for the slice.
  c1_any := exists e: stream_t do exists k: entry_t do entry[e][k] < OTHER end end;
  cpl_c1_poll := false;
  cpl_pick := 2;
  pick := STREAMS;
  pick_entry := 0;
  if want_cpl & (!c1_any | wait_cpl = PATIENCE) then
    cpl_c1 := true;
    cpl_c1_poll := true;
    want_cpl := false;
    undefine wait_cpl;
  else
    cpl_c1 := c1_any;
    if want_cpl then
      wait_cpl := wait_cpl + 1;
    end;
    if c1_any then
      -- Pressed streams
      for e: stream_t do
        spare := 0;
        for k: entry_t do
          if entry[e][k] = EMPTY then
            spare := spare + 1;
          end;
        end;
        candidates[e] := exists k: entry_t do entry[e][k] < OTHER end;
        urgent[e] := candidates[e] & spare <= 1;
      end;
      if exists e: stream_t do urgent[e] end then
        for e: stream_t do
          candidates[e] := urgent[e];
        end;
      end;

      for i := 0 to STREAMS - 1 do
        w := (next_stream + i) % STREAMS;
        if pick = STREAMS & candidates[w] then
          pick := w;
          for j := ENTRIES - 1 to 0 by -1 do
            if entry[w][(next_entry[w] + j) % ENTRIES] < OTHER then
              pick_entry := (next_entry[w] + j) % ENTRIES;
            end;
          end;
        end;
      end;
      if merge[pick] != pick_entry then
        cpl_pick := entry[pick][pick_entry];
      end;
      next_stream := (pick + 1) % STREAMS;
      next_entry[pick] := (pick_entry + 1) % ENTRIES;
    end;
  end;

  ------------------------------------------------------- report check K2, K1
  -- K2: each ranked report against the count, then add this cycle's issues
  ranked := 0;
  for e: stream_t do
    if check[e].valid then
      ranked := ranked + 1;
      assert check[e].rank < outstanding "report for an issued decision dropped";
      accepted[check[e].binding] := accepted[check[e].binding] + 1;
    end;
  end;
  outstanding := outstanding - ranked;
  if iss_port0 then
    outstanding := outstanding + 1;
  end;

  -- K1: rank among the reports that arrived together, in stream order
  ranked := 0;
  for e: stream_t do
    undefine check[e];
    check[e].valid := false;
    if fresh[e] < ENTRIES then
      check[e].valid := true;
      check[e].binding := entry[e][fresh[e]];
      check[e].rank := ranked;
      ranked := ranked + 1;
    end;
  end;

  ------------------------------------------------ queue entries and ready
  for e: stream_t do
    -- Entries free at the next edge, taken or not
    free := 0;
    lowest := ENTRIES;
    for k := ENTRIES - 1 to 0 by -1 do
      if entry[e][k] = EMPTY then
        free := free + 1;
        lowest := k;
      end;
    end;
    if merge[e] < ENTRIES then
      entry[e][merge[e]] := EMPTY;
      free := free + 1;
    end;
    if pick = e & merge[e] != pick_entry then
      entry[e][pick_entry] := EMPTY;
      free := free + 1;
    end;

    -- A report takes the lowest entry that was free before the edge
    fresh[e] := ENTRIES;
    if report[e] < 2 then
      assert ready[e] "report offered while not ready";
      assert lowest < ENTRIES "no free entry behind ready";
      entry[e][lowest] := report[e];
      fresh[e] := lowest;
      owed[report[e]] := owed[report[e]] - 1;
    end;

    if FAULT = 6 then
      ready[e] := free > 0;
    else
      ready[e] := free > 1 | (!ready[e] & free > 0);
    end;
  end;

  -- Reset the round robin once no report of port 0 is left to pick, so
  -- that states differ only in what can still change the run
  if issued[0] + issued[1] = REQUESTS & owed[0] = 0 & owed[1] = 0 &
     (forall i: 0..DEC_DELAY-1 do dec_line[i] = 2 end) &
     (forall e: stream_t do forall k: entry_t do entry[e][k] >= OTHER end end) then
    next_stream := 0;
    for e: stream_t do
      next_entry[e] := 0;
    end;
  end;

  ------------------------------------------------------------------ slice
  arriving := rb[0];
  bubble_now := bubble[0];
  for i := 0 to RB_DELAY - 2 do
    rb[i] := rb[i+1];
    bubble[i] := bubble[i+1];
  end;
  undefine rb[RB_DELAY-1];
  rb[RB_DELAY-1].valid := false;
  bubble[RB_DELAY-1] := false;

  -- Decisions move towards the switch
  if dec_line[0] < 2 then
    owed[dec_line[0]] := owed[dec_line[0]] + 1;
  end;
  for i := 0 to DEC_DELAY - 2 do
    dec_line[i] := dec_line[i+1];
  end;
  dec_line[DEC_DELAY-1] := 2;

  -- Cycle 6: valid, held and bank checks
  replay := false;
  if stage6.valid then
    if stage6.held | (FAULT != 1 & stage6.bank != active) then
      replay := true;
      replay_port := stage6.port;
    else
      if stage6.port = 0 then
        assert stage6.seq = head "decision out of request order";
        head := head + 1;
      end;
      if stage6.binding = 0 then
        assert stage6.bank = active "entry of the wrong bank used";
        assert !drained | committed "decision on a drained binding before the commit";
      end;
      fill[stage6.port] := fill[stage6.port] - 1;
      granted[stage6.port] := granted[stage6.port] - 1;
      if stage6.port = 0 then
        for i := 0 to QUEUE - 2 do
          if isundefined(target[i+1]) then
            undefine target[i];
          else
            target[i] := target[i+1];
          end;
        end;
        undefine target[QUEUE-1];
        issued[stage6.binding] := issued[stage6.binding] + 1;
        dec_line[DEC_DELAY-1] := stage6.binding;
      end;
      issue_line[ISS_DELAY-1].valid := true;
      issue_line[ISS_DELAY-1].port := stage6.port;
      issue_line[ISS_DELAY-1].binding := stage6.binding;
    end;
  end;

  -- Cycle 5: entry and held flag; cycle 4: bank bit; cycle 3
  stage6 := stage5;
  if stage6.valid then
    stage6.held := stage6.binding = 0 & held;
  end;
  stage5 := stage4;
  if stage5.valid then
    stage5.bank := active;
  end;
  stage4 := stage3;

  -- Cycle 2: grant, alternating, a port without a request gives its slot
  can[0] := granted[0] < fill[0];
  can[1] := granted[1] < fill[1];
  clear_lookup(grant);
  if bubble_now then
    turn := 1 - turn;
  elsif can[turn] | can[1 - turn] then
    if can[turn] then
      g := turn;
    else
      g := 1 - turn;
    end;
    grant.valid := true;
    grant.port := g;
    if g = 0 then
      grant.seq := head + granted[0];
    end;
    if g = 0 then
      grant.binding := target[granted[0]];
    else
      grant.binding := 2;
    end;
    granted[g] := granted[g] + 1;
    turn := 1 - g;
  end;
  stage3 := grant;

  -- Replay squashes the younger requests of the port and rewinds its queue
  if replay then
    granted[replay_port] := 0;
    if FAULT != 4 then
      if stage6.valid & stage6.port = replay_port then clear_lookup(stage6); end;
      if stage5.valid & stage5.port = replay_port then clear_lookup(stage5); end;
      if stage4.valid & stage4.port = replay_port then clear_lookup(stage4); end;
      if stage3.valid & stage3.port = replay_port then clear_lookup(stage3); end;
    end;
  end;

  -- Rebind port of the slice
  if arriving.valid then
    if arriving.op = RB_HOLD then
      held := true;
    else
      active := 1 - active;
      held := false;
      committed := true;
    end;
  end;

  -- Host requests
  if request0 < 2 then
    target[fill[0]] := request0;
    fill[0] := fill[0] + 1;
    offered := offered + 1;
  end;
  if request1 then
    fill[1] := fill[1] + 1;
  end;

  -------------------------------------------------------------- sequencer
  switch phase
  case IDLE:
    if start then
      phase := HOLD;
      rb[RB_DELAY-1].valid := true;
      rb[RB_DELAY-1].op := RB_HOLD;
    end;

  case HOLD:
    phase := WAIT;
    if FAULT = 3 then
      timer := 1;
    else
      timer := WAIT_CYCLES - 1;
    end;

  case WAIT:
    timer := timer - 1;
    if timer = 0 then
      undefine timer;
      phase := DRAIN;
      want_iss := true;
      want_cpl := true;
      wait_iss := 0;
      wait_cpl := 0;
      poll_age := 0;
    end;

  case DRAIN:
    if want_iss then
      if wait_iss = PATIENCE - 1 & FAULT != 5 then
        bubble[RB_DELAY-1] := true;
      end;
      wait_iss := (wait_iss + 1) % (2 * PATIENCE);
      if poll_age <= POLL_BOUND then
        poll_age := poll_age + 1;
      end;
    end;
    if got_iss & got_cpl then
      if result_iss = result_cpl then
        assert issued[0] = cpl_seen[0] "drained binding has a decision outstanding";
        drained := true;
        phase := COMMIT;
        undefine wait_iss;
        undefine wait_cpl;
      else
        want_iss := true;
        want_cpl := true;
        wait_iss := 0;
        wait_cpl := 0;
        poll_age := 0;
      end;
      got_iss := false;
      got_cpl := false;
      undefine result_iss;
      undefine result_cpl;
    end;

  case COMMIT:
    rb[RB_DELAY-1].valid := true;
    rb[RB_DELAY-1].op := RB_COMMIT;
    phase := DONE;

  case DONE:
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset request0: choice_t; request1: boolean; start: boolean;
        report0: choice_t; report1: choice_t do
  rule "cycle"
    (request0 = 2 | (offered < REQUESTS & fill[0] < QUEUE)) &
    (!request1 | fill[1] < QUEUE) &
    (!start | phase = IDLE) &
    (report0 = 2 | (ready[0] & owed[report0] > 0)) &
    (report1 = 2 | (ready[1] & owed[report1] > 0 &
                    (report0 != report1 | owed[report1] > 1)))
  ==>
    cycle(request0, request1, start, report0, report1);
  end;
end;

startstate
  undefine target;
  active := 0;
  held := false;
  turn := 0;
  for p: port_t do
    fill[p] := 0;
    granted[p] := 0;
  end;
  offered := 0;
  head := 0;
  clear_lookup(stage3);
  clear_lookup(stage4);
  clear_lookup(stage5);
  clear_lookup(stage6);
  for i := 0 to RB_DELAY - 1 do
    undefine rb[i];
    rb[i].valid := false;
    bubble[i] := false;
  end;
  for i := 0 to ISS_DELAY - 1 do
    undefine issue_line[i];
    issue_line[i].valid := false;
  end;
  clear_update(iss_a);
  clear_update(iss_b);
  for k := 0 to 1 do
    iss_mem[k] := 0;
    iss_last[k] := 0;
    cpl_mem[k] := 0;
    cpl_last[k] := 0;
    owed[k] := 0;
    issued[k] := 0;
    iss_seen[k] := 0;
    cpl_seen[k] := 0;
    accepted[k] := 0;
  end;
  for e: stream_t do
    for k: entry_t do
      if k < OTHER_ENTRIES + e then
        entry[e][k] := OTHER;
      else
        entry[e][k] := EMPTY;
      end;
    end;
    fresh[e] := ENTRIES;
    ready[e] := true;
    undefine check[e];
    check[e].valid := false;
    next_entry[e] := 0;
  end;
  next_stream := 0;
  outstanding := 0;
  clear_update(cpl_a);
  clear_update(cpl_b);
  cpl_c1 := false;
  cpl_c1_poll := false;
  cpl_pick := 2;
  phase := IDLE;
  undefine timer;
  want_iss := false;
  want_cpl := false;
  undefine wait_iss;
  undefine wait_cpl;
  undefine result_iss;
  undefine result_cpl;
  got_iss := false;
  got_cpl := false;
  for i := 0 to DEC_DELAY - 1 do
    dec_line[i] := 2;
  end;
  drained := false;
  committed := false;
  poll_age := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a poll waits for a counter slot at most the bound"
  poll_age <= POLL_BOUND;

invariant "every accepted report is counted once"
  forall k: 0..1 do
    cpl_seen[k] <= accepted[k]
  end;

liveness "batch commits and every port 0 request is decided"
  LIVE_CHECK = 0 | (phase = DONE & offered = REQUESTS & fill[0] = 0);
