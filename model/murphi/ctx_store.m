-- Context store pipeline of mpp_top, one rule firing per pkt_clk cycle.

const
  CONTEXTS: 3;
  TAGS: 6;
  GENS: 2;                -- data generations per context
  UNWRITTEN: 2;
  SAVE_DEPTH: 2;          -- save buffer entries per first-pass engine
  RESUME_SLOTS: 2;
  MASK_ENTRIES: 2;
  OUTPUT_ENTRIES: 3;      -- output register and two queue entries
  RELEASE_AHEAD: 3;
  FORWARDING: true;

type
  ctx_index: 0..CONTEXTS-1;
  tag_t: 0..TAGS-1;
  gen_t: 0..UNWRITTEN;
  engine_t: 0..1;
  depth_t: 0..SAVE_DEPTH;
  slot_t: 0..RESUME_SLOTS-1;
  mask_t: 0..MASK_ENTRIES-1;
  out_t: 0..OUTPUT_ENTRIES-1;
  out_count_t: 0..OUTPUT_ENTRIES;
  ctx_state_t: enum { FREE, PARSING, WAITING, RESUMING, DONE };

  data_t: record
    gen: gen_t;
    merged: boolean;
  end;

  context_t: record
    state: ctx_state_t;
    lap: 0..1;
    engine: engine_t;
    started: boolean;     -- first-pass result beats have begun
    gen: gen_t;
    decrypt_error: boolean;
    resumed: boolean;
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    save: boolean;
    data: data_t;
  end;

  beat_t: record
    valid: boolean;
    tag: tag_t;
    save: boolean;
  end;

  read_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
  end;

  return_t: record
    valid: boolean;
    tag: tag_t;
    failed: boolean;
  end;

  holding_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;         -- merge read of words 0-7
  end;

  mask_entry_t: record
    valid: boolean;
    tag: tag_t;
    data: data_t;
  end;

  out_entry_t: record
    tag: tag_t;
    filled: boolean;
    data: data_t;
  end;

var
  mark_at_accept: boolean;
  ctx: array [ctx_index] of context_t;
  memory: array [ctx_index] of data_t;
  tail: tag_t;
  head: tag_t;
  release: tag_t;
  result_beat: array [engine_t] of beat_t;
  save_buffer: array [engine_t] of array [0..SAVE_DEPTH-1] of write_t;
  save_count: array [engine_t] of depth_t;
  writeback: write_t;
  writing: write_t;       -- on the macro write pins this cycle
  arbiter_turn: engine_t;
  ingress_turn: engine_t;
  rsp: return_t;
  fetch: read_t;          -- state fetch data out of the macros
  mask_buffer: array [mask_t] of mask_entry_t;
  resume: array [slot_t] of read_t;
  holding: holding_t;
  release_read: read_t;
  out_queue: array [out_t] of out_entry_t;
  out_count: out_count_t;

-- POINTERS

function index_of(t: tag_t): ctx_index;
begin
  return t % CONTEXTS;
end;

function lap_of(t: tag_t): 0..1;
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

-- FORWARDING

-- youngest first: write-back, save buffers, the write on the macro pins
function read_store(t: tag_t): data_t;
var d: data_t;
var i: ctx_index;
begin
  i := index_of(t);
  d := memory[i];
  if FORWARDING then
    if writing.valid & writing.tag = t then
      d := writing.data;
    end;
    for e: engine_t do
      for k: 0..SAVE_DEPTH-1 do
        if k < save_count[e] then
          if save_buffer[e][k].tag = t then
            d := save_buffer[e][k].data;
          end;
        end;
      end;
    end;
    if writeback.valid & writeback.tag = t then
      d := writeback.data;
    end;
  end;
  return d;
end;

function expected_saved(t: tag_t): data_t;
var d: data_t;
begin
  d.gen := ctx[index_of(t)].gen;
  d.merged := false;
  return d;
end;

-- RING STATE CHANGE FOR A WRITE

procedure write_done(w: write_t);
var i: ctx_index;
begin
  i := index_of(w.tag);
  if w.save then
    assert ctx[i].state = PARSING "save for a context that is not parsing";
    ctx[i].state := WAITING;
  elsif w.data.merged then
    assert ctx[i].state = RESUMING "write-back for a context that is not resuming";
    ctx[i].state := DONE;
  else
    assert ctx[i].state = PARSING "result for a context that is not parsing";
    ctx[i].state := DONE;
  end;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.save;
  undefine w.data;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.data;
