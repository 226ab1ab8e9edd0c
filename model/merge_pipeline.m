-- SIZES AND RULE VARIANTS

const
  RECORDS: 2;      -- waiter record places a line
  TAG_RULE: 1;     -- 0 bypass only, 1 corrected tags held in M2, 2 tags read again on a stall
  RACE_RULE: 1;    -- 0 M2 sees the slot flops, 1 M2 sees the slot after this cycle's fill

type
  way_t: scalarset(2);
  line_t: scalarset(3);
  group_t: scalarset(2);
  index_t: 0..RECORDS - 1;
  count_t: 0..RECORDS;
  jobs_t: 0..2;

  state_t: enum { FREE, PENDING, RESIDENT };
  read_t: enum { NO_READ, AR_QUEUED, AR_TAKEN, OUTSTANDING };   -- AR_TAKEN at the last edge
  decision_t: enum { IDLE, APPEND, JOB, ALLOCATE, RECORD_STALL, WAY_STALL, READ_STALL };

  -- request, or waiter record whose line only the checker reads
  entry_t: record
    valid: boolean;
    group: group_t;
    line: line_t;
  end;

  tag_t: record
    known: boolean;
    line: line_t;
  end;

  m2_t: record
    valid: boolean;
    group: group_t;
    line: line_t;
    held: boolean;
    tag: array [way_t] of tag_t;
  end;

  slot_t: record
    state: state_t;
    stale: boolean;
    count: count_t;   -- waiter records while pending
    jobs: jobs_t;     -- fan-out jobs not yet dispatched
    beat: 0..1;       -- next beat while pending
    failed: boolean;  -- error response on the first beat
    read: read_t;
  end;

  fill_t: record
    active: boolean;
    next: count_t;
    count: count_t;
    failed: boolean;
  end;

  beat_t: record
    valid: boolean;
    way: way_t;
    beat: 0..1;
    failed: boolean;
    outstanding: boolean;   -- the ID had a read outstanding at the accepting edge
    stray: boolean;
  end;

  job_t: record
    valid: boolean;
    line: line_t;
  end;

  choice_t: record
    kind: 0..2;   -- none, fill record, resident job
    way: way_t;
    group: group_t;
  end;

  l2_read_t: record
    active: boolean;
    sent: 0..1;
    line: line_t;
  end;

  buffer_t: record
    beats: 0..2;
    line: line_t;
    failed: boolean;
  end;

var
  -- DESIGN STATE
  m1: entry_t;
  m2: m2_t;
  tag_ram: array [way_t] of tag_t;
  tag_read: array [way_t] of tag_t;
  bypass: record valid: boolean; way: way_t; line: line_t; end;
  slot: array [way_t] of slot_t;
  waiter: array [way_t] of array [index_t] of entry_t;
  resident_job: array [way_t] of array [group_t] of job_t;
  fill: array [way_t] of fill_t;
  r_reg: beat_t;
  inval: boolean;
  read_limit: 1..2;          -- reads outstanding, standing for 32
  record_limit: 1..RECORDS;  -- records a line, standing for 12

  -- ENVIRONMENT AND CHECKER STATE
  drain: boolean;   -- no new work, L2 and the fan-out only make progress
  request: array [group_t] of array [line_t] of boolean;   -- pending
  m1_strict: boolean;   -- accepted after the last invalidation completed
  m2_strict: boolean;
  owner: array [way_t] of line_t;
  old: array [way_t] of boolean;   -- read from L2 before the last invalidation
  l2: array [way_t] of l2_read_t;
  line_buffer: array [way_t] of buffer_t;

-- SLOT VIEW OF M2

function completing(w: way_t): boolean;
begin
  return r_reg.valid & r_reg.way = w & r_reg.beat = 1 & r_reg.outstanding;
end;

function matchable(w: way_t): boolean;
begin
  if RACE_RULE = 1 & completing(w) then
    return !(slot[w].stale | slot[w].failed | r_reg.failed);
  end;
  return slot[w].state != FREE & !slot[w].stale;
end;

function resident_after(w: way_t): boolean;
begin
  if RACE_RULE = 1 & completing(w) then
    return true;
  end;
  return slot[w].state = RESIDENT;
end;

