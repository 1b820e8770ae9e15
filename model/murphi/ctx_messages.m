-- Context protocol of mpp_top at message level.

const
  CONTEXTS: 2;
  TAGS: 4;                -- lap bit above the context number
  NO_INNER: 8;
  FIRST_ENGINES: 2;
  RESUME_SLOTS: 1;
  OUTPUT_ENTRIES: 3;      -- output register and two queue entries
  RELEASE_AHEAD: 3;
  CRYPTO_FLUSH: true;     -- crypto engine drops its jobs at pkt_rst_n

type
  ctx_index: 0..CONTEXTS-1;
  tag_t: 0..TAGS-1;
  pid_t: 0..NO_INNER;
  lap_t: 0..1;
  engine_t: 0..FIRST_ENGINES-1;
  resume_t: 0..RESUME_SLOTS-1;
  out_t: 0..OUTPUT_ENTRIES-1;
  out_count_t: 0..OUTPUT_ENTRIES;
  ctx_state_t: enum { FREE, PARSING, WAITING, RESUMING, DONE };

  context_t: record
    state: ctx_state_t;
    lap: lap_t;
    resumed: boolean;     -- accepted return without decrypt error
    decrypt_error: boolean;
  end;

  stored_t: record
    saved: pid_t;
    inner: pid_t;
    merged: boolean;
  end;

  slot_t: record
    valid: boolean;
    tag: tag_t;
  end;

  save_t: record
    valid: boolean;
    tag: tag_t;
    save: boolean;
  end;

  resume_slot_t: record
    valid: boolean;
    tag: tag_t;
    inner: pid_t;
  end;

  writeback_t: record
    valid: boolean;
    tag: tag_t;
    saved: pid_t;
    inner: pid_t;
  end;

  job_rec_t: record
    open: boolean;        -- request taken, not yet returned
    duplicate: boolean;   -- returned, may come back again
    stale: boolean;       -- taken before the last reset
  end;

  return_t: record
    valid: boolean;
    tag: tag_t;
    pid: pid_t;
    failed: boolean;
  end;

  out_entry_t: record
    tag: tag_t;
    saved: pid_t;
    inner: pid_t;
    merged: boolean;
    failed: boolean;
  end;

var
  ctx: array [ctx_index] of context_t;
  store: array [ctx_index] of stored_t;
  tail: tag_t;
  head: tag_t;
  release: tag_t;
  first_pass: array [engine_t] of slot_t;
  save_buffer: array [engine_t] of save_t;
  request: slot_t;
  jobs: array [tag_t] of job_rec_t;
  rsp: return_t;
  resume: array [resume_t] of resume_slot_t;
  writeback: array [resume_t] of writeback_t;
  out_queue: array [out_t] of out_entry_t;
  out_count: out_count_t;
  epoch: 0..1;
  resets_left: 0..1;

-- POINTER ARITHMETIC

function index_of(t: tag_t): ctx_index;
begin
  return t % CONTEXTS;
end;

function lap_of(t: tag_t): lap_t;
begin
  return t / CONTEXTS;
end;

function next_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

function distance(near: tag_t; far: tag_t): 0..TAGS-1;
begin
  return (far + TAGS - near) % TAGS;
end;

function pid_of(t: tag_t): pid_t;
begin
  return epoch * TAGS + t;
end;

function holds(t: tag_t): boolean;
begin
  return ctx[index_of(t)].lap = lap_of(t);
end;

-- OUTPUT QUEUE

procedure push_output(t: tag_t; saved: pid_t; inner: pid_t; merged: boolean; failed: boolean);
begin
  assert out_count < OUTPUT_ENTRIES "output queue overflow";
  out_queue[out_count].tag := t;
  out_queue[out_count].saved := saved;
  out_queue[out_count].inner := inner;
  out_queue[out_count].merged := merged;
  out_queue[out_count].failed := failed;
  out_count := out_count + 1;
end;

procedure pop_output();
begin
  for k: out_t do
    if k + 1 < out_count then
      out_queue[k] := out_queue[k + 1];
    end;
  end;
  out_count := out_count - 1;
  undefine out_queue[out_count];
end;

-- RESET

procedure clear_block();
begin
  for i: ctx_index do
    ctx[i].state := FREE;
    ctx[i].lap := 0;
    ctx[i].resumed := false;
    ctx[i].decrypt_error := false;
  end;
  tail := 0;
  head := 0;
  release := 0;
  for e: engine_t do
    first_pass[e].valid := false;
    undefine first_pass[e].tag;
    save_buffer[e].valid := false;
    undefine save_buffer[e].tag;
    undefine save_buffer[e].save;
  end;
  request.valid := false;
  undefine request.tag;
  rsp.valid := false;
  undefine rsp.tag;
  undefine rsp.pid;
  undefine rsp.failed;
  for r: resume_t do
    resume[r].valid := false;
    undefine resume[r].tag;
    undefine resume[r].inner;
    writeback[r].valid := false;
    undefine writeback[r].tag;
    undefine writeback[r].saved;
    undefine writeback[r].inner;
  end;
  undefine out_queue;
  out_count := 0;
