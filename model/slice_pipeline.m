-- Slice pipeline, cycle by cycle, with tracker, held updates, line buffers, delta queue and coalescer

const
  UPDATES: 3;
  LBAS: 3;
  LINES: 2;
  OFFSETS: 2;
  TRACKER: 2;
  HELD: 2;
  QUEUE: 2;
  COALESCER: 2;
  RETRY_LIMIT: 1;
  UPD_LAG: 1;
  SLOTS: 6;

  -- entry values: chunks 0 to 2, and UNMAPPED
  CHUNKS: 3;
  UNMAPPED: 3;
  INITIAL: 0;

type
  update_t: 1..UPDATES;
  lba_t: 0..LBAS-1;
  line_t: 0..LINES-1;
  offset_t: 0..OFFSETS-1;
  chunk_t: 0..CHUNKS-1;
  value_t: 0..UNMAPPED;
  new_value_t: 1..UNMAPPED;
  entry_t: 0..TRACKER-1;
  entry_or_none_t: 0..TRACKER;
  held_t: 0..HELD-1;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  coal_t: 0..COALESCER-1;
  coal_or_none_t: 0..COALESCER;
  slot_t: 0..SLOTS-1;
  attempt_t: 0..RETRY_LIMIT;
  promise_t: 0..UPD_LAG;
  count_t: -UPDATES-1..UPDATES+1;
  balance_t: -2*UPDATES-1..2*UPDATES+1;

  response_t: enum { NO_RESPONSE, OKAY, FAILED };
  slot_use_t: enum { USE_NOTHING, USE_FILL, USE_REPLAY };
  update_state_t: enum { NOT_SENT, ACCEPTED, WRITTEN, COMPLETE, DROPPED };
  op_kind_t: enum { EMPTY, FRESH, REPLAY, FILL, MISS_MARK };
  miss_state_t: enum { FREE, WAIT_WAY, WAIT_WRITE_BACK, WAIT_FILL_BUFFER, READING,
                       FILL_READY, FILL_QUEUED, FILLING, REPLAYING };
  write_state_t: enum { WB_FREE, WB_CLAIMED, WB_WRITING };

  -- a pipeline slot; fields not used by its kind stay undefined
  op_t: record
    kind: op_kind_t;
    id: update_t;
    entry: entry_or_none_t;
    line: line_t;
    old: value_t;
    has_decrement: boolean;
    decrement: chunk_t;
    has_increment: boolean;
    increment: chunk_t;
  end;

  -- a delta pair in the queue or in the merge stage; targets are set at admission
  pair_t: record
    valid: boolean;
    id: update_t;
    has_decrement: boolean;
    decrement: chunk_t;
    decrement_target: coal_t;
    decrement_allocates: boolean;
    has_increment: boolean;
    increment: chunk_t;
    increment_target: coal_t;
    increment_allocates: boolean;
  end;

  miss_t: record
    state: miss_state_t;
    line: line_t;
    attempt: attempt_t;
  end;

  held_slot_t: record
    valid: boolean;
    id: update_t;
    entry: entry_t;
  end;

  coal_entry_t: record
    valid: boolean;
    chunk: chunk_t;
    count: count_t;
  end;

  line_data_t: array [offset_t] of value_t;
  probed_t: array [coal_t] of boolean;

var
  -- workload and reference
  next_update: 1..UPDATES+1;
  update_lba: array [update_t] of lba_t;
  update_value: array [update_t] of new_value_t;
  update_state: array [update_t] of update_state_t;
  reference: array [lba_t] of value_t;
  balance: array [chunk_t] of balance_t;

  -- slice
  -- promise counts the coming cycles in which upd_ready, as already sent, still
  -- allows a push
  promise: promise_t;
  -- pipe[k] holds the operation that finished cycle k, so cycle k works on
  -- pipe[k-1] and the probe in cycle 6 on the pair of pipe[5]
  pipe: array [slot_t] of op_t;
  miss: array [entry_t] of miss_t;
  held: array [held_t] of held_slot_t;
  way_owner: entry_or_none_t;
  way_valid: boolean;
  way_line: line_t;
  way_dirty: boolean;
  way_data: line_data_t;
  fill_owner: entry_or_none_t;
  fill_data: line_data_t;
  write_state: write_state_t;
  write_line: line_t;
  write_attempt: attempt_t;
  write_data: line_data_t;
  queue: array [queue_t] of pair_t;
  queue_count: queue_count_t;
  merging: pair_t;
  coal: array [coal_t] of coal_entry_t;

  -- DRAM
  dram: array [lba_t] of value_t;