function tag_hit(w: way_t): boolean;
begin
  if TAG_RULE = 1 & m2.held then
    return m2.tag[w].known & m2.tag[w].line = m2.line;
  end;
  if bypass.valid & bypass.way = w then
    return bypass.line = m2.line;
  end;
  return tag_read[w].known & tag_read[w].line = m2.line;
end;

function hit(w: way_t): boolean;
begin
  return matchable(w) & tag_hit(w);
end;

function victim(w: way_t): boolean;
begin
  if exists v: way_t do slot[v].state = FREE end then
    return slot[w].state = FREE;
  end;
  return slot[w].state = RESIDENT & !slot[w].stale & slot[w].jobs = 0;
end;

function reads_in_use(): 0..2;
var n: 0..2;
begin
  n := 0;
  for w: way_t do
    if slot[w].read != NO_READ then
      n := n + 1;
    end;
  end;
  return n;
end;

function decision(): decision_t;
begin
  if !m2.valid then
    return IDLE;
  end;
  for w: way_t do
    if hit(w) then
      if resident_after(w) then
        return JOB;
      end;
      if slot[w].count = record_limit then
        return RECORD_STALL;
      end;
      return APPEND;
    end;
  end;
  if reads_in_use() >= read_limit then
    return READ_STALL;
  end;
  if exists w: way_t do victim(w) end then
    return ALLOCATE;
  end;
  return WAY_STALL;
end;

-- FAN-OUT CHOICE

function resident_jobs(w: way_t): jobs_t;
var n: jobs_t;
begin
  n := 0;
  for g: group_t do
    if resident_job[w][g].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The first record of a newly filled line goes ahead of the remaining
-- records of older lines.
function fill_record_ready(w: way_t): boolean;
begin
  return fill[w].active
    & (fill[w].next = 0 | !exists v: way_t do v != w & fill[v].active & fill[v].next = 0 end);
end;

-- CHECKER

procedure land(e: entry_t; w: way_t; failed: boolean);
begin
  assert request[e.group][e.line] "a record landed twice or without a request";
  assert line_buffer[w].beats = 2 "a job read a line before its fill";
  assert line_buffer[w].line = e.line "a lane received the data of another line";
  assert line_buffer[w].failed = failed "the error flag of a record is wrong";
  request[e.group][e.line] := false;
end;

-- The tag of a free way is never compared, so it is dropped from the state.
procedure free_slot(w: way_t);
begin
  slot[w].state := FREE;
  slot[w].stale := false;
  slot[w].jobs := 0;
  slot[w].read := NO_READ;
  undefine slot[w].count;
  undefine slot[w].beat;
  undefine slot[w].failed;
  undefine owner[w];
  undefine old[w];
  undefine line_buffer[w];
  tag_ram[w].known := false;
  undefine tag_ram[w].line;
  for k: index_t do
    waiter[w][k].valid := false;
    undefine waiter[w][k].group;
    undefine waiter[w][k].line;
  end;
end;

procedure clear_r_reg();
begin
  r_reg.valid := false;
  undefine r_reg.way;
  undefine r_reg.beat;
  undefine r_reg.failed;
  undefine r_reg.outstanding;
  undefine r_reg.stray;
end;

-- Every flop and the checker start cleared.
procedure power_up();
begin
  m1.valid := false;
  undefine m1.group;
  undefine m1.line;
  m2.valid := false;
  m2.held := false;
  undefine m2.group;
  undefine m2.line;
  for w: way_t do
    m2.tag[w].known := false;
    undefine m2.tag[w].line;
    tag_ram[w].known := false;
    undefine tag_ram[w].line;
    tag_read[w].known := false;
    undefine tag_read[w].line;
    free_slot(w);
    l2[w].active := false;
    undefine l2[w].sent;
    undefine l2[w].line;
    fill[w].active := false;
    undefine fill[w].next;
    undefine fill[w].count;
    undefine fill[w].failed;
    for g: group_t do
      resident_job[w][g].valid := false;
      undefine resident_job[w][g].line;
    end;
  end;
  bypass.valid := false;
  undefine bypass.way;
  undefine bypass.line;
  clear_r_reg();
  inval := false;
  undefine m1_strict;
  undefine m2_strict;
  for g: group_t do
    for l: line_t do
      request[g][l] := false;
    end;
  end;
end;

-- RESET
-- A core reset clears every flop, drops every request in flight and, with the
-- interconnect port reset alongside, every read outstanding. What the macros
-- keep is never read again before an allocation writes it, so a reset leads
-- back to the start state and needs no rule of its own.