end;

procedure clear_job(t: tag_t);
begin
  jobs[t].open := false;
  jobs[t].duplicate := false;
  jobs[t].stale := false;
end;

startstate
  clear_block();
  undefine store;
  for t: tag_t do
    clear_job(t);
  end;
  epoch := 0;
  resets_left := 1;
end;

-- INGRESS

ruleset e: engine_t do
  rule "arrival"
    distance(head, tail) < CONTEXTS
    & !first_pass[e].valid
    & !(rsp.valid & rsp.pid = pid_of(tail))
  ==>
  var i: ctx_index;
  begin
    i := index_of(tail);
    assert ctx[i].state = FREE "allocation of a context in use";
    ctx[i].state := PARSING;
    ctx[i].lap := lap_of(tail);
    ctx[i].resumed := false;
    ctx[i].decrypt_error := false;
    first_pass[e].valid := true;
    first_pass[e].tag := tail;

    -- a duplicate never arrives a full ring lap after its original
    jobs[tail].duplicate := false;
    jobs[tail].open := false;

    tail := next_tag(tail);
  end;
end;

-- FIRST PASS RESULT AND SAVE

ruleset e: engine_t; save: boolean do
  rule "first pass result"
    first_pass[e].valid & !save_buffer[e].valid
  ==>
  begin
    assert ctx[index_of(first_pass[e].tag)].state = PARSING & holds(first_pass[e].tag) "result for a context that is not parsing";
    save_buffer[e].valid := true;
    save_buffer[e].tag := first_pass[e].tag;
    save_buffer[e].save := save;
    first_pass[e].valid := false;
    undefine first_pass[e].tag;
  end;
end;

-- a save waits in its buffer until its crypto request can be queued
ruleset e: engine_t do
  rule "context write lands"
    save_buffer[e].valid & (!save_buffer[e].save | !request.valid)
  ==>
  var t: tag_t;
  var i: ctx_index;
  begin
    t := save_buffer[e].tag;
    i := index_of(t);
    assert ctx[i].state = PARSING & holds(t) "context write for a context that is not parsing";
    store[i].saved := pid_of(t);
    store[i].inner := NO_INNER;
    store[i].merged := false;
    if save_buffer[e].save then
      ctx[i].state := WAITING;
      request.valid := true;
      request.tag := t;
    else
      ctx[i].state := DONE;
    end;
    save_buffer[e].valid := false;
    undefine save_buffer[e].tag;
    undefine save_buffer[e].save;
  end;
end;

-- CRYPTO ENGINE

rule "crypto request taken"
  request.valid
==>
begin
  jobs[request.tag].open := true;
  request.valid := false;
  undefine request.tag;
end;

ruleset t: tag_t; failed: boolean; keep: boolean; old: boolean do
  rule "crypto return"
    !rsp.valid
    & (old -> jobs[t].stale)
    & (!old -> (jobs[t].open | jobs[t].duplicate))
  ==>
  begin
    rsp.valid := true;
    rsp.tag := t;
    rsp.failed := failed;
    if old then
      rsp.pid := (1 - epoch) * TAGS + t;
      jobs[t].stale := keep;
    else
      rsp.pid := pid_of(t);
      jobs[t].open := false;
      jobs[t].duplicate := keep;
    end;
  end;
end;

ruleset t: tag_t do
  rule "crypto forgets a returned or stale job"
    jobs[t].duplicate | jobs[t].stale
  ==>
  begin
    jobs[t].duplicate := false;
    jobs[t].stale := false;
  end;
end;

-- A return that no request produced is checked as its first beat is taken.
-- The block cannot tell it from a real return once its context waits.
ruleset t: tag_t do
  rule "unexpected return dropped"
    !rsp.valid & !(ctx[index_of(t)].state = WAITING & holds(t))
  ==>
  begin
  end;
end;

-- TAG CHECK AND STATE FETCH

rule "return dropped"
  rsp.valid & !(ctx[index_of(rsp.tag)].state = WAITING & holds(rsp.tag))
==>
begin
  rsp.valid := false;
  undefine rsp.tag;
  undefine rsp.pid;
  undefine rsp.failed;
end;

rule "return with decrypt error"
  rsp.valid & rsp.failed & ctx[index_of(rsp.tag)].state = WAITING & holds(rsp.tag)
==>
var i: ctx_index;
begin
  i := index_of(rsp.tag);
  ctx[i].state := DONE;
  ctx[i].decrypt_error := true;
  rsp.valid := false;
  undefine rsp.tag;
  undefine rsp.pid;
  undefine rsp.failed;
end;

ruleset r: resume_t do
  rule "return accepted"
    rsp.valid & !rsp.failed & ctx[index_of(rsp.tag)].state = WAITING & holds(rsp.tag) & !resume[r].valid
  ==>
  var i: ctx_index;
  begin
    i := index_of(rsp.tag);
    assert store[i].saved = pid_of(rsp.tag) "state fetch returned another packet's state word";
    ctx[i].state := RESUMING;
    ctx[i].resumed := true;
    resume[r].valid := true;
    resume[r].tag := rsp.tag;
    resume[r].inner := rsp.pid;
    rsp.valid := false;
    undefine rsp.tag;
    undefine rsp.pid;
    undefine rsp.failed;
  end;
