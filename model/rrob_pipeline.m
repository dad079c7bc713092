const
  QUEUES: 2;
  ENTRIES: 3;
  CHUNKS: 3;
  MAX_BEATS: 2;
  BANKS: 2;
  HISTORY: 3;
  MUTATION: 0;

  SLOTS: 2 * CHUNKS;
  NO_AR: QUEUES;
  NO_RETURN: SLOTS;

type
  queue_t: 0..QUEUES-1;
  entry_t: 0..ENTRIES-1;
  chunk_t: 0..CHUNKS-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..MAX_BEATS-1;
  len_t: 1..MAX_BEATS;

  ar_rec: record
    queue: queue_t;
    len: len_t;
  end;

  -- a beat's data names the request entry and beat that it was returned for
  data_rec: record
    entry: entry_t;
    beat: beat_t;
  end;

  write_rec: record
    slot: slot_t;
    data: data_rec;
  end;

  history_rec: record
    written: boolean;
    slot: slot_t;
    data: data_rec;
  end;

  entry_rec: record
    queue: queue_t;
    len: len_t;
    tag: chunk_t;
    next: entry_t;
  end;

  queue_rec: record
    empty: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  scan_rec: record
    cur: slot_t;
    left: len_t;
    behind: entry_t;
    cur_valid: boolean;
    next_valid: boolean;
    granted: boolean;
  end;

  read_rec: record
    queue: queue_t;
    entry: entry_t;
    beat: beat_t;
    slot: slot_t;
    hit: boolean;
    last: boolean;
  end;

  select_rec: record
    queue: queue_t;
    entry: entry_t;
    beat: beat_t;
    slot: slot_t;
    hit: boolean;
    last: boolean;
    data: data_rec;
  end;

  expect_rec: record
    count: 0..ENTRIES+1;
    item: array [0..ENTRIES] of data_rec;
  end;

  state_rec: record
    -- intake and allocator
    arready: boolean;
    skid: ar_rec;
    lookup: ar_rec;
    busy: array [chunk_t] of boolean;
    command: array [0..1] of entry_t;

    -- request table and queue lists
    entry: array [entry_t] of entry_rec;
    queue: array [queue_t] of queue_rec;

    -- return write path and buffer
    east: write_rec;
    wdata: write_rec;
    valid: array [slot_t] of boolean;
    sram: array [slot_t] of data_rec;
    history: array [0..HISTORY-1] of history_rec;

    -- head scan, arbiter and read pipeline
    scan: array [queue_t] of scan_rec;
    priority: queue_t;
    read: read_rec;
    select: select_rec;

    -- checker state
    owner: array [slot_t] of data_rec;
    owed: array [slot_t] of boolean;
    expect: array [queue_t] of expect_rec;
    east_head: boolean;
    wdata_head: boolean;
    due: slot_t;
  end;

var
  s: state_rec;

function entry_used(e: entry_t): boolean;
begin
  return !isundefined(s.entry[e].len);
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry_used(e) then n := n + 1; end;
  end;
  return n;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if !s.busy[c] then n := n + 1; end;
  end;
  return n;
end;

function bank(x: slot_t): 0..BANKS-1;
begin
  return x % BANKS;
end;

-- the slot will be among the last HISTORY written beats when the read data is selected
function forwarded(x: slot_t): boolean;
var
  seen: 0..HISTORY;
begin
  -- mutation 3 has no history
  if MUTATION = 3 then return false; end;
  seen := 0;
  if !isundefined(s.east.slot) then
    if s.east.slot = x then return true; end;
    seen := seen + 1;
  end;
  if !isundefined(s.wdata.slot) then
    if s.wdata.slot = x then return true; end;
    seen := seen + 1;
  end;
  for k := 0 to HISTORY - 1 do
    if seen < HISTORY & s.history[k].written then
      if !isundefined(s.history[k].slot) then
        if s.history[k].slot = x then return true; end;
      end;
      seen := seen + 1;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for q: queue_t do
    if !s.queue[q].empty | s.expect[q].count != 0 then return false; end;
  end;
  for e: entry_t do
    if entry_used(e) then return false; end;
  end;
  return isundefined(s.skid.queue) & isundefined(s.lookup.queue) &
         isundefined(s.command[0]) & isundefined(s.command[1]) &
         isundefined(s.east.slot) & isundefined(s.wdata.slot) &
         isundefined(s.read.slot) & isundefined(s.select.slot);
