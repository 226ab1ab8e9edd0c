-- SIZES AND RULE VARIANTS

const
  RECORDS: 2;              -- waiter records a line, standing for 12
  MAX_VERSION: 1;          -- L2 memory writes
  INTERCONNECT_RESET: 1;   -- 0 lets L2 keep its reads over a core reset

type
  way_t: scalarset(2);
  line_t: scalarset(3);
  group_t: scalarset(3);
  index_t: 0..RECORDS - 1;
  count_t: 0..RECORDS;
  jobs_t: 0..3;
  version_t: 0..MAX_VERSION;

  state_t: enum { FREE, PENDING, RESIDENT };
  expect_t: enum { NO_READ, FIRST_BEAT, LAST_BEAT };

  -- waiter record, whose line only the checker reads
  entry_t: record
    valid: boolean;
    group: group_t;
    line: line_t;
  end;

  slot_t: record
    state: state_t;
    stale: boolean;
    line: line_t;     -- tag
    count: count_t;   -- waiter records while pending
    waiter: array [index_t] of entry_t;
    jobs: jobs_t;     -- jobs sent and not yet served
  end;

  fill_t: record
    expect: expect_t;   -- NO_READ when the ID has no read outstanding
    failed: boolean;
  end;

  lookup_t: record
    valid: boolean;
    group: group_t;
    line: line_t;
  end;

  filled_t: record
    valid: boolean;
    failed: boolean;
  end;

  job_t: record
    valid: boolean;
    line: line_t;
    failed: boolean;
    waiter: boolean;   -- served from the fill, not a resident hit
  end;

  l2_read_t: record
    active: boolean;
    sent: 0..1;
    line: line_t;
    version: version_t;
    queued: boolean;   -- a second read on the same ID behind this one
    queued_line: line_t;
  end;

  buffer_t: record
    beats: 0..2;
    line: line_t;
    version: version_t;
    failed: boolean;
  end;

  request_t: record
    pending: boolean;
    floor: version_t;
  end;

var
  -- DESIGN STATE
  slot: array [way_t] of slot_t;
  fill: array [way_t] of fill_t;
  keep_resident: boolean;
  inval_busy: boolean;
  read_limit: 1..2;   -- reads outstanding, standing for 32

  -- MESSAGES IN FLIGHT
  lookup: lookup_t;                                  -- issue to merge table
  ar: array [way_t] of boolean;                      -- merge table to L2
  filled: array [way_t] of filled_t;                 -- fill to merge table
  job: array [way_t] of array [group_t] of job_t;    -- merge table and fill to fan-out
  inval: boolean;                                    -- registers to merge table

  -- ENVIRONMENT AND CHECKER STATE
  l2: array [way_t] of l2_read_t;
  written: line_t;                         -- the one line that L2 memory writes change
  memory: array [line_t] of version_t;
  snapshot: array [line_t] of version_t;   -- memory when the command was written
  floor: array [line_t] of version_t;      -- versions due after the last invalidation
  request: array [group_t] of array [line_t] of request_t;
  line_buffer: array [way_t] of buffer_t;
  drain: boolean;

-- MERGE TABLE VIEW

function matchable(w: way_t): boolean;
begin
  return slot[w].state != FREE & !slot[w].stale;
end;

function hit(w: way_t; l: line_t): boolean;
begin
  return matchable(w) & slot[w].line = l;
end;

function reads_in_use(): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: way_t do
    if slot[w].state = PENDING then
      n := n + 1;
    end;
  end;
  return n;
end;

function victim(w: way_t): boolean;
begin
  if exists v: way_t do slot[v].state = FREE end then
    return slot[w].state = FREE;
  end;
  return slot[w].state = RESIDENT & !slot[w].stale & slot[w].jobs = 0;
end;

function jobs_in_flight(w: way_t): jobs_t;
var n: jobs_t;
begin
  n := 0;
  for g: group_t do
    if job[w][g].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SLOT AND CHANNEL UPDATES