end;

-- MERGE

ruleset r: resume_t do
  rule "merge"
    resume[r].valid & !writeback[r].valid
  ==>
  var t: tag_t;
  var i: ctx_index;
  begin
    t := resume[r].tag;
    i := index_of(t);
    assert ctx[i].state = RESUMING & holds(t) "merge for a context that is not resuming";
    if t = release & out_count < OUTPUT_ENTRIES then
      push_output(t, store[i].saved, resume[r].inner, true, false);
      ctx[i].state := DONE;
      release := next_tag(release);
    else
      writeback[r].valid := true;
      writeback[r].tag := t;
      writeback[r].saved := store[i].saved;
      writeback[r].inner := resume[r].inner;
    end;
    resume[r].valid := false;
    undefine resume[r].tag;
    undefine resume[r].inner;
  end;
end;

ruleset r: resume_t do
  rule "write-back lands"
    writeback[r].valid
  ==>
  var i: ctx_index;
  begin
    i := index_of(writeback[r].tag);
    assert ctx[i].state = RESUMING & holds(writeback[r].tag) "write-back for a context that is not resuming";
    store[i].saved := writeback[r].saved;
    store[i].inner := writeback[r].inner;
    store[i].merged := true;
    ctx[i].state := DONE;
    writeback[r].valid := false;
    undefine writeback[r].tag;
    undefine writeback[r].saved;
    undefine writeback[r].inner;
  end;
end;

-- RELEASE AND OUTPUT

rule "release read"
  release != tail
  & distance(head, release) < RELEASE_AHEAD
  & ctx[index_of(release)].state = DONE
  & out_count < OUTPUT_ENTRIES
==>
var i: ctx_index;
begin
  i := index_of(release);
  assert holds(release) "release pointer on a context of another lap";
  push_output(release, store[i].saved, store[i].inner, store[i].merged, ctx[i].decrypt_error);
  release := next_tag(release);
end;

rule "vector taken"
  out_count > 0
==>
var t: tag_t;
var i: ctx_index;
begin
  t := head;
  i := index_of(t);
  assert out_queue[0].tag = t "vector out of arrival order";
  assert ctx[i].state = DONE & holds(t) "vector of a context that is not done";
  assert out_queue[0].saved = pid_of(t) "released vector saved by another packet";
  if ctx[i].decrypt_error then
    assert out_queue[0].failed & !out_queue[0].merged "decrypt error released without its status";
  elsif ctx[i].resumed then
    assert out_queue[0].merged "resumed vector released without its inner result";
    assert out_queue[0].inner = pid_of(t) "inner result of another packet merged";
  else
    assert !out_queue[0].merged & !out_queue[0].failed "plain vector released with inner data";
  end;
  ctx[i].state := FREE;
  pop_output();
  head := next_tag(head);
end;

-- PACKET DOMAIN RESET

rule "pkt_rst_n"
  resets_left > 0
==>
begin
  clear_block();
  epoch := 1 - epoch;
  resets_left := 0;
  for t: tag_t do
    if CRYPTO_FLUSH then
      clear_job(t);
    else
      jobs[t].stale := jobs[t].open | jobs[t].duplicate;
      jobs[t].open := false;
      jobs[t].duplicate := false;
    end;
  end;
end;

-- OWNERSHIP

function owners(i: ctx_index): 0..8;
var n: 0..8;
begin
  n := 0;
  for e: engine_t do
    if first_pass[e].valid & index_of(first_pass[e].tag) = i then n := n + 1; end;
    if save_buffer[e].valid & index_of(save_buffer[e].tag) = i then n := n + 1; end;
  end;
  for r: resume_t do
    if resume[r].valid & index_of(resume[r].tag) = i then n := n + 1; end;
    if writeback[r].valid & index_of(writeback[r].tag) = i then n := n + 1; end;
  end;
  for k: out_t do
    if k < out_count then
      if index_of(out_queue[k].tag) = i then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "a context has one owner"
  forall i: ctx_index do
    owners(i) <= 1
    & (ctx[i].state = FREE -> owners(i) = 0)
    & (ctx[i].state = PARSING -> owners(i) = 1)
    & (ctx[i].state = WAITING -> owners(i) = 0)
    & (ctx[i].state = RESUMING -> owners(i) = 1)
  end;

invariant "release pointer between head and tail"
  distance(head, release) <= distance(head, tail)
  & distance(head, release) <= RELEASE_AHEAD
  & distance(head, release) = out_count;

invariant "contexts outside the ring are free"
  forall i: ctx_index do
    (exists k: 0..TAGS-1 do
       k < distance(head, tail) & index_of((head + k) % TAGS) = i
     end)
    = (ctx[i].state != FREE)
  end;

-- every state can drain to an empty ring after its one reset
liveness "ring drains"
  tail = head & out_count = 0 & resets_left = 0;