end;

procedure push_output(t: tag_t; filled: boolean; d: data_t);
begin
  assert out_count < OUTPUT_ENTRIES "output queue overflow";
  out_queue[out_count].tag := t;
  out_queue[out_count].filled := filled;
  if filled then
    out_queue[out_count].data := d;
  end;
  out_count := out_count + 1;
end;

ruleset mode: boolean do
  startstate
    mark_at_accept := mode;
    for i: ctx_index do
      ctx[i].state := FREE;
      ctx[i].lap := 0;
      undefine ctx[i].engine;
      ctx[i].started := false;
      ctx[i].gen := 0;
      ctx[i].decrypt_error := false;
      ctx[i].resumed := false;
      memory[i].gen := UNWRITTEN;
      memory[i].merged := false;
    end;
    tail := 0;
    head := 0;
    release := 0;
    for e: engine_t do
      result_beat[e].valid := false;
      undefine result_beat[e].tag;
      undefine result_beat[e].save;
      undefine save_buffer[e];
      save_count[e] := 0;
    end;
    clear_write(writeback);
    clear_write(writing);
    arbiter_turn := 0;
    ingress_turn := 0;
    rsp.valid := false;
    undefine rsp.tag;
    undefine rsp.failed;
    clear_read(fetch);
    for m: mask_t do
      mask_buffer[m].valid := false;
      undefine mask_buffer[m].tag;
      undefine mask_buffer[m].data;
    end;
    for s: slot_t do
      clear_read(resume[s]);
    end;
    holding.valid := false;
    undefine holding.tag;
    undefine holding.data;
    clear_read(release_read);
    undefine out_queue;
    out_count := 0;
  end;
end;

-- Inputs of one cycle:
--   arrive    a packet to the first-pass engines in turn
--   result_e  0 none, 1 save, 2 other cause, for the engine's oldest packet
--   ret       0 none, else a return for context ret-1
--   finish    0 none, else resume slot finish-1 puts its first result beat out
--   ready     vec_out_ready
ruleset arrive: boolean; result_0: 0..2; result_1: 0..2; ret: 0..CONTEXTS; finish: 0..RESUME_SLOTS; ready: boolean do
rule "cycle"
  (arrive -> distance(head, tail) < CONTEXTS)
  & (ret > 0 -> (ctx[ret - 1].state = WAITING & !rsp.valid))
  & (finish > 0 -> resume[finish - 1].valid)