-- address split

function line_of(a: lba_t): line_t;
begin
  return a / OFFSETS;
end;

function offset_of(a: lba_t): offset_t;
begin
  return a % OFFSETS;
end;

function lba_at(l: line_t; o: offset_t): lba_t;
begin
  return l * OFFSETS + o;
end;

function lba_exists(l: line_t; o: offset_t): boolean;
begin
  return l * OFFSETS + o < LBAS;
end;

-- table helpers

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

function is_update(kind: op_kind_t): boolean;
begin
  return kind = FRESH | kind = REPLAY;
end;

function lookup(l: line_t): entry_or_none_t;
begin
  for e: entry_t do
    if miss[e].state != FREE & miss[e].line = l then
      return e;
    end;
  end;
  return TRACKER;
end;

function free_entries(): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  for e: entry_t do
    if miss[e].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_held(): 0..HELD;
var n: 0..HELD;
begin
  n := 0;
  for h: held_t do
    if !held[h].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_for(e: entry_t): boolean;
begin
  return exists h: held_t do held[h].valid & held[h].entry = e end;
end;

-- Held slots are kept packed in arrival order.
procedure remove_held(h: held_t);
begin
  for k: held_t do
    if k >= h & k < HELD-1 then
      held[k] := held[k+1];
    end;
  end;
  held[HELD-1].valid := false;
  undefine held[HELD-1].id;
  undefine held[HELD-1].entry;
end;

procedure hold(id: update_t; e: entry_t);
var placed: boolean;
begin
  placed := false;
  for h: held_t do
    if !placed & !held[h].valid then
      held[h].valid := true;
      held[h].id := id;
      held[h].entry := e;
      placed := true;
    end;
  end;
  if !placed then
    error "held-update buffer overflow";
  end;
end;

function write_buffer_holds(l: line_t): boolean;
begin
  return write_state != WB_FREE & write_line = l;
end;

function filling(l: line_t): boolean;
begin
  return exists e: entry_t do miss[e].state = FILLING & miss[e].line = l end;
end;

function installed(l: line_t): boolean;
begin
  return way_valid & way_line = l & !filling(l);
end;

procedure free_entry(e: entry_t);
begin
  miss[e].state := FREE;
  undefine miss[e].line;
  undefine miss[e].attempt;
  if way_owner = e then
    way_owner := TRACKER;
  end;
end;

procedure wait_for_line(e: entry_t);
begin
  if write_buffer_holds(miss[e].line) then
    miss[e].state := WAIT_WRITE_BACK;
  else
    miss[e].state := WAIT_FILL_BUFFER;
  end;
end;

-- pipeline counts

