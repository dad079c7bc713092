const
  IDS: 2;
  ENTRIES: 3;
  CHUNKS: 4;
  SLOTS_PER_CHUNK: 2;
  MAX_BEATS: 2;
  SKID_DEPTH: 2;
  R_DEPTH: 1;
  MUTATION: 0;

  SLOTS: CHUNKS * SLOTS_PER_CHUNK;
  RUN: (MAX_BEATS + SLOTS_PER_CHUNK - 1) / SLOTS_PER_CHUNK;
  GROUPS: CHUNKS / RUN;
  OUTSTANDING: ENTRIES + R_DEPTH;

type
  id_t: scalarset(IDS);
  addr_t: scalarset(OUTSTANDING);
  entry_t: 0..ENTRIES-1;
  chunk_t: 0..CHUNKS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..MAX_BEATS-1;
  len_t: 1..MAX_BEATS;

  -- addresses stand for whole requests, and a beat's data is its address and beat number
  ar_rec: record
    id: id_t;
    len: len_t;
    addr: addr_t;
  end;

  entry_rec: record
    id: id_t;
    len: len_t;
    addr: addr_t;
    tag: chunk_t;
  end;

  slot_state: enum { FREE, RESERVED, FULL, READ };
  slot_rec: record
    state: slot_state;
    owner: entry_t;
    beat: beat_t;
    data_addr: addr_t;
    data_beat: beat_t;
  end;

  owed_rec: record
    addr: addr_t;
    beat: beat_t;
    tag: chunk_t;
  end;

  r_rec: record
    id: id_t;
    data_addr: addr_t;
    data_beat: beat_t;
    last: boolean;
  end;

  expected_rec: record
    addr: addr_t;
    len: len_t;
    received: beat_t;
  end;

var
  -- master
  expected: array [id_t] of record
    count: 0..OUTSTANDING;
    item: array [0..OUTSTANDING-1] of expected_rec;
  end;

  -- block
  skid: record
    count: 0..SKID_DEPTH;
    item: array [0..SKID_DEPTH-1] of ar_rec;
  end;
  busy: array [chunk_t] of boolean;
  entry: array [entry_t] of entry_rec;
  slot: array [slot_t] of slot_rec;
  order: record
    count: 0..ENTRIES;
    item: array [0..ENTRIES-1] of entry_t;
    beat: beat_t;
  end;
  commands: record
    count: 0..ENTRIES;
    item: array [0..ENTRIES-1] of entry_t;
  end;
  r_queue: record
    count: 0..R_DEPTH;
    item: array [0..R_DEPTH-1] of r_rec;
  end;

  -- scheduler
  owed: array [slot_t] of owed_rec;

function entry_free(e: entry_t): boolean;
begin
  return isundefined(entry[e].len);
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry_free(e) then n := n + 1; end;
  end;
  return n;
end;

function run_free(first: chunk_t; length: 1..RUN): boolean;
begin
  if first + length > CHUNKS then return false; end;
  for c := first to first + length - 1 do
    if busy[c] then return false; end;
  end;
  return true;
end;

function free_groups(): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g := 0 to GROUPS - 1 do
    if run_free(g * RUN, RUN) then n := n + 1; end;
  end;
  return n;
end;

function any_run_free(): boolean;
begin
  for c: chunk_t do
    if run_free(c, RUN) then return true; end;
  end;
  return false;
end;

-- credit with groups of RUN chunks, the longest run that a request can take
function group_credit(): boolean;
begin
  return free_entries() >= skid.count + 1 & free_groups() >= 2 * (skid.count + 1);
end;

function any_alignment_credit(): boolean;
begin
  return (skid.count = 0 | MUTATION = 1) & free_entries() >= 1 & any_run_free();
end;

function arready(): boolean;
begin
  return skid.count < SKID_DEPTH & (group_credit() | any_alignment_credit());
end;

function addr_free(a: addr_t): boolean;
begin
  for i: id_t do
    for k := 0 to OUTSTANDING - 1 do
      if k < expected[i].count then
        if expected[i].item[k].addr = a then return false; end;
      end;
    end;
  end;
  return true;
end;

function drained(): boolean;
begin
  for i: id_t do
    if expected[i].count != 0 then return false; end;
  end;
  return skid.count = 0 & order.count = 0 & commands.count = 0 & r_queue.count = 0;
end;