end;

startstate
begin
  undefine s;
  s.arready := false;
  for c: chunk_t do
    s.busy[c] := false;
  end;
  for q: queue_t do
    s.queue[q].empty := true;
    s.scan[q].cur_valid := false;
    s.scan[q].next_valid := false;
    s.scan[q].granted := false;
    s.expect[q].count := 0;
  end;
  for x: slot_t do
    s.valid[x] := false;
    s.owed[x] := false;
  end;
  for k := 0 to HISTORY - 1 do
    s.history[k].written := false;
  end;
  s.priority := 0;
  s.east_head := false;
  s.wdata_head := false;
end;

-- one clk cycle; ar_queue = NO_AR and ret = NO_RETURN mean that nothing arrives
ruleset ar_queue: 0..NO_AR; ar_len: len_t; ret: 0..NO_RETURN do
rule "cycle"
  (ar_queue = NO_AR -> ar_len = 1) &
  (ar_queue != NO_AR -> s.arready) &
  (ret != NO_RETURN -> s.owed[ret])
==>
var
  n: state_rec;
  allocate: boolean;
  alloc_entry: entry_t;
  alloc_chunk: chunk_t;
  alloc_queue: queue_t;
  alloc_len: len_t;
  found: boolean;
  candidate: array [queue_t] of boolean;
  granted: boolean;
  grant_queue: queue_t;
  retire: boolean;
  append: boolean;
  q: queue_t;
  h: entry_t;
  nh: entry_t;
  x: slot_t;
  c: chunk_t;
  data: data_rec;
  pending: 0..3;
  e: entry_t;
  b: beat_t;