procedure free_slot(w: way_t);
begin
  slot[w].state := FREE;
  slot[w].stale := false;
  slot[w].jobs := 0;
  undefine slot[w].line;
  undefine slot[w].count;
  for k: index_t do
    slot[w].waiter[k].valid := false;
    undefine slot[w].waiter[k].group;
    undefine slot[w].waiter[k].line;
  end;
  undefine line_buffer[w];
end;

procedure send_job(w: way_t; e: entry_t; failed: boolean; waiter: boolean);
begin
  assert !job[w][e.group].valid "two jobs of one group on one slot";
  job[w][e.group].valid := true;
  job[w][e.group].line := e.line;
  job[w][e.group].failed := failed;
  job[w][e.group].waiter := waiter;
  slot[w].jobs := slot[w].jobs + 1;
end;

procedure clear_l2(w: way_t);
begin
  l2[w].active := false;
  undefine l2[w].sent;
  undefine l2[w].line;
  undefine l2[w].version;
  l2[w].queued := false;
  undefine l2[w].queued_line;
end;

-- Clears the design and the messages between its units. L2 and its memory
-- are outside the core domain.
procedure core_reset();
begin
  for w: way_t do
    free_slot(w);
    fill[w].expect := NO_READ;
    undefine fill[w].failed;
    ar[w] := false;
    filled[w].valid := false;
    undefine filled[w].failed;
    for g: group_t do
      job[w][g].valid := false;
      undefine job[w][g].line;
      undefine job[w][g].failed;
      undefine job[w][g].waiter;
    end;
  end;
  lookup.valid := false;
  undefine lookup.group;
  undefine lookup.line;
  for g: group_t do
    for l: line_t do
      request[g][l].pending := false;
      undefine request[g][l].floor;
    end;
  end;
end;

-- RESET

ruleset reads: 1..2 do
  startstate "power-up"
  begin
    read_limit := reads;
    core_reset();
    for w: way_t do
      clear_l2(w);
    end;
    undefine written;
    for l: line_t do
      memory[l] := 0;
      snapshot[l] := 0;
      floor[l] := 0;
    end;
    keep_resident := true;
    inval_busy := false;
    inval := false;
    drain := false;
  end;
end;

-- An invalidation in progress completes, since every slot is now free.
rule "core reset"
  !drain
==>
begin
  cover "a core reset with a read outstanding" exists w: way_t do l2[w].active end;
  core_reset();
  if INTERCONNECT_RESET = 1 then
    for w: way_t do
      clear_l2(w);
    end;
  end;
  if inval_busy then
    inval := false;
    inval_busy := false;
    floor := snapshot;
  end;
end;

-- ISSUE

ruleset g: group_t; l: line_t do
  rule "issue a line"
    !drain & !lookup.valid & !request[g][l].pending
  ==>
  begin
    lookup.valid := true;
    lookup.group := g;
    lookup.line := l;
    request[g][l].pending := true;
    request[g][l].floor := floor[l];
  end;
end;

-- MERGE TABLE