function tag_shared(): boolean;
begin
  for s: slot_t do
    for k: slot_t do
      if !isundefined(owed[s].addr) & !isundefined(owed[k].addr) then
        if owed[s].tag = owed[k].tag & owed[s].addr != owed[k].addr then return true; end;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  for i: id_t do
    expected[i].count := 0;
    undefine expected[i].item;
  end;
  skid.count := 0;
  undefine skid.item;
  for c: chunk_t do
    busy[c] := false;
  end;
  undefine entry;
  for s: slot_t do
    undefine slot[s];
    slot[s].state := FREE;
  end;
  order.count := 0;
  undefine order.item;
  order.beat := 0;
  commands.count := 0;
  undefine commands.item;
  r_queue.count := 0;
  undefine r_queue.item;
  undefine owed;
end;

-- ar transfer
ruleset id: id_t; len: len_t; addr: addr_t do
rule "ar"
  arready() & addr_free(addr)
==>
begin
  assert skid.count < SKID_DEPTH "ar arrives at a full skid buffer";
  skid.item[skid.count].id := id;
  skid.item[skid.count].len := len;
  skid.item[skid.count].addr := addr;
  skid.count := skid.count + 1;

  expected[id].item[expected[id].count].addr := addr;
  expected[id].item[expected[id].count].len := len;
  expected[id].item[expected[id].count].received := 0;
  expected[id].count := expected[id].count + 1;
end;
end;

-- reservation: entry, first-fit run of chunks, slots and queue link
rule "reserve"
  skid.count > 0
==>
var
  request: ar_rec;
  chunks: 1..RUN;
  e: entry_t;
  t: chunk_t;
  found: boolean;
  s: slot_t;
begin
  request := skid.item[0];
  for k := 0 to SKID_DEPTH - 1 do
    if k + 1 < skid.count then skid.item[k] := skid.item[k + 1]; end;
  end;
  undefine skid.item[skid.count - 1];
  skid.count := skid.count - 1;

  found := false;
  for k: entry_t do
    if !found & entry_free(k) then
      e := k;
      found := true;
    end;
  end;
  assert found "accepted ar finds no free entry";

  chunks := (request.len + SLOTS_PER_CHUNK - 1) / SLOTS_PER_CHUNK;
  found := false;
  for c: chunk_t do
    if !found & run_free(c, chunks) then
      t := c;
      found := true;
    end;
  end;
  assert found "accepted ar finds no free run of chunks";

  for c := t to t + chunks - 1 do
    busy[c] := true;
  end;
  for b := 0 to request.len - 1 do
    s := t * SLOTS_PER_CHUNK + b;
    assert slot[s].state = FREE "reservation meets a slot held by another request";
    slot[s].state := RESERVED;
    slot[s].owner := e;
    slot[s].beat := b;
  end;

  entry[e].id := request.id;
  entry[e].len := request.len;
  entry[e].addr := request.addr;
  entry[e].tag := t;

  order.item[order.count] := e;
  order.count := order.count + 1;
  commands.item[commands.count] := e;
  commands.count := commands.count + 1;
end;

-- command transfer, after any number of cycles with cmd_ready low
rule "command"
  commands.count > 0
==>
var
  e: entry_t;
  s: slot_t;
begin
  e := commands.item[0];
  for k := 0 to ENTRIES - 1 do
    if k + 1 < commands.count then commands.item[k] := commands.item[k + 1]; end;
  end;
  undefine commands.item[commands.count - 1];
  commands.count := commands.count - 1;

  for b := 0 to entry[e].len - 1 do
    s := entry[e].tag * SLOTS_PER_CHUNK + b;
    assert isundefined(owed[s].addr) "command for a slot that an earlier command still owes";
    owed[s].addr := entry[e].addr;
    owed[s].beat := b;
    owed[s].tag := entry[e].tag;
  end;
end;

-- return beat, in any order
ruleset s: slot_t do
rule "return"
  !isundefined(owed[s].addr)
==>
begin
  assert slot[s].state = RESERVED "return to a slot that is not waiting for a beat";
  assert entry[slot[s].owner].addr = owed[s].addr & slot[s].beat = owed[s].beat
    "return lands in a slot reserved for another request";
  slot[s].state := FULL;
  slot[s].data_addr := owed[s].addr;
  slot[s].data_beat := owed[s].beat;
  undefine owed[s];
end;
end;