ruleset reads: 1..2; records: 1..RECORDS do
  startstate "power-up"
  begin
    power_up();
    read_limit := reads;
    record_limit := records;
    drain := false;
  end;
end;

-- ENVIRONMENT
-- Inputs are offered between clock edges and taken at the next edge.

ruleset g: group_t; l: line_t do
  rule "issue a line"
    !drain & !m1.valid & !request[g][l]
  ==>
  begin
    m1.valid := true;
    m1.group := g;
    m1.line := l;
    m1_strict := true;
    request[g][l] := true;
  end;
end;

rule "invalidate command"
  !drain & !inval
==>
begin
  inval := true;
end;

ruleset w: way_t do
  ruleset failed: boolean do
    rule "L2 returns a beat"
      !r_reg.valid & l2[w].active & slot[w].read = OUTSTANDING
    ==>
    begin
      r_reg.valid := true;
      r_reg.way := w;
      r_reg.beat := l2[w].sent;
      r_reg.failed := failed;
      r_reg.outstanding := slot[w].read = OUTSTANDING;
      r_reg.stray := false;
      if l2[w].sent = 1 then
        l2[w].active := false;
        undefine l2[w].sent;
      else
        l2[w].sent := 1;
      end;
    end;
  end;

  -- A beat at the edge that takes the AR cannot belong to that read.
  rule "stray beat"
    !drain & !r_reg.valid & (!l2[w].active | slot[w].read = AR_TAKEN)
  ==>
  begin
    r_reg.valid := true;
    r_reg.way := w;
    r_reg.beat := 0;
    r_reg.failed := false;
    r_reg.outstanding := slot[w].read = OUTSTANDING;
    r_reg.stray := true;
  end;
end;

-- CLOCK EDGE

procedure clock(job: choice_t; alloc_way: way_t);
var
  d: decision_t;
  hit_way: way_t;
  e: entry_t;
  w: way_t;
  done: boolean;
  done_way: way_t;
  done_failed: boolean;
  old_tags: array [way_t] of tag_t;
  accepted: array [way_t] of boolean;