function updates_in(first: slot_t; last: slot_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if s >= first & s <= last & is_update(pipe[s].kind) then
      n := n + 1;
    end;
  end;
  return n;
end;

function fresh_in(first: slot_t; last: slot_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if s >= first & s <= last & pipe[s].kind = FRESH then
      n := n + 1;
    end;
  end;
  return n;
end;

-- delta queue

procedure clear_pair(var p: pair_t);
begin
  undefine p;
  p.valid := false;
end;

function has_pair(op: op_t): boolean;
begin
  if !is_update(op.kind) then
    return false;
  end;
  return op.has_decrement | op.has_increment;
end;

procedure pair_of(op: op_t; var p: pair_t);
begin
  clear_pair(p);
  p.valid := true;
  p.id := op.id;
  p.has_decrement := op.has_decrement;
  if op.has_decrement then
    p.decrement := op.decrement;
  end;
  p.has_increment := op.has_increment;
  if op.has_increment then
    p.increment := op.increment;
  end;
end;

-- The probe takes the queue head while the queue holds a pair, and otherwise
-- the pair formed in cycle 5, which bypasses the queue.
procedure probe_source(var p: pair_t);
begin
  clear_pair(p);
  if queue_count > 0 then
    p := queue[0];
  elsif has_pair(pipe[5]) then
    pair_of(pipe[5], p);
  end;
end;

procedure queue_pop();
begin
  for k: queue_t do
    if k < QUEUE-1 then
      queue[k] := queue[k+1];
    end;
  end;
  clear_pair(queue[QUEUE-1]);
  queue_count := queue_count - 1;
end;

procedure queue_append(op: op_t);
var p: pair_t;
begin
  if queue_count = QUEUE then
    error "delta queue overflow";
  end;
  pair_of(op, p);
  queue[queue_count] := p;
  queue_count := queue_count + 1;
end;

-- coalescer helpers

-- An entry that this cycle's merge touches must not leave in this cycle, or
-- the merged delta is lost.
function merge_touches(c: coal_t): boolean;
begin
  if !merging.valid then
    return false;
  end;
  return (merging.has_decrement & merging.decrement_target = c)
       | (merging.has_increment & merging.increment_target = c);
end;

function merge_allocates(c: coal_t): boolean;
begin
  if !merging.valid then
    return false;
  end;
  return (merging.has_decrement & merging.decrement_allocates & merging.decrement_target = c)
       | (merging.has_increment & merging.increment_allocates & merging.increment_target = c);
end;

function probe_matches(c: coal_t): boolean;
var p: pair_t;
begin
  probe_source(p);
  if !p.valid | !coal[c].valid then
    return false;
  end;
  return (p.has_decrement & p.decrement = coal[c].chunk)
       | (p.has_increment & p.increment = coal[c].chunk);
end;

-- delta of an operation that has written the map but not yet reached the probe

function pending_delta(op: op_t; c: chunk_t): -1..1;
var old: value_t;
var new: value_t;
begin
  if !is_update(op.kind) then
    return 0;
  end;
  if !isundefined(op.old) then
    old := op.old;
    new := update_value[op.id];
    if old = new then
      return 0;
    end;
    if old = c then
      return -1;
    end;
    if new = c then
      return 1;
    end;
    return 0;
  end;
  if !isundefined(op.has_decrement) then
    if op.has_decrement & op.decrement = c then
      return -1;
    end;
    if op.has_increment & op.increment = c then
      return 1;
    end;
  end;
  return 0;
end;

function pair_delta(p: pair_t; c: chunk_t): -1..1;
begin
  if !p.valid then
    return 0;
  end;
  if p.has_decrement & p.decrement = c then
    return -1;
  end;
  if p.has_increment & p.increment = c then
    return 1;
  end;
  return 0;
end;

function delta_total(c: chunk_t): balance_t;
var n: balance_t;
begin
  n := balance[c];
  for d: coal_t do
    if coal[d].valid then
      if coal[d].chunk = c then
        n := n + coal[d].count;
      end;
    end;
  end;
  for s: slot_t do
    if s >= 3 then
      n := n + pending_delta(pipe[s], c);
    end;
  end;
  for k: queue_t do
    if k < queue_count then
      n := n + pair_delta(queue[k], c);
    end;
  end;
  n := n + pair_delta(merging, c);
  return n;
end;

-- coalescer probe and admission

-- A delta merges into the open entry of its chunk, or into the entry that the
-- merging pair gives its chunk, or needs a free entry. The entry that leaves
-- in this cycle matches nothing, and an entry counts as free only if it is
-- empty now and not being allocated by the merging pair.
procedure probe_one(chunk: chunk_t; var target: coal_t; var allocates: boolean;
                    taken: coal_or_none_t; leaving: coal_or_none_t; var found: boolean);
begin
  found := false;
  for c: coal_t do
    if !found & coal[c].valid & c != leaving & coal[c].chunk = chunk then
      target := c;
      allocates := false;
      found := true;
    end;
  end;

  if !found & merging.valid then
    if merging.has_decrement & merging.decrement = chunk then
      target := merging.decrement_target;
      allocates := false;
      found := true;
    elsif merging.has_increment & merging.increment = chunk then
      target := merging.increment_target;
      allocates := false;
      found := true;
    end;
  end;

  for c: coal_t do
    if !found & !coal[c].valid & c != taken & !merge_allocates(c) then
      target := c;
      allocates := true;
      found := true;
    end;
  end;
end;

-- Entries free for the probed pair: empty now and not allocated by the merging
-- pair
function free_for_probe(): 0..COALESCER;
var n: 0..COALESCER;
begin
  n := 0;
  for c: coal_t do
    if !coal[c].valid & !merge_allocates(c) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A pair is admitted whole when the free entries cover its valid deltas, with
-- no regard to what they match, and otherwise waits.
procedure probe(var p: pair_t; leaving: coal_or_none_t; var admitted: boolean);
var taken: coal_or_none_t;
var found: boolean;
var needed: 0..2;
begin
  needed := 0;
  if p.has_decrement then
    needed := needed + 1;
  end;
  if p.has_increment then
    needed := needed + 1;
  end;
  admitted := needed <= free_for_probe();

  taken := COALESCER;
  if admitted & p.has_decrement then
    probe_one(p.decrement, p.decrement_target, p.decrement_allocates, COALESCER, leaving, found);
    assert found "admitted delta without an entry";
    if p.decrement_allocates then
      taken := p.decrement_target;
    end;
  end;
  if admitted & p.has_increment then
    probe_one(p.increment, p.increment_target, p.increment_allocates, taken, leaving, found);
    assert found "admitted delta without an entry";
  end;
end;

-- coalescer merge

-- A count that reaches zero frees its entry, except when the admitted probe of
-- the same cycle matched that entry. Freeing it then would send the probed delta
-- into an empty entry next cycle.
procedure merge_one(chunk: chunk_t; target: coal_t; allocates: boolean; delta: count_t; kept: boolean);
begin
  if allocates then
    assert !coal[target].valid "allocation over a live coalescer entry";
    coal[target].valid := true;
    coal[target].chunk := chunk;
    coal[target].count := delta;
  else
    assert coal[target].valid "merge into an empty coalescer entry";
    assert coal[target].chunk = chunk "merge into another chunk's entry";
    coal[target].count := coal[target].count + delta;
    if coal[target].count = 0 & !kept then
      coal[target].valid := false;
      undefine coal[target].chunk;
      undefine coal[target].count;
    end;
  end;
end;

procedure merge(probed: probed_t);
begin
  if merging.has_decrement then
    merge_one(merging.decrement, merging.decrement_target, merging.decrement_allocates, -1,
              probed[merging.decrement_target]);
  end;
  if merging.has_increment then
    merge_one(merging.increment, merging.increment_target, merging.increment_allocates, 1,
              probed[merging.increment_target]);
  end;
  update_state[merging.id] := COMPLETE;
end;

-- map write

procedure map_write_update();
var id: update_t;
var a: lba_t;
var l: line_t;
var old: value_t;
var new: value_t;
begin
  id := pipe[2].id;
  a := update_lba[id];
  l := line_of(a);
  assert way_valid & way_line = l "map write to a line that is not installed";

  for k: update_t do
    if k < id & update_state[k] = ACCEPTED & line_of(update_lba[k]) = l then
      error "same-line updates written out of arrival order";
    end;
  end;

  old := way_data[offset_of(a)];
  assert old = reference[a] "old entry is not the last value written to the LBA";

  new := update_value[id];
  if old != new then
    if old != UNMAPPED then
      balance[old] := balance[old] + 1;
    end;
    if new != UNMAPPED then
      balance[new] := balance[new] - 1;
    end;
  end;

  way_data[offset_of(a)] := new;
  reference[a] := new;
  pipe[2].old := old;
  update_state[id] := WRITTEN;
end;

procedure map_write_fill();
var e: entry_t;
var l: line_t;
begin
  e := pipe[2].entry;
  l := miss[e].line;
  if write_state = WB_CLAIMED & write_line != l then
    write_data := way_data;
    write_state := WB_WRITING;
    write_attempt := 0;
  end;

  for o: offset_t do
    if lba_exists(l, o) then
      assert fill_data[o] = reference[lba_at(l, o)] "fill returned a stale line";
    end;
  end;
  way_data := fill_data;
  way_dirty := false;
  miss[e].state := REPLAYING;
  fill_owner := TRACKER;
  undefine fill_data;
end;

-- hit, miss or hold

-- The tracker match was taken two cycles ago. It is used only if that entry
-- still tracks this line, because the entry can be freed by a last replay or a
-- failed fill in between. Misses decided in the two cycles ahead are not in
-- the match and are compared here.
procedure decide_fresh();
var id: update_t;
var l: line_t;
var e: entry_or_none_t;
begin
  id := pipe[1].id;
  l := line_of(update_lba[id]);
  e := TRACKER;

  if pipe[1].entry != TRACKER then
    if miss[pipe[1].entry].state != FREE & miss[pipe[1].entry].line = l then
      e := pipe[1].entry;
    end;
  end;
  for s: slot_t do
    if e = TRACKER & (s = 2 | s = 3) & pipe[s].kind = MISS_MARK then
      if pipe[s].line = l & miss[pipe[s].entry].state != FREE & miss[pipe[s].entry].line = l then
        e := pipe[s].entry;
      end;
    end;
  end;

  if e != TRACKER then
    hold(id, e);
    clear_op(pipe[1]);
  elsif installed(l) then
    way_dirty := true;
    pipe[1].entry := TRACKER;
  else
    e := TRACKER;
    for f: entry_t do
      if e = TRACKER & miss[f].state = FREE then
        e := f;
      end;
    end;
    if e = TRACKER then
      error "tracker overflow";
    end;
    miss[e].line := l;
    miss[e].attempt := 0;
    if way_owner = TRACKER then
      way_owner := e;
      wait_for_line(e);
    else
      miss[e].state := WAIT_WAY;
    end;
    hold(id, e);
    clear_op(pipe[1]);
    pipe[1].kind := MISS_MARK;
    pipe[1].entry := e;
    pipe[1].line := l;
  end;
end;

-- The entry, and the way it reserved, stay until its last held update has
-- been decided on replay, so no other fill can evict the line under a replay.
procedure decide_replay();
var e: entry_t;
begin
  e := pipe[1].entry;
  assert installed(line_of(update_lba[pipe[1].id])) "replay missed its line";
  way_dirty := true;
  if !holds_for(e) then
    free_entry(e);
  end;
end;

procedure tag_write();
var e: entry_t;
begin
  e := pipe[1].entry;
  assert !(way_valid & way_line = miss[e].line) "line installed twice";
  if way_valid & way_dirty then
    assert write_state = WB_FREE "fill entered with no write-back buffer";
    write_state := WB_CLAIMED;
    write_line := way_line;
  end;
  way_valid := true;
  way_line := miss[e].line;
  miss[e].state := FILLING;
end;

-- responses from DRAM

procedure fill_response(response: response_t);
var e: entry_t;
begin
  e := fill_owner;
  if response = OKAY then
    for o: offset_t do
      if lba_exists(miss[e].line, o) then
        fill_data[o] := dram[lba_at(miss[e].line, o)];
      end;
    end;
    miss[e].state := FILL_READY;
  elsif miss[e].attempt < RETRY_LIMIT then
    miss[e].attempt := miss[e].attempt + 1;
  else
    for h: held_t do
      if held[HELD-1-h].valid & held[HELD-1-h].entry = e then
        update_state[held[HELD-1-h].id] := DROPPED;
        remove_held(HELD-1-h);
      end;
    end;
    free_entry(e);
    fill_owner := TRACKER;
  end;
end;

procedure wake_after_write();
begin
  for e: entry_t do
    if miss[e].state = WAIT_WRITE_BACK & miss[e].line = write_line then
      miss[e].state := WAIT_FILL_BUFFER;
    end;
  end;
end;

procedure clear_write_buffer();
begin
  write_state := WB_FREE;
  undefine write_line;
  undefine write_attempt;
  undefine write_data;
end;

-- A write-back that fails its last retry drops the line's dirty entries and
-- gives up its buffer, so a miss waiting on it reads the DRAM image.
procedure write_response(response: response_t);
begin
  if response = OKAY then
    for o: offset_t do
      if lba_exists(write_line, o) then
        dram[lba_at(write_line, o)] := write_data[o];
      end;
    end;
    wake_after_write();
    clear_write_buffer();
  elsif write_attempt < RETRY_LIMIT then
    write_attempt := write_attempt + 1;
  else
    for o: offset_t do
      if lba_exists(write_line, o) then
        reference[lba_at(write_line, o)] := dram[lba_at(write_line, o)];
      end;
    end;
    wake_after_write();
    clear_write_buffer();
  end;
end;

-- slot use when no update is pushed

function fill_ready(): entry_or_none_t;
begin
  for e: entry_t do
    if miss[e].state = FILL_READY then
      return e;
    end;
  end;
  return TRACKER;
end;

function replay_candidate(): 0..HELD;
begin
  for h: held_t do
    if held[h].valid then
      if miss[held[h].entry].state = REPLAYING then
        return h;
      end;
    end;
  end;
  return HELD;
end;


-- A fill takes two slots (tag read and tag write), so it enters behind an
-- empty slot, and only with a write-back buffer free for its victim. Like a
-- replay it starts only when upd_ready allows no push.
function can_fill(): boolean;
begin
  return fill_ready() != TRACKER & pipe[0].kind = EMPTY & write_state = WB_FREE & promise = 0;
end;

-- Queue slots are reserved for every pair that may still need one: the pairs
-- in the queue, the updates between cycle 0 and the probe, and the pushes that
-- upd_ready may still allow. A replay starts only when no push is allowed and
-- the queue has a slot for it beyond those.
function queue_room(extra: 0..UPD_LAG): boolean;
begin
  return queue_count + updates_in(0, SLOTS-1) + extra <= QUEUE;
end;

function can_replay(): boolean;
begin
  return replay_candidate() != HELD & promise = 0 & queue_room(1);
end;

-- A waiting fill or replay keeps upd_ready low, so that a slot comes free.
function wants_slots(): boolean;
begin
  return replay_candidate() != HELD | (fill_ready() != TRACKER & write_state = WB_FREE);
end;

-- Tracker entries and held slots are reserved until the decision, queue slots
-- until the probe. Coalescer entries are never reserved.
function ready_now(): boolean;
begin
  return !wants_slots()
       & free_entries() >= fresh_in(0, 1) + UPD_LAG
       & free_held() >= fresh_in(0, 1) + UPD_LAG
       & queue_room(UPD_LAG);
end;

-- one clock cycle

procedure cycle(push: boolean; push_lba: lba_t; push_value: new_value_t;
                slot_use: slot_use_t; fill_reply: response_t; write_reply: response_t;
                leaving: coal_or_none_t);
var match: entry_or_none_t;
var entering: op_t;
var h: 0..HELD;
var e: entry_or_none_t;
var source: pair_t;
var admitted: boolean;
var from_queue: boolean;
var probed: probed_t;
begin
  -- tracker lookup in cycle 0
  clear_op(entering);
  if push then
    match := lookup(line_of(push_lba));
  end;

  -- DRAM responses
  if fill_reply != NO_RESPONSE then
    fill_response(fill_reply);
  end;
  if write_reply != NO_RESPONSE then
    write_response(write_reply);
  end;

  -- coalescer: probe and admission, merge, output
  from_queue := queue_count > 0;
  probe_source(source);
  admitted := false;
  if source.valid then
    probe(source, leaving, admitted);
  end;
  -- The compare results of a refused pair are discarded, so it keeps no entry
  for c: coal_t do
    probed[c] := admitted & probe_matches(c);
  end;
  if merging.valid then
    merge(probed);
  end;
  if leaving != COALESCER then
    assert coal[leaving].count != 0 "delta with count 0 sent";
    balance[coal[leaving].chunk] := balance[coal[leaving].chunk] + coal[leaving].count;
    coal[leaving].valid := false;
    undefine coal[leaving].chunk;
    undefine coal[leaving].count;
  end;

  -- queue: the head leaves when admitted, and the pair of cycle 6 joins the
  -- tail unless it bypassed the queue and was admitted
  clear_pair(merging);
  if admitted then
    merging := source;
  end;
  if from_queue & admitted then
    queue_pop();
  end;
  if has_pair(pipe[5]) then
    if from_queue | !admitted then
      queue_append(pipe[5]);
    end;
  elsif is_update(pipe[5].kind) then
    update_state[pipe[5].id] := COMPLETE;
  end;

  -- delta formation
  if is_update(pipe[4].kind) then
    pipe[4].has_decrement := false;
    pipe[4].has_increment := false;
    if pipe[4].old != update_value[pipe[4].id] then
      if pipe[4].old != UNMAPPED then
        pipe[4].has_decrement := true;
        pipe[4].decrement := pipe[4].old;
      end;
      if update_value[pipe[4].id] != UNMAPPED then
        pipe[4].has_increment := true;
        pipe[4].increment := update_value[pipe[4].id];
      end;
    end;
    undefine pipe[4].old;
  end;

  -- map write
  if is_update(pipe[2].kind) then
    map_write_update();
  elsif pipe[2].kind = FILL then
    map_write_fill();
    clear_op(pipe[2]);
  end;

  -- hit, miss or hold
  if pipe[1].kind = FRESH then
    decide_fresh();
  elsif pipe[1].kind = REPLAY then
    decide_replay();
  elsif pipe[1].kind = FILL then
    tag_write();
  end;

  -- cycle 0
  if push then
    update_lba[next_update] := push_lba;
    update_value[next_update] := push_value;
    update_state[next_update] := ACCEPTED;
    entering.kind := FRESH;
    entering.id := next_update;
    entering.entry := match;
    if next_update = UPDATES then
      next_update := UPDATES + 1;
    else
      next_update := next_update + 1;
    end;
  elsif slot_use = USE_FILL then
    e := fill_ready();
    entering.kind := FILL;
    entering.entry := e;
    miss[e].state := FILL_QUEUED;
  elsif slot_use = USE_REPLAY then
    h := replay_candidate();
    entering.kind := REPLAY;
    entering.id := held[h].id;
    entering.entry := held[h].entry;
    remove_held(h);
  end;

  -- advance
  for s: slot_t do
    if SLOTS-1-s > 0 then
      pipe[SLOTS-1-s] := pipe[SLOTS-2-s];
    end;
  end;
  pipe[0] := entering;
  if pipe[4].kind = MISS_MARK then
    clear_op(pipe[4]);
  end;

  -- ways and fill buffer
  if way_owner = TRACKER then
    for f: entry_t do
      if way_owner = TRACKER & miss[f].state = WAIT_WAY then
        way_owner := f;
        wait_for_line(f);
      end;
    end;
  end;
  if fill_owner = TRACKER then
    for f: entry_t do
      if fill_owner = TRACKER & miss[f].state = WAIT_FILL_BUFFER then
        fill_owner := f;
        miss[f].state := READING;
      end;
    end;
  end;

  -- upd_ready
  if ready_now() then
    promise := UPD_LAG;
  elsif promise > 0 then
    promise := promise - 1;
  end;
end;

-- reset

procedure reset_all();
begin
  next_update := 1;
  undefine update_lba;
  undefine update_value;
  for k: update_t do
    update_state[k] := NOT_SENT;
  end;
  for a: lba_t do
    reference[a] := INITIAL;
    dram[a] := INITIAL;
  end;
  for c: chunk_t do
    balance[c] := 0;
  end;

  for s: slot_t do
    clear_op(pipe[s]);
  end;
  for e: entry_t do
    miss[e].state := FREE;
    undefine miss[e].line;
    undefine miss[e].attempt;
  end;
  for h: held_t do
    held[h].valid := false;
    undefine held[h].id;
    undefine held[h].entry;
  end;
  way_owner := TRACKER;
  way_valid := false;
  undefine way_line;
  undefine way_dirty;
  undefine way_data;
  fill_owner := TRACKER;
  undefine fill_data;
  clear_write_buffer();
  for k: queue_t do
    clear_pair(queue[k]);
  end;
  queue_count := 0;
  clear_pair(merging);
  for c: coal_t do
    coal[c].valid := false;
    undefine coal[c].chunk;
    undefine coal[c].count;
  end;
  -- One entry holds a delta from before the workload, whose change is already
  -- in the balance, so that three updates can fill the coalescer and the queue.
  coal[COALESCER-1].valid := true;
  coal[COALESCER-1].chunk := CHUNKS-1;
  coal[COALESCER-1].count := 1;
  balance[CHUNKS-1] := -1;

  if ready_now() then
    promise := UPD_LAG;
  else
    promise := 0;
  end;
end;

startstate "reset"
begin
  reset_all();
end;

-- The environment picks, each cycle, whether an update is pushed and which,
-- how the slot is used otherwise, any DRAM response, and which coalescer entry
-- (if any) is sent on a lane with a credit. Withholding credits is the choice
-- to send nothing.
ruleset fill_reply: response_t do
  ruleset write_reply: response_t do
    ruleset leaving: coal_or_none_t do
      ruleset push_lba: lba_t do
        ruleset push_value: new_value_t do
          rule "cycle with a push"
            promise > 0 & next_update <= UPDATES
            & (write_reply != NO_RESPONSE -> write_state = WB_WRITING)
            & (fill_reply != NO_RESPONSE -> fill_owner != TRACKER & miss[fill_owner].state = READING)
            & (leaving != COALESCER -> coal[leaving].valid & !merge_touches(leaving))
          ==>
          begin
            cycle(true, push_lba, push_value, USE_NOTHING, fill_reply, write_reply, leaving);
          end;
        end;
      end;

      ruleset slot_use: slot_use_t do
        rule "cycle without a push"
          (write_reply != NO_RESPONSE -> write_state = WB_WRITING)
          & (fill_reply != NO_RESPONSE -> fill_owner != TRACKER & miss[fill_owner].state = READING)
          & (leaving != COALESCER -> coal[leaving].valid & !merge_touches(leaving))
          & (slot_use = USE_FILL -> can_fill())
          & (slot_use = USE_REPLAY -> can_replay())
        ==>
        var no_lba: lba_t;
        var no_value: new_value_t;
        begin
          undefine no_lba;
          undefine no_value;
          cycle(false, no_lba, no_value, slot_use, fill_reply, write_reply, leaving);
        end;
      end;
    end;
  end;
end;

-- end of workload

rule "restart"
  next_update > UPDATES
  & forall k: update_t do update_state[k] = COMPLETE | update_state[k] = DROPPED end
  & forall s: slot_t do pipe[s].kind = EMPTY end
  & forall e: entry_t do miss[e].state = FREE end
  & queue_count = 0
  & !merging.valid
  & forall c: coal_t do !coal[c].valid end
  & write_state = WB_FREE
==>
begin
  reset_all();
end;

-- properties

invariant "one tracker entry per line"
  forall e: entry_t do forall f: entry_t do
    (e < f & miss[e].state != FREE & miss[f].state != FREE) -> miss[e].line != miss[f].line
  end end;

invariant "one copy of a line"
  forall l: line_t do
    !(installed(l) & write_buffer_holds(l))
  end;

invariant "latest data in the owning copy"
  forall a: lba_t do
    (installed(line_of(a)) -> way_data[offset_of(a)] = reference[a])
    & (!installed(line_of(a)) & write_state = WB_WRITING & write_line = line_of(a)
       -> write_data[offset_of(a)] = reference[a])
    & (!installed(line_of(a)) & write_state = WB_CLAIMED & write_line = line_of(a)
       -> way_data[offset_of(a)] = reference[a])
    & (!installed(line_of(a)) & !write_buffer_holds(line_of(a)) -> dram[a] = reference[a])
  end;

invariant "no chunk in two coalescer entries"
  forall c: coal_t do forall d: coal_t do
    (c < d & coal[c].valid & coal[d].valid) -> coal[c].chunk != coal[d].chunk
  end end;

invariant "deltas emitted and held match the reference"
  forall c: chunk_t do
    delta_total(c) = 0
  end;


-- collisions that the run must reach

cover "delta queue full" queue_count = QUEUE;

cover "pair waits with the coalescer full"
  queue_count > 0 & forall c: coal_t do coal[c].valid end;

cover "merge while a pair waits" merging.valid & queue_count > 0;

-- delta that the merge adds to an entry it does not allocate
function merge_into(c: coal_t): -1..1;
begin
  if !merging.valid then
    return 0;
  end;
  if merging.has_decrement & !merging.decrement_allocates & merging.decrement_target = c then
    return -1;
  end;
  if merging.has_increment & !merging.increment_allocates & merging.increment_target = c then
    return 1;
  end;
  return 0;
end;

function needed_by(p: pair_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if p.has_decrement then
    n := n + 1;
  end;
  if p.has_increment then
    n := n + 1;
  end;
  return n;
end;

function probe_refused(): boolean;
var p: pair_t;
begin
  probe_source(p);
  return p.valid & needed_by(p) > free_for_probe();
end;

-- The merge brings an entry to zero while a refused probe matches it
cover "refused probe matches an entry merged to zero"
  exists c: coal_t do
    coal[c].valid & merge_into(c) != 0 & coal[c].count + merge_into(c) = 0 & probe_matches(c)
  end
  & probe_refused();

cover "replay waits for a queue slot"
  replay_candidate() != HELD & promise = 0 & !queue_room(1);