==>
var results: array [engine_t] of 0..2;
var oldest: array [engine_t] of 0..TAGS;
var t: tag_t;
var i: ctx_index;
var d: data_t;
var next_writing: write_t;
var fetch_issued: boolean;
var merge_issued: boolean;
var fetch_next: read_t;
var release_next: read_t;
var slot_free: 0..RESUME_SLOTS;
var mask_free: 0..MASK_ENTRIES;
var taken: boolean;
var arriving: 0..2;
begin
  arriving := 0;
  if arrive then
    arriving := ingress_turn + 1;
  end;
  results[0] := result_0;
  results[1] := result_1;

  -- OLDEST PACKET OF EACH FIRST-PASS ENGINE
  for e: engine_t do
    oldest[e] := TAGS;
    for k: 0..TAGS-1 do
      if k < distance(head, tail) & oldest[e] = TAGS then
        t := (head + k) % TAGS;
        i := index_of(t);
        if ctx[i].state = PARSING & ctx[i].engine = e & !ctx[i].started then
          oldest[e] := t;
        end;
      end;
    end;
  end;

  -- a result needs a packet, a free bus and room for everything the engine may start
  for e: engine_t do
    if results[e] > 0 then
      if oldest[e] = TAGS | result_beat[e].valid then
        results[e] := 0;
      elsif save_count[e] + 1 > SAVE_DEPTH then
        results[e] := 0;
      end;
    end;
  end;

  -- READ PORT: STATE FETCH, MERGE READ, RELEASE
  fetch_issued := false;
  merge_issued := false;
  clear_read(fetch_next);
  clear_read(release_next);

  -- output register handshake
  if out_count > 0 & ready then
    if out_queue[0].filled then
      t := out_queue[0].tag;
      i := index_of(t);
      assert t = head "vector out of arrival order";
      assert ctx[i].state = DONE & ctx[i].lap = lap_of(t) "vector of a context that is not done";
      assert out_queue[0].data.gen = ctx[i].gen "released vector is stale";
      assert out_queue[0].data.merged = (ctx[i].resumed & !ctx[i].decrypt_error) "released vector lacks its merge";
      ctx[i].state := FREE;
      head := next_tag(head);
      for k: out_t do
        if k + 1 < out_count then
          out_queue[k] := out_queue[k + 1];
        end;
      end;
      out_count := out_count - 1;
      undefine out_queue[out_count];
    end;
  end;

  -- release read data into its reserved entry
  if release_read.valid then
    taken := false;
    for k: out_t do
      if k < out_count & !taken then
        if !out_queue[k].filled then
          assert out_queue[k].tag = release_read.tag "release data into another entry";
          out_queue[k].filled := true;
          out_queue[k].data := release_read.data;
          taken := true;
        end;
      end;
    end;
    assert taken "release data without an entry";
  end;

  -- tag check and state fetch
  if rsp.valid then
    t := rsp.tag;
    i := index_of(t);
    assert ctx[i].state = WAITING & ctx[i].lap = lap_of(t) "return for a context that is not waiting";
    slot_free := 0;
    for s: slot_t do
      if !resume[s].valid then slot_free := slot_free + 1; end;
    end;
    mask_free := 0;
    for m: mask_t do
      if !mask_buffer[m].valid then mask_free := mask_free + 1; end;
    end;
    if fetch.valid then
      slot_free := slot_free - 1;
      mask_free := mask_free - 1;
    end;
    if rsp.failed then
      ctx[i].state := DONE;
      ctx[i].decrypt_error := true;
      rsp.valid := false;
      undefine rsp.tag;
      undefine rsp.failed;
    elsif slot_free > 0 & mask_free > 0 then
      ctx[i].state := RESUMING;
      ctx[i].resumed := true;
      fetch_next.valid := true;
      fetch_next.tag := t;
      fetch_next.data := read_store(t);
      fetch_issued := true;
      rsp.valid := false;
      undefine rsp.tag;
      undefine rsp.failed;
    end;
  end;

  -- state word into the mask buffer and a resume slot
  if fetch.valid then
    assert fetch.data = expected_saved(fetch.tag) "state fetch returned stale data";
    taken := false;
    for m: mask_t do
      if !mask_buffer[m].valid & !taken then
        mask_buffer[m].valid := true;
        mask_buffer[m].tag := fetch.tag;
        mask_buffer[m].data := fetch.data;
        taken := true;
      end;
    end;
    assert taken "mask buffer overflow";
    taken := false;
    for s: slot_t do
      if !resume[s].valid & !taken then
        resume[s].valid := true;
        resume[s].tag := fetch.tag;
        undefine resume[s].data;
        taken := true;
      end;
    end;
    assert taken "resume slot overflow";
  end;
  fetch := fetch_next;

  -- merge on the second result beat
  if holding.valid then
    t := holding.tag;
    i := index_of(t);
    assert ctx[i].state = RESUMING & ctx[i].lap = lap_of(t) "merge for a context that is not resuming";
    assert holding.data = expected_saved(t) "merge read returned stale data";
    taken := false;
    for m: mask_t do
      if mask_buffer[m].valid & !taken then
        if mask_buffer[m].tag = t then
          assert mask_buffer[m].data = expected_saved(t) "stale mask in the mask buffer";
          taken := true;
        end;
      end;
    end;
    assert taken "merge without its mask";
    d.gen := ctx[i].gen;
    d.merged := true;
    taken := false;
    if t = release & out_count < OUTPUT_ENTRIES then
      push_output(t, true, d);
      ctx[i].state := DONE;
      release := next_tag(release);
      taken := true;
    elsif !writeback.valid then
      writeback.valid := true;
      writeback.tag := t;
      writeback.save := false;
      writeback.data := d;
      if mark_at_accept then
        write_done(writeback);
      end;
      taken := true;
    end;
    if taken then
      for m: mask_t do
        if mask_buffer[m].valid then
          if mask_buffer[m].tag = t then
            mask_buffer[m].valid := false;
            undefine mask_buffer[m].tag;
            undefine mask_buffer[m].data;
          end;
        end;
      end;
      holding.valid := false;
      undefine holding.tag;
      undefine holding.data;
    end;
  end;

  -- first result beat of a resume slot, merge read of words 0-7
  if finish > 0 & !holding.valid then
    t := resume[finish - 1].tag;
    holding.valid := true;
    holding.tag := t;
    holding.data := read_store(t);
    merge_issued := true;
    clear_read(resume[finish - 1]);
  end;

  -- release read of all nine words, only on a cycle with no other read
  if !fetch_issued & !merge_issued & release != tail & distance(head, release) < RELEASE_AHEAD & out_count < OUTPUT_ENTRIES then
    i := index_of(release);
    if ctx[i].state = DONE then
      release_next.valid := true;
      release_next.tag := release;
      release_next.data := read_store(release);
      push_output(release, false, release_next.data);
      release := next_tag(release);
    end;
  end;
  release_read := release_next;

  -- WRITE PORT

  -- write on the macro pins lands at this edge
  if writing.valid then
    memory[index_of(writing.tag)] := writing.data;
    if !mark_at_accept then
      write_done(writing);
    end;
  end;

  -- write arbiter, write-backs first, then the save buffers in turn
  clear_write(next_writing);
  if writeback.valid then
    next_writing := writeback;
    clear_write(writeback);
  else
    for n: 0..1 do
      if !next_writing.valid then
        if save_count[(arbiter_turn + n) % 2] > 0 then
          next_writing := save_buffer[(arbiter_turn + n) % 2][0];
          for k: 0..SAVE_DEPTH-2 do
            save_buffer[(arbiter_turn + n) % 2][k] := save_buffer[(arbiter_turn + n) % 2][k + 1];
          end;
          save_count[(arbiter_turn + n) % 2] := save_count[(arbiter_turn + n) % 2] - 1;
          undefine save_buffer[(arbiter_turn + n) % 2][save_count[(arbiter_turn + n) % 2]];
          arbiter_turn := 1 - ((arbiter_turn + n) % 2);
        end;
      end;
    end;
  end;
  writing := next_writing;

  -- second result beat, result accepted into the save buffer
  for e: engine_t do
    if result_beat[e].valid then
      assert save_count[e] < SAVE_DEPTH "save buffer overflow";
      t := result_beat[e].tag;
      save_buffer[e][save_count[e]].valid := true;
      save_buffer[e][save_count[e]].tag := t;
      save_buffer[e][save_count[e]].save := result_beat[e].save;
      save_buffer[e][save_count[e]].data := expected_saved(t);
      if mark_at_accept then
        write_done(save_buffer[e][save_count[e]]);
      end;
      save_count[e] := save_count[e] + 1;
      result_beat[e].valid := false;
      undefine result_beat[e].tag;
      undefine result_beat[e].save;
    end;
  end;

  -- first result beat
  for e: engine_t do
    if results[e] > 0 then
      t := oldest[e];
      ctx[index_of(t)].started := true;
      result_beat[e].valid := true;
      result_beat[e].tag := t;
      result_beat[e].save := (results[e] = 1);
    end;
  end;

  -- crypto return, first beat
  if ret > 0 then
    i := ret - 1;
    rsp.valid := true;
    rsp.tag := ctx[i].lap * CONTEXTS + i;
    rsp.failed := false;
  end;

  -- ARRIVAL
  if arriving > 0 then
    taken := false;
    for k: 0..TAGS-1 do
      if k < distance(head, tail) then
        i := index_of((head + k) % TAGS);
        if ctx[i].state = PARSING & ctx[i].engine = arriving - 1 & !ctx[i].started then
          if taken then
            arriving := 0;
          end;
          taken := true;
        end;
      end;
    end;
  end;
  if arriving > 0 then
    i := index_of(tail);
    assert ctx[i].state = FREE "allocation of a context in use";
    ctx[i].state := PARSING;
    ctx[i].lap := lap_of(tail);
    ctx[i].engine := arriving - 1;
    ctx[i].started := false;
    ctx[i].gen := (ctx[i].gen + 1) % GENS;
    ctx[i].decrypt_error := false;
    ctx[i].resumed := false;
    tail := next_tag(tail);
    ingress_turn := 1 - ingress_turn;
  end;
end;
end;

invariant "release pointer between head and tail"
  distance(head, release) <= distance(head, tail)
  & distance(head, release) <= RELEASE_AHEAD
  & distance(head, release) = out_count;

-- every state can drain to an empty ring
liveness "ring drains"
  tail = head;