begin
  d := decision();
  old_tags := tag_ram;
  done := false;
  undefine done_way;
  undefine done_failed;

  -- M2 checks on the state at the start of the cycle
  if d = APPEND | d = JOB | d = RECORD_STALL then
    assert forall a: way_t do forall b: way_t do a = b | !(hit(a) & hit(b)) end end "M2 hit two ways";
    for v: way_t do
      if hit(v) then
        hit_way := v;
      end;
    end;
    assert owner[hit_way] = m2.line "M2 hit a slot that holds another line";
    assert !(m2_strict & old[hit_way]) "a request after an invalidation hit a line read before it";
  end;
  if d = ALLOCATE | d = READ_STALL | d = WAY_STALL then
    assert !exists v: way_t do matchable(v) & owner[v] = m2.line end "M2 missed a line that a matchable slot holds";
  end;

  -- COVERAGE
  cover "a line stalls on the record limit" d = RECORD_STALL;
  cover "a line stalls on the read limit" d = READ_STALL;
  cover "a line stalls with no way to take" d = WAY_STALL;
  cover "a line evicts a resident line" d = ALLOCATE & slot[alloc_way].state = RESIDENT;
  cover "a stalled line still reads its own line in a way that was taken since"
    (d = RECORD_STALL | d = READ_STALL | d = WAY_STALL)
    & exists v: way_t do
        tag_read[v].known & tag_read[v].line = m2.line & !(tag_ram[v].known & tag_ram[v].line = m2.line)
      end;
  cover "a line hits a slot in the cycle its fill completes"
    (d = JOB | d = APPEND) & completing(hit_way);
  cover "a remaining record waits behind the first record of a newer line"
    exists v: way_t do fill[v].active & !fill_record_ready(v) end;
  cover "an invalidation marks a pending slot"
    inval & exists v: way_t do slot[v].state = PENDING end;
  cover "an invalidation falls in a cycle in which M2 allocates" inval & d = ALLOCATE;

  -- FAN-OUT
  if job.kind = 1 then
    w := job.way;
    e := waiter[w][fill[w].next];
    assert e.valid "the fill read an empty waiter record";
    land(e, w, fill[w].failed);
    fill[w].next := fill[w].next + 1;
    if fill[w].next = fill[w].count then
      fill[w].active := false;
      undefine fill[w].next;
      undefine fill[w].count;
      undefine fill[w].failed;
    end;
    slot[w].jobs := slot[w].jobs - 1;
  elsif job.kind = 2 then
    w := job.way;
    e.valid := true;
    e.group := job.group;
    e.line := resident_job[w][job.group].line;
    land(e, w, false);
    resident_job[w][job.group].valid := false;
    undefine resident_job[w][job.group].line;
    slot[w].jobs := slot[w].jobs - 1;
  end;

  -- R REGISTER
  if r_reg.valid then
    w := r_reg.way;
    cover "a stray beat arrives at the edge that takes the AR of its ID" r_reg.stray & slot[w].read = AR_TAKEN;
    cover "the beats of two reads interleave"
      r_reg.outstanding & exists v: way_t do v != w & slot[v].state = PENDING & slot[v].beat = 1 end;
    if r_reg.outstanding then
      assert !r_reg.stray "a stray beat was taken as data";
      assert slot[w].state = PENDING & slot[w].jobs = 0 "a beat was written into a slot in use";
      assert r_reg.beat = slot[w].beat "beats out of order";
      if r_reg.beat = 0 then
        line_buffer[w].beats := 1;
        line_buffer[w].line := l2[w].line;
        line_buffer[w].failed := r_reg.failed;
        slot[w].beat := 1;
        slot[w].failed := r_reg.failed;
      else
        line_buffer[w].beats := 2;
        line_buffer[w].failed := line_buffer[w].failed | r_reg.failed;
        done := true;
        done_way := w;
        done_failed := slot[w].failed | r_reg.failed;
      end;
    else
      -- dropped and counted in ERR_STRAY
      assert r_reg.stray "a data beat was dropped";
    end;
  end;

  -- FILL COMPLETION
  -- The records are read from the waiter list from the next cycle on, after
  -- every append that the count includes has been written.
  if done then
    w := done_way;
    cover "a line completes with an error response" done_failed;
    cover "a stale pending line completes" slot[w].stale;
    fill[w].count := slot[w].count;
    slot[w].jobs := slot[w].jobs + slot[w].count;
    fill[w].active := true;
    fill[w].next := 0;
    fill[w].failed := done_failed;
    slot[w].state := RESIDENT;
    slot[w].stale := slot[w].stale | done_failed;
    slot[w].read := NO_READ;
    undefine slot[w].count;
    undefine slot[w].beat;
    undefine slot[w].failed;
  end;

  -- AR
  -- L2 takes a queued AR at the first edge and reads the line there.
  for v: way_t do
    accepted[v] := slot[v].read = AR_QUEUED;
    if slot[v].read = AR_TAKEN then
      slot[v].read := OUTSTANDING;
    end;
    if accepted[v] then
      slot[v].read := AR_TAKEN;
      l2[v].active := true;
      l2[v].sent := 0;
      l2[v].line := owner[v];
    end;
  end;

  -- M2
  -- With the flop view, an append to a slot whose fill completes in this
  -- cycle is written after the fill took its count and is never read.
  if d = APPEND & !(RACE_RULE = 0 & done & hit_way = done_way) then
    waiter[hit_way][slot[hit_way].count].valid := true;
    waiter[hit_way][slot[hit_way].count].group := m2.group;
    waiter[hit_way][slot[hit_way].count].line := m2.line;
    slot[hit_way].count := slot[hit_way].count + 1;
  elsif d = JOB then
    assert !resident_job[hit_way][m2.group].valid "two jobs of one group on one slot";
    resident_job[hit_way][m2.group].valid := true;
    resident_job[hit_way][m2.group].line := m2.line;
    slot[hit_way].jobs := slot[hit_way].jobs + 1;
  elsif d = ALLOCATE then
    w := alloc_way;
    assert slot[w].jobs = 0 & !fill[w].active & slot[w].read = NO_READ "a slot was taken while in use";
    free_slot(w);
    slot[w].state := PENDING;
    slot[w].count := 1;
    slot[w].beat := 0;
    slot[w].failed := false;
    slot[w].read := AR_QUEUED;
    waiter[w][0].valid := true;
    waiter[w][0].group := m2.group;
    waiter[w][0].line := m2.line;
    owner[w] := m2.line;
    old[w] := false;
    line_buffer[w].beats := 0;
    tag_ram[w].known := true;
    tag_ram[w].line := m2.line;
  end;

  -- PIPELINE ADVANCE
  if d = IDLE | d = APPEND | d = JOB | d = ALLOCATE then
    bypass.valid := d = ALLOCATE;
    if d = ALLOCATE then
      bypass.way := alloc_way;
      bypass.line := m2.line;
    else
      undefine bypass.way;
      undefine bypass.line;
    end;
    m2.valid := m1.valid;
    m2.held := false;
    for v: way_t do
      m2.tag[v].known := false;
      undefine m2.tag[v].line;
    end;
    if m1.valid then
      m2.group := m1.group;
      m2.line := m1.line;
      m2_strict := m1_strict;
      -- a read at the edge of a write returns the old row
      tag_read := old_tags;
    else
      undefine m2.group;
      undefine m2.line;
      undefine m2_strict;
      for v: way_t do
        tag_read[v].known := false;
        undefine tag_read[v].line;
      end;
    end;
    m1.valid := false;
    undefine m1.group;
    undefine m1.line;
    undefine m1_strict;
  else
    if TAG_RULE = 1 & !m2.held then
      for v: way_t do
        if bypass.valid & bypass.way = v then
          m2.tag[v].known := true;
          m2.tag[v].line := bypass.line;
        else
          m2.tag[v] := tag_read[v];
        end;
      end;
      m2.held := true;
    end;
    if TAG_RULE = 2 then
      tag_read := old_tags;
    end;
    bypass.valid := false;
    undefine bypass.way;
    undefine bypass.line;
  end;

  -- INVALIDATION
  -- Slots pending or resident at the start of the cycle are marked. L2 is
  -- taken to change every line just before the command, so a line whose AR
  -- was accepted before this edge is old, and every request still in the
  -- pipeline was accepted before the invalidation completed.
  if inval then
    for v: way_t do
      if slot[v].state != FREE & !(d = ALLOCATE & v = alloc_way) then
        slot[v].stale := true;
      end;
    end;
    for v: way_t do
      if slot[v].state != FREE & !(d = ALLOCATE & v = alloc_way) & !accepted[v] then
        old[v] := true;
      end;
    end;
    if m1.valid then
      m1_strict := false;
    end;
    if m2.valid then
      m2_strict := false;
    end;
    inval := false;
  end;

  -- DRAINED SLOTS
  for v: way_t do
    if slot[v].state = RESIDENT & slot[v].stale & slot[v].jobs = 0 then
      free_slot(v);
    end;
  end;

  clear_r_reg();