-- release of a beat into the r output queue; position 0 is the queue head
procedure release(position: 0..ENTRIES-1);
var
  e: entry_t;
  b: beat_t;
  s: slot_t;
  last: boolean;
  first: slot_t;
begin
  e := order.item[position];
  b := position = 0 ? order.beat : 0;
  s := entry[e].tag * SLOTS_PER_CHUNK + b;
  last := b = entry[e].len - 1;
  assert slot[s].owner = e & slot[s].beat = b "beat read from a slot of another request";

  r_queue.item[r_queue.count].id := entry[e].id;
  r_queue.item[r_queue.count].data_addr := slot[s].data_addr;
  r_queue.item[r_queue.count].data_beat := slot[s].data_beat;
  r_queue.item[r_queue.count].last := last;
  r_queue.count := r_queue.count + 1;

  slot[s].state := READ;
  undefine slot[s].data_addr;
  undefine slot[s].data_beat;

  -- mutation 2 frees the chunk after the read of its first beat
  if last | s % SLOTS_PER_CHUNK = SLOTS_PER_CHUNK - 1 | MUTATION = 2 then
    first := s - s % SLOTS_PER_CHUNK;
    for k := first to first + SLOTS_PER_CHUNK - 1 do
      assert slot[k].state = FREE | slot[k].state = READ "chunk freed before all its beats were read";
      undefine slot[k];
      slot[k].state := FREE;
    end;
    busy[s / SLOTS_PER_CHUNK] := false;
  end;

  if last then
    undefine entry[e];
    for k := position to ENTRIES - 1 do
      if k + 1 < order.count then order.item[k] := order.item[k + 1]; end;
    end;
    undefine order.item[order.count - 1];
    order.count := order.count - 1;
    if position = 0 then order.beat := 0; end;
  else
    order.beat := b + 1;
  end;
end;

rule "release"
  order.count > 0 & r_queue.count < R_DEPTH &
  slot[entry[order.item[0]].tag * SLOTS_PER_CHUNK + order.beat].state = FULL
==>
begin
  release(0);
end;

-- mutation 3 lets a one-beat request behind the head leave as soon as its beat returns
ruleset position: 1..ENTRIES-1 do
rule "release one-beat request early"
  MUTATION = 3 & position < order.count & r_queue.count < R_DEPTH &
  entry[order.item[position]].len = 1 &
  slot[entry[order.item[position]].tag * SLOTS_PER_CHUNK].state = FULL
==>
begin
  release(position);
end;
end;

-- r transfer, whenever the master raises rready
rule "r"
  r_queue.count > 0
==>
var
  beat: r_rec;
  head: expected_rec;
begin
  beat := r_queue.item[0];
  for k := 0 to R_DEPTH - 1 do
    if k + 1 < r_queue.count then r_queue.item[k] := r_queue.item[k + 1]; end;
  end;
  undefine r_queue.item[r_queue.count - 1];
  r_queue.count := r_queue.count - 1;

  assert expected[beat.id].count > 0 "r beat for an id with nothing outstanding";
  head := expected[beat.id].item[0];
  assert beat.data_addr = head.addr & beat.data_beat = head.received "r beat out of order or with wrong data";
  assert beat.last = (head.received = head.len - 1) "rlast on the wrong beat";

  if beat.last then
    for k := 0 to OUTSTANDING - 1 do
      if k + 1 < expected[beat.id].count then
        expected[beat.id].item[k] := expected[beat.id].item[k + 1];
      end;
    end;
    undefine expected[beat.id].item[expected[beat.id].count - 1];
    expected[beat.id].count := expected[beat.id].count - 1;
  else
    expected[beat.id].item[0].received := head.received + 1;
  end;
end;

invariant "the master has a free address whenever arready is high"
  arready() -> exists a: addr_t do addr_free(a) endexists;

invariant "arready high when drained"
  drained() -> arready();

liveness "every request completes"
  drained();

cover "both ids outstanding"
  forall i: id_t do expected[i].count > 0 endforall;


cover "every entry taken while the last beat of a retired request waits for rready"
  r_queue.count > 0 & r_queue.item[0].last & free_entries() = 0;

-- with requests of one chunk the entries run out before the chunks do, and a tag is freed only
-- with the request's last beat, so only runs of two chunks reach these
cover "ar admitted by the any-alignment clause alone"
  RUN = 1 | arready() & !group_credit();

cover "two outstanding commands with one tag"
  RUN = 1 | tag_shared();