-- A lookup that cannot proceed stays in place and stalls the issue.
ruleset w: way_t do
  rule "merge table: lookup hits"
    lookup.valid & hit(w, lookup.line)
    & (slot[w].state = RESIDENT | slot[w].count < RECORDS)
  ==>
  var e: entry_t;
  begin
    assert !exists v: way_t do v != w & hit(v, lookup.line) end "a line is in two matchable slots";
    cover "a lookup appends to a line whose fill is done but not yet seen" slot[w].state = PENDING & filled[w].valid;
    e.valid := true;
    e.group := lookup.group;
    e.line := lookup.line;
    if slot[w].state = PENDING then
      slot[w].waiter[slot[w].count] := e;
      slot[w].count := slot[w].count + 1;
    else
      send_job(w, e, false, false);
    end;
    lookup.valid := false;
    undefine lookup.group;
    undefine lookup.line;
  end;

  rule "merge table: lookup allocates"
    lookup.valid & !exists v: way_t do hit(v, lookup.line) end
    & reads_in_use() < read_limit & victim(w)
  ==>
  begin
    cover "a lookup misses a line that a stale slot holds"
      exists v: way_t do slot[v].state != FREE & slot[v].stale & slot[v].line = lookup.line end;

    -- eviction
    cover "a lookup evicts a resident line" slot[w].state = RESIDENT;
    if slot[w].state = RESIDENT then
      assert jobs_in_flight(w) = 0 "a line was evicted with jobs in flight";
    end;
    assert !filled[w].valid & !ar[w] & fill[w].expect = NO_READ "a slot was taken while its read was in flight";
    free_slot(w);
    slot[w].state := PENDING;
    slot[w].line := lookup.line;
    slot[w].count := 1;
    slot[w].waiter[0].valid := true;
    slot[w].waiter[0].group := lookup.group;
    slot[w].waiter[0].line := lookup.line;
    line_buffer[w].beats := 0;
    ar[w] := true;
    lookup.valid := false;
    undefine lookup.group;
    undefine lookup.line;
  end;

  -- The waiter records are read only after the last beat, so every record
  -- appended before this message is served by this fill.
  rule "merge table: fill done"
    filled[w].valid
  ==>
  var failed: boolean;
  begin
    if slot[w].state != PENDING then
      error "fill done for a slot that is not pending";
    end;
    failed := filled[w].failed;
    cover "a line completes with an error response" failed;
    cover "a stale pending line completes" slot[w].stale;
    cover "a line completes with keep_resident at 0" !keep_resident;
    for k: index_t do
      if k < slot[w].count then
        send_job(w, slot[w].waiter[k], failed, true);
      end;
    end;
    slot[w].state := RESIDENT;
    slot[w].stale := slot[w].stale | failed | !keep_resident;
    undefine slot[w].count;
    for k: index_t do
      slot[w].waiter[k].valid := false;
      undefine slot[w].waiter[k].group;
      undefine slot[w].waiter[k].line;
    end;
    filled[w].valid := false;
    undefine filled[w].failed;
  end;
end;

-- A stale resident slot with no job in flight is free at once, and one with
-- jobs when they are served. A stale pending slot serves its waiters first.
rule "merge table: invalidate"
  inval
==>
begin
  for w: way_t do
    if slot[w].state != FREE then
      slot[w].stale := true;
      if slot[w].state = RESIDENT & slot[w].jobs = 0 then
        free_slot(w);
      end;
    end;
  end;
  inval := false;
  inval_busy := false;
  floor := snapshot;
end;

-- L2

ruleset w: way_t do
  rule "L2 takes an AR"
    ar[w]
  ==>
  begin
    if fill[w].expect != NO_READ then
      error "AR on an ID with a read outstanding";
    end;
    fill[w].expect := FIRST_BEAT;
    fill[w].failed := false;
    if l2[w].active then
      -- only when the interconnect kept a read over a core reset
      l2[w].queued := true;
      l2[w].queued_line := slot[w].line;
    else
      l2[w].active := true;
      l2[w].sent := 0;
      l2[w].line := slot[w].line;
      l2[w].version := memory[slot[w].line];
    end;
    ar[w] := false;
  end;

  ruleset failed: boolean do
    rule "L2 returns a beat"
      l2[w].active
    ==>
    begin
      -- FILL
      if fill[w].expect = NO_READ then
        -- dropped and counted in ERR_STRAY
      elsif fill[w].expect = FIRST_BEAT & l2[w].sent = 0 then
        assert slot[w].state = PENDING & jobs_in_flight(w) = 0 "a beat was written into a slot in use";
        line_buffer[w].beats := 1;
        line_buffer[w].line := l2[w].line;
        line_buffer[w].version := l2[w].version;
        line_buffer[w].failed := failed;
        fill[w].failed := failed;
        fill[w].expect := LAST_BEAT;
      elsif fill[w].expect = LAST_BEAT & l2[w].sent = 1 then
        line_buffer[w].beats := 2;
        line_buffer[w].failed := line_buffer[w].failed | failed;
        filled[w].valid := true;
        filled[w].failed := fill[w].failed | failed;
        fill[w].expect := NO_READ;
        undefine fill[w].failed;
      else
        error "beat out of order";
      end;

      -- L2
      if l2[w].sent = 0 then
        l2[w].sent := 1;
      elsif l2[w].queued then
        l2[w].sent := 0;
        l2[w].line := l2[w].queued_line;
        l2[w].version := memory[l2[w].queued_line];
        l2[w].queued := false;
        undefine l2[w].queued_line;
      else
        clear_l2(w);
      end;
    end;
  end;

  rule "stray beat"
    !drain & !l2[w].active
  ==>
  begin
    cover "a stray beat" true;
    if fill[w].expect != NO_READ then
      error "a beat with no read outstanding was expected by the fill";
    end;
  end;