end;

ruleset alloc_way: way_t do
  rule "clock, no job"
    decision() != ALLOCATE | victim(alloc_way)
  ==>
  var job: choice_t;
  begin
    job.kind := 0;
    undefine job.way;
    undefine job.group;
    clock(job, alloc_way);
  end;

  ruleset w: way_t do
    rule "clock, fill record"
      fill_record_ready(w) & (decision() != ALLOCATE | victim(alloc_way))
    ==>
    var job: choice_t;
    begin
      job.kind := 1;
      job.way := w;
      undefine job.group;
      clock(job, alloc_way);
    end;

    ruleset g: group_t do
      rule "clock, resident job"
        resident_job[w][g].valid & (decision() != ALLOCATE | victim(alloc_way))
      ==>
      var job: choice_t;
      begin
        job.kind := 2;
        job.way := w;
        job.group := g;
        clock(job, alloc_way);
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "a line is in at most one matchable slot"
  forall a: way_t do forall b: way_t do
    a = b | slot[a].state = FREE | slot[a].stale | slot[b].state = FREE | slot[b].stale | owner[a] != owner[b]
  end end;

invariant "reads stay within the limit"
  reads_in_use() <= read_limit;

ruleset w: way_t do
  invariant "jobs count the records still to be served"
    slot[w].jobs = (fill[w].active ? fill[w].count - fill[w].next : 0) + resident_jobs(w);
end;

-- PROGRESS
-- From any state the environment can stop offering work. From then on every
-- state must have a step that changes it until no request is pending, which
-- the stuttering check of the verifier enforces. Each such step consumes a
-- beat, a job or an M2 decision, so the drain ends.

rule "start drain"
  !drain
==>
begin
  drain := true;
end;

rule "drain complete"
  drain & forall g: group_t do forall l: line_t do !request[g][l] end end
==>
begin
  drain := false;
end;