begin
  n := s;

  -- ar skid and queue-map lookup stages
  n.lookup := s.skid;
  undefine n.skid;
  if ar_queue != NO_AR then
    n.skid.queue := ar_queue;
    n.skid.len := ar_len;
  end;

  -- allocation: first free entry and first free chunk
  allocate := !isundefined(s.lookup.queue);
  if allocate then
    alloc_queue := s.lookup.queue;
    alloc_len := s.lookup.len;
    found := false;
    for k: entry_t do
      if !found & !entry_used(k) then
        alloc_entry := k;
        found := true;
      end;
    end;
    assert found "accepted ar finds no free entry";
    found := false;
    for k: chunk_t do
      if !found & !s.busy[k] then
        alloc_chunk := k;
        found := true;
      end;
    end;
    assert found "accepted ar finds no free chunk";

    n.busy[alloc_chunk] := true;
    n.entry[alloc_entry].queue := alloc_queue;
    n.entry[alloc_entry].len := alloc_len;
    n.entry[alloc_entry].tag := alloc_chunk;
    undefine n.entry[alloc_entry].next;
    for k := 0 to 1 do
      x := 2 * alloc_chunk + k;
      assert isundefined(s.owner[x].entry) "reservation meets a slot held by another request";
      assert !s.valid[x] "reservation meets a slot with its valid bit set";
      if k < alloc_len then
        n.owner[x].entry := alloc_entry;
        n.owner[x].beat := k;
      end;
    end;
  end;

  -- command stage and output registers; the scheduler may return from the next cycle on
  undefine n.command;
  if allocate then
    n.command[0] := alloc_entry;
  end;
  if !isundefined(s.command[0]) then
    n.command[1] := s.command[0];
  end;
  if !isundefined(s.command[1]) then
    e := s.command[1];
    for k := 0 to 1 do
      if k < s.entry[e].len then
        n.owed[2 * s.entry[e].tag + k] := true;
      end;
    end;
  end;

  -- arbitration over the registered head-scan bits
  for k: queue_t do
    candidate[k] := false;
    if !s.queue[k].empty & !isundefined(s.scan[k].cur) then
      if s.scan[k].granted then
        candidate[k] := s.scan[k].next_valid;
      else
        candidate[k] := s.scan[k].cur_valid;
      end;
      -- writes win: a read that needs the sram waits while its bank is written in the read cycle
      if !isundefined(s.east.slot) then
        if bank(s.east.slot) = bank(s.scan[k].cur) then
          if forwarded(s.scan[k].cur) then
            cover "read forwarded past a write to its bank" candidate[k];
          else
            cover "read held back by a write to its bank" candidate[k];
            candidate[k] := false;
          end;
        end;
      end;
    end;
  end;
  granted := false;
  for k := 0 to QUEUES - 1 do
    if !granted & candidate[(s.priority + k) % QUEUES] then
      grant_queue := (s.priority + k) % QUEUES;
      granted := true;
    end;
  end;
  for k: queue_t do
    n.scan[k].granted := granted & grant_queue = k;
  end;

  if !isundefined(s.due) then
    assert granted "head beat not granted three cycles after its return";
    cover "head beat granted three cycles after its return" s.scan[grant_queue].cur = s.due;
  end;

  undefine n.read;
  retire := false;
  if granted then
    q := grant_queue;
    h := s.queue[q].head;
    n.priority := (q + 1) % QUEUES;
    n.read.queue := q;
    n.read.entry := h;
    n.read.beat := s.entry[h].len - s.scan[q].left;
    n.read.slot := s.scan[q].cur;
    n.read.hit := forwarded(s.scan[q].cur);
    n.read.last := s.scan[q].left = 1;
    cover "queue granted again at a request boundary" s.scan[q].granted & s.scan[q].left = s.entry[h].len;
    retire := s.scan[q].left = 1;
    if !retire then
      n.scan[q].cur := s.scan[q].cur + 1;
      n.scan[q].left := s.scan[q].left - 1;
    end;
  end;

  -- queue lists: append from the allocator, retire from the arbiter
  for k: queue_t do
    append := allocate & alloc_queue = k;
    if retire & grant_queue = k then
      h := s.queue[k].head;
      if append & s.queue[k].tail = h & (MUTATION = 1 | MUTATION = 4) then
        -- mutation 1: the head takes the old null next pointer while the append links behind
        -- the retired entry; mutation 4 lets the retire's empty flag win as well
        n.entry[h].next := alloc_entry;
        n.queue[k].empty := MUTATION = 4;
        undefine n.queue[k].head;
        n.queue[k].tail := alloc_entry;
        undefine n.scan[k].cur;
        undefine n.scan[k].left;
        undefine n.scan[k].behind;
      elsif append & s.queue[k].tail = h then
        cover "last request of a queue retires as another is appended" true;
        n.queue[k].head := alloc_entry;
        n.queue[k].tail := alloc_entry;
        n.scan[k].cur := 2 * alloc_chunk;
        n.scan[k].left := alloc_len;
        undefine n.scan[k].behind;
      elsif isundefined(s.entry[h].next) then
        n.queue[k].empty := true;
        undefine n.queue[k].head;
        undefine n.queue[k].tail;
        undefine n.scan[k].cur;
        undefine n.scan[k].left;
        undefine n.scan[k].behind;
      else
        nh := s.entry[h].next;
        n.queue[k].head := nh;
        n.scan[k].cur := 2 * s.entry[nh].tag;
        n.scan[k].left := s.entry[nh].len;
        if isundefined(s.entry[nh].next) then
          undefine n.scan[k].behind;
        else
          n.scan[k].behind := s.entry[nh].next;
        end;
        if append then
          n.entry[s.queue[k].tail].next := alloc_entry;
          n.queue[k].tail := alloc_entry;
          if s.queue[k].tail = nh then
            cover "head retires as a request is appended behind the new head" true;
            n.scan[k].behind := alloc_entry;
          end;
        end;
      end;
    elsif append then
      if s.queue[k].empty then
        n.queue[k].empty := false;
        n.queue[k].head := alloc_entry;
        n.queue[k].tail := alloc_entry;
        n.scan[k].cur := 2 * alloc_chunk;
        n.scan[k].left := alloc_len;
        undefine n.scan[k].behind;
      else
        n.entry[s.queue[k].tail].next := alloc_entry;
        n.queue[k].tail := alloc_entry;
        if !isundefined(s.queue[k].head) then
          if s.queue[k].tail = s.queue[k].head then
            n.scan[k].behind := alloc_entry;
          end;
        end;
      end;
    end;
  end;

  -- head scan: valid bits of the current slot and of the next one
  for k: queue_t do
    n.scan[k].cur_valid := false;
    n.scan[k].next_valid := false;
    if !s.queue[k].empty & !isundefined(s.scan[k].cur) then
      n.scan[k].cur_valid := s.valid[s.scan[k].cur];
      if s.scan[k].left > 1 | MUTATION = 2 then
        -- mutation 2 takes the slot after the current one at a request boundary too
        if s.scan[k].cur + 1 < SLOTS then
          n.scan[k].next_valid := s.valid[s.scan[k].cur + 1];
        end;
      elsif !isundefined(s.scan[k].behind) then
        n.scan[k].next_valid := s.valid[2 * s.entry[s.scan[k].behind].tag];
        if s.scan[k].cur + 1 < SLOTS then
          cover "request boundary with the following slot valid for another request"
            s.valid[s.scan[k].cur + 1] & s.scan[k].cur + 1 != 2 * s.entry[s.scan[k].behind].tag;
        end;
      end;
    end;
  end;

  -- return capture, valid bit, sram write and forwarding history
  undefine n.east;
  n.east_head := false;
  if ret != NO_RETURN then
    assert !isundefined(s.owner[ret].entry) "return to a slot that is not reserved";
    assert !s.valid[ret] "return to a slot already written";
    n.east.slot := ret;
    n.east.data := s.owner[ret];
    n.owed[ret] := false;
    q := s.entry[s.owner[ret].entry].queue;
    if !n.queue[q].empty & !isundefined(n.scan[q].cur) then
      n.east_head := n.scan[q].cur = ret;
    end;
  end;

  n.wdata := s.east;
  n.wdata_head := s.east_head;
  if !isundefined(s.east.slot) then
    assert s.owner[s.east.slot] = s.east.data "return lands in a slot reserved for another request";
    n.valid[s.east.slot] := true;
  end;

  undefine n.due;
  if !isundefined(s.wdata.slot) then
    assert s.owner[s.wdata.slot] = s.wdata.data "return lands in a slot reserved for another request";
    n.sram[s.wdata.slot] := s.wdata.data;
    for k := HISTORY - 1 to 1 by -1 do
      n.history[k] := s.history[k - 1];
    end;
    n.history[0].written := true;
    n.history[0].slot := s.wdata.slot;
    n.history[0].data := s.wdata.data;
    if s.wdata_head then
      n.due := s.wdata.slot;
    end;
  end;

  -- sram read, or none for a forwarded beat; chunk and entry free
  undefine n.select;
  if !isundefined(s.read.slot) then
    x := s.read.slot;
    n.select.queue := s.read.queue;
    n.select.entry := s.read.entry;
    n.select.beat := s.read.beat;
    n.select.slot := x;
    n.select.hit := s.read.hit;
    n.select.last := s.read.last;
    if !s.read.hit then
      if !isundefined(s.wdata.slot) then
        assert bank(s.wdata.slot) != bank(x) "sram read meets a write to its bank";
      end;
      if !isundefined(s.sram[x].entry) then
        n.select.data := s.sram[x];
      end;
    end;

    if s.read.last | x % 2 = 1 then
      c := x / 2;
      n.busy[c] := false;
      for k := 0 to 1 do
        assert !s.owed[2 * c + k] "chunk freed while a return to it is owed";
        n.valid[2 * c + k] := false;
        undefine n.sram[2 * c + k];
        undefine n.owner[2 * c + k];
      end;
    end;
    if s.read.last then
      undefine n.entry[s.read.entry];
    end;
  end;

  -- read data select: forwarding history or sram; release check
  if !isundefined(s.select.slot) then
    q := s.select.queue;
    if s.select.hit then
      found := false;
      for k := 0 to HISTORY - 1 do
        if !isundefined(s.history[k].slot) then
          -- the newest entry wins; mutation 5 takes the oldest
          if s.history[k].slot = s.select.slot & (!found | MUTATION = 5) then
            data := s.history[k].data;
            found := true;
          end;
        end;
      end;
      assert found "forwarded beat has left the history";
    else
      data := s.select.data;
    end;

    assert s.expect[q].count > 0 "beat released from a queue with nothing outstanding";
    e := s.expect[q].item[0].entry;
    b := s.expect[q].item[0].beat;
    assert s.select.entry = e & s.select.beat = b "beat released out of order";
    assert !isundefined(data.entry) "released beat carries stale or unwritten data";
    assert data.entry = e & data.beat = b "released beat carries the data of another beat";

    -- the beat's history entries can only match again after a newer write to the slot, so the
    -- model forgets them to save states; mutation 5 needs them and keeps them
    if MUTATION != 5 then
      for k := 0 to HISTORY - 1 do
        if !isundefined(n.history[k].slot) then
          if n.history[k].slot = s.select.slot then
            undefine n.history[k].slot;
            undefine n.history[k].data;
          end;
        end;
      end;
    end;

    if s.select.last then
      for k := 0 to ENTRIES do
        if k + 1 < s.expect[q].count then
          n.expect[q].item[k] := s.expect[q].item[k + 1];
        end;
      end;
      undefine n.expect[q].item[s.expect[q].count - 1];
      n.expect[q].count := s.expect[q].count - 1;
    else
      n.expect[q].item[0].beat := b + 1;
    end;
  end;

  -- reference order, in order of allocation
  if allocate then
    -- a reused entry number makes an old beat look like a new one, so the checker marks
    -- history data of the reserved chunk as stale
    for k := 0 to HISTORY - 1 do
      if !isundefined(n.history[k].slot) then
        if n.history[k].slot / 2 = alloc_chunk then
          undefine n.history[k].data;
        end;
      end;
    end;
    n.expect[alloc_queue].item[n.expect[alloc_queue].count].entry := alloc_entry;
    n.expect[alloc_queue].item[n.expect[alloc_queue].count].beat := 0;
    n.expect[alloc_queue].count := n.expect[alloc_queue].count + 1;
  end;

  -- registered arready credit; mutation 6 leaves out the ar accepted in this cycle
  pending := 0;
  if !isundefined(s.skid.queue) then pending := pending + 1; end;
  if !isundefined(s.lookup.queue) then pending := pending + 1; end;
  if ar_queue != NO_AR & MUTATION != 6 then pending := pending + 1; end;
  n.arready := (free_entries() >= pending + 1 & free_chunks() >= 2 * (pending + 1)) |
               (pending = 0 & free_entries() >= 1 & free_chunks() >= 1);
  cover "arready from the any-alignment clause alone"
    n.arready & !(free_entries() >= pending + 1 & free_chunks() >= 2 * (pending + 1));

  s := n;
end;
end;

liveness "every request completes"
  drained();