end;

-- FAN-OUT

ruleset w: way_t; g: group_t do
  rule "fan-out: job"
    job[w][g].valid
  ==>
  var l: line_t;
  begin
    l := job[w][g].line;
    if slot[w].state != RESIDENT | line_buffer[w].beats != 2 then
      error "job for a line that has not been filled";
    end;
    assert request[g][l].pending "a record landed twice or without a request";
    assert line_buffer[w].line = l "a lane received the data of another line";
    cover "a request after an invalidation and a write receives its line" request[g][l].floor > 0;
    assert line_buffer[w].version >= request[g][l].floor "a request after an invalidation received an older version";
    assert line_buffer[w].failed = job[w][g].failed "the error flag of a record is wrong";
    assert job[w][g].waiter | !line_buffer[w].failed "a line with an error response was served to a later request";
    request[g][l].pending := false;
    undefine request[g][l].floor;
    job[w][g].valid := false;
    undefine job[w][g].line;
    undefine job[w][g].failed;
    undefine job[w][g].waiter;

    -- MERGE TABLE
    slot[w].jobs := slot[w].jobs - 1;
    if slot[w].stale & slot[w].jobs = 0 then
      free_slot(w);
    end;
  end;
end;

-- REGISTERS AND L2 MEMORY

rule "invalidate command"
  !drain & !inval_busy
==>
begin
  inval_busy := true;
  inval := true;
  snapshot := memory;
end;

rule "keep_resident changes"
  !drain
==>
begin
  keep_resident := !keep_resident;
end;

-- Lines are handled alike, so writes to one line stand for writes to any.
ruleset l: line_t do
  rule "L2 memory write"
    !drain & (isundefined(written) | written = l) & memory[l] < MAX_VERSION
  ==>
  begin
    written := l;
    memory[l] := memory[l] + 1;
  end;
end;

-- PROGRESS
-- From any state the environment can stop offering work. From then on every
-- state must have a step that changes it until no request is pending, which
-- the stuttering check of the verifier enforces. Each such step consumes a
-- message, so the drain ends.

rule "start drain"
  !drain
==>
begin
  drain := true;
end;

rule "drain complete"
  drain & forall g: group_t do forall l: line_t do !request[g][l].pending end end
==>
begin
  drain := false;
end;

-- PROPERTIES

invariant "a line is in at most one matchable slot"
  forall a: way_t do forall b: way_t do
    a = b | !matchable(a) | !matchable(b) | slot[a].line != slot[b].line
  end end;

invariant "reads stay within the limit"
  reads_in_use() <= read_limit;

ruleset w: way_t do
  invariant "a slot counts its jobs in flight"
    slot[w].jobs = jobs_in_flight(w);

  invariant "the line buffer holds the line of its slot"
    slot[w].state = FREE | line_buffer[w].beats = 0 | line_buffer[w].line = slot[w].line;
end;
