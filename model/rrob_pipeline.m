const
  QUEUES: 2;
  ENTRIES: 3;
  CHUNKS: 3;
  MAX_BEATS: 2;
  BANKS: 2;
  DROP_CHECK: true;
  MUTATION: 0;

  SLOTS: 2 * CHUNKS;
  STRAY: ENTRIES;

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

  -- a beat's data names the request entry and beat it was returned for, or STRAY
  data_rec: record
    source: 0..STRAY;
    beat: beat_t;
  end;

  -- the table keeps no queue, which travels in the command stage
  entry_rec: record
    len: len_t;
    tag: chunk_t;
    next: entry_t;
  end;

  link_rec: record
    entry: entry_t;
    queue: queue_t;
  end;

  queue_rec: record
    occupied: boolean;
    head: entry_t;
    tail: entry_t;
  end;

  return_rec: record
    slot: slot_t;
    data: data_rec;
    stray: boolean;
  end;

  write_rec: record
    slot: slot_t;
    data: data_rec;
  end;

  -- the head scan's copy of a request, with its length less one as in the RTL
  copy_rec: record
    entry: entry_t;
    tag: chunk_t;
    len: 0..MAX_BEATS-1;
  end;

  scan_rec: record
    pointer: slot_t;
    following: slot_t;
    remaining: 0..MAX_BEATS-1;
    current: boolean;
    forward: boolean;
    following_valid: boolean;
    pending: boolean;
    last_grant: boolean;
    behind: boolean;
    behind_copy: copy_rec;
    beyond: boolean;
    beyond_copy: copy_rec;
  end;

  grant_rec: record
    queue: queue_t;
    entry: entry_t;
    slot: slot_t;
    last: boolean;
    forward: boolean;
  end;

  read_rec: record
    queue: queue_t;
    entry: entry_t;
    slot: slot_t;
    last: boolean;
    forward: boolean;
    data: data_rec;
    expect: data_rec;
  end;

  request_rec: record
    entry: entry_t;
    chunk: chunk_t;
    len: len_t;
  end;

  order_rec: record
    count: 0..ENTRIES;
    beat: beat_t;
    item: array [0..ENTRIES-1] of request_rec;
  end;

  state_rec: record
    -- intake and allocator
    arready: boolean;
    skid: ar_rec;
    lookup: ar_rec;
    busy: array [chunk_t] of boolean;

    -- request table and command path
    entry: array [entry_t] of entry_rec;
    queue: array [queue_t] of queue_rec;
    link: link_rec;
    command: entry_t;
    -- the command stage as last loaded, which only mutations 7 and 9 read
    stale: copy_rec;

    -- return write path and buffer
    east: return_rec;
    valid: array [slot_t] of boolean;
    write: write_rec;
    sram: array [slot_t] of data_rec;
    history_one: data_rec;
    history_new: boolean;
    history_two: data_rec;

    -- head scan and read pipeline
    scan: array [queue_t] of scan_rec;
    priority: queue_t;
    grant_lookup: slot_t;
    grant: grant_rec;
    read: read_rec;

    -- checker
    owner: array [slot_t] of data_rec;
    owed: array [slot_t] of boolean;
    order: array [queue_t] of order_rec;
    due: queue_t;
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

-- CHUNKS when no chunk is free
function first_free_chunk(): 0..CHUNKS;
begin
  for c: chunk_t do
    if !s.busy[c] then return c; end;
  end;
  return CHUNKS;
end;

function bank(x: slot_t): 0..BANKS-1;
begin
  return x % BANKS;
end;

-- a stray return, such as a late duplicate of an old beat, sampled at the edge at which its chunk
-- is reserved
function stray_allowed(x: slot_t): boolean;
begin
  return !s.owed[x] & !isundefined(s.lookup.queue) & first_free_chunk() = x / 2;
end;

function drained(): boolean;
begin
  for q: queue_t do
    if s.queue[q].occupied | s.order[q].count != 0 then return false; end;
  end;
  for e: entry_t do
    if entry_used(e) then return false; end;
  end;
  return isundefined(s.skid.queue) & isundefined(s.lookup.queue) &
         isundefined(s.link.entry) & isundefined(s.command) &
         isundefined(s.east.slot) & isundefined(s.write.slot) &
         isundefined(s.grant.slot) & isundefined(s.read.slot);
end;

startstate
begin
  undefine s;
  s.arready := false;
  for c: chunk_t do
    s.busy[c] := false;
  end;
  for q: queue_t do
    s.queue[q].occupied := false;
    s.scan[q].current := false;
    s.scan[q].forward := false;
    s.scan[q].following_valid := false;
    s.scan[q].pending := false;
    s.scan[q].last_grant := false;
    s.scan[q].behind := false;
    s.scan[q].beyond := false;
    s.order[q].count := 0;
  end;
  for x: slot_t do
    s.valid[x] := false;
    s.owed[x] := false;
  end;
  s.history_new := false;
  s.priority := 0;
end;

-- one clk cycle with an ar on queue ar - 1 and a return on slot ret - 1, where zero means that
-- nothing arrives and comes first, so that counterexamples carry no needless traffic
ruleset ar: 0..QUEUES; ar_len: len_t; ret: 0..SLOTS do
rule "cycle"
  (ar = 0 -> ar_len = 1) &
  (ar != 0 -> s.arready) &
  (ret != 0 -> (s.owed[ret - 1] | stray_allowed(ret - 1)))
==>
var
  n: state_rec;
  allocate: boolean;
  alloc_entry: entry_t;
  alloc_chunk: chunk_t;
  alloc_queue: queue_t;
  found: boolean;

  linked: boolean;
  link_entry: entry_t;
  link_queue: queue_t;
  link_tag: chunk_t;
  link_len: 0..MAX_BEATS-1;
  link_copy: copy_rec;

  arrival: boolean;
  arrival_slot: slot_t;
  linking: boolean;
  chunk_is_free: boolean;
  set_slot: array [slot_t] of boolean;
  clear_chunk: array [chunk_t] of boolean;

  grant_result: boolean;
  refreshing: boolean;
  refresh_copy: copy_rec;

  append: array [queue_t] of boolean;
  last_beat: array [queue_t] of boolean;
  match_current: array [queue_t] of boolean;
  match_next: array [queue_t] of boolean;
  next_now: array [queue_t] of boolean;
  beyond_now: array [queue_t] of boolean;
  beyond_now_copy: array [queue_t] of copy_rec;
  tail_is_beyond: array [queue_t] of boolean;
  masked: array [queue_t] of boolean;
  held: array [queue_t] of boolean;
  eligible: array [queue_t] of boolean;
  granted: boolean;
  grant_queue: queue_t;
  retire: array [queue_t] of boolean;
  single_retire: boolean;
  hold: scan_rec;
  refresh: boolean;
  fresh: boolean;
  boundary: boolean;
  lookup_slot: 0..SLOTS;

  q: queue_t;
  x: slot_t;
  c: chunk_t;
  data: data_rec;
  item: request_rec;
  b: beat_t;
  waiting: 0..2;
  fits_idle: boolean;
  fits_accept: boolean;
  alone: boolean;
begin
  n := s;

  -- skid buffer and queue-map lookup
  n.lookup := s.skid;
  undefine n.skid;
  if ar != 0 then
    n.skid.queue := ar - 1;
    n.skid.len := ar_len;
  end;
  -- with three chunks the credit never admits two ars in a row
  cover "ar accepted in the cycle after another" CHUNKS < 4 | ar != 0 & !isundefined(s.skid.queue);

  -- first fit, entry search and map update into the command stage
  allocate := !isundefined(s.lookup.queue);
  undefine n.link;
  if allocate then
    alloc_queue := s.lookup.queue;
    found := false;
    for e: entry_t do
      if !found & !entry_used(e) then
        alloc_entry := e;
        found := true;
      end;
    end;
    assert found "accepted ar finds no free entry";
    assert first_free_chunk() < CHUNKS "accepted ar finds no free chunk";
    alloc_chunk := first_free_chunk();

    n.busy[alloc_chunk] := true;
    n.entry[alloc_entry].len := s.lookup.len;
    n.entry[alloc_entry].tag := alloc_chunk;
    undefine n.entry[alloc_entry].next;
    n.link.entry := alloc_entry;
    n.link.queue := alloc_queue;
    for k := 0 to 1 do
      x := 2 * alloc_chunk + k;
      assert isundefined(s.owner[x].source) "reservation meets a slot held by another request";
      assert !s.valid[x] "reservation meets a slot with its valid bit set";
      if k < s.lookup.len then
        n.owner[x].source := alloc_entry;
        n.owner[x].beat := k;
      end;
    end;
    if !isundefined(s.read.slot) then
      cover "chunk reserved again while its last beat is being read" s.read.slot / 2 = alloc_chunk;
    end;
  end;

  -- registered command stage
  linked := !isundefined(s.link.entry);
  if linked then
    link_entry := s.link.entry;
    link_queue := s.link.queue;
    link_tag := s.entry[link_entry].tag;
    link_len := s.entry[link_entry].len - 1;
    link_copy.entry := link_entry;
    link_copy.tag := link_tag;
    link_copy.len := link_len;
  end;

  -- the stage keeps its last request, which a retirement during a refresh loads into the
  -- beyond copy's fields even when nothing is linked
  if linked & (MUTATION = 7 | MUTATION = 9) then
    n.stale := link_copy;
  end;

  -- command output register, transfer at the end of the cycle
  undefine n.command;
  if linked then
    n.command := link_entry;
  end;
  if !isundefined(s.command) then
    for k := 0 to 1 do
      if k < s.entry[s.command].len then
        n.owed[2 * s.entry[s.command].tag + k] := true;
      end;
    end;
  end;

  -- valid-bit updates, applied together below
  for k: slot_t do
    set_slot[k] := false;
  end;
  for k: chunk_t do
    clear_chunk[k] := false;
  end;

  -- unused slot of a one-beat request
  if linked & link_len = 0 then
    set_slot[2 * link_tag + 1] := true;
  end;

  -- unexpected-return check from the east input register
  arrival := false;
  undefine n.write;
  if !isundefined(s.east.slot) then
    arrival_slot := s.east.slot;
    linking := false;
    if linked & MUTATION != 4 then
      -- mutation 4 drops no return to the chunk in the command stage
      linking := link_tag = arrival_slot / 2;
    end;
    chunk_is_free := !s.busy[arrival_slot / 2] | linking;
    arrival := !chunk_is_free & !s.valid[arrival_slot];

    if s.east.stray then
      -- the interface also lets the stray be stored as the beat, and the request's own return
      -- is then a duplicate. DROP_CHECK holds the design to its stricter rule.
      assert !(DROP_CHECK & arrival) "stray return sampled at the reservation edge is stored";
      cover "stray return sampled at the reservation edge is dropped" !arrival;
      if arrival then
        n.owner[arrival_slot] := s.east.data;
      end;
    elsif arrival then
      assert s.owner[arrival_slot] = s.east.data "return lands in a slot reserved for another request";
    else
      assert s.east.data.source = STRAY "return to its own slot is dropped";
    end;

    if arrival then
      set_slot[arrival_slot] := true;
      n.write.slot := arrival_slot;
      n.write.data := s.east.data;
    end;
  end;

  -- grant lookup of the valid bitmap, for the pointer that moved at the last edge
  grant_result := false;
  if !isundefined(s.grant_lookup) then
    grant_result := s.valid[s.grant_lookup];
  end;

  -- table lookup of the request after the copy behind a head that moved at the last edge
  refreshing := false;
  for k: queue_t do
    if s.scan[k].pending then
      assert !refreshing "two refreshes in one cycle";
      assert s.scan[k].behind "refresh without a request behind the head";
      assert s.queue[k].tail != s.scan[k].behind_copy.entry "refresh keyed by the tail";
      refreshing := true;
      refresh_copy.entry := s.entry[s.scan[k].behind_copy.entry].next;
    end;
  end;
  if refreshing then
    refresh_copy.tag := s.entry[refresh_copy.entry].tag;
    refresh_copy.len := s.entry[refresh_copy.entry].len - 1;
  end;

  -- head scan of every queue
  for k: queue_t do
    append[k] := linked & link_queue = k;
    last_beat[k] := false;
    match_current[k] := false;
    match_next[k] := false;
    next_now[k] := false;
    beyond_now[k] := false;
    undefine beyond_now_copy[k];
    tail_is_beyond[k] := false;
    masked[k] := false;
    held[k] := false;
    eligible[k] := false;
    if s.queue[k].occupied then
      last_beat[k] := s.scan[k].remaining = 0;
      match_current[k] := arrival & arrival_slot = s.scan[k].pointer;
      if !isundefined(s.scan[k].following) then
        match_next[k] := arrival & arrival_slot = s.scan[k].following;
      end;
      if s.scan[k].last_grant then
        next_now[k] := grant_result | match_next[k];
      else
        next_now[k] := s.scan[k].following_valid | match_next[k];
      end;

      -- third request, from the table in the cycle after a refresh was asked for
      beyond_now[k] := s.scan[k].beyond | s.scan[k].pending;
      if s.scan[k].pending then
        beyond_now_copy[k] := refresh_copy;
      elsif s.scan[k].beyond then
        beyond_now_copy[k] := s.scan[k].beyond_copy;
      end;
      if beyond_now[k] then
        tail_is_beyond[k] := s.queue[k].tail = beyond_now_copy[k].entry;
      end;

      -- writes win the banks, except over a beat that the history will hold
      if !isundefined(s.east.slot) then
        masked[k] := bank(s.east.slot) = bank(s.scan[k].pointer);
      end;
      -- mutation 8 lets a read meet a write, and mutation 10 holds the last beat during a
      -- refresh
      held[k] := masked[k] & !(s.scan[k].forward & MUTATION != 3) & MUTATION != 8;
      eligible[k] := s.scan[k].current & !held[k] &
                     !(s.scan[k].pending & last_beat[k] & MUTATION = 10);
      cover "read forwarded past a write to its bank" s.scan[k].current & masked[k] & s.scan[k].forward;
      cover "read held back by a write to its bank" s.scan[k].current & masked[k] & !s.scan[k].forward;
    end;
  end;

  -- round-robin release arbiter
  granted := false;
  for k := 0 to QUEUES - 1 do
    if !granted & eligible[(s.priority + k) % QUEUES] then
      grant_queue := (s.priority + k) % QUEUES;
      granted := true;
    end;
  end;
  for k: queue_t do
    retire[k] := granted & grant_queue = k & last_beat[k];
  end;

  if !isundefined(s.due) then
    assert granted "head beat not granted in the cycle after its return";
    cover "head beat granted in the cycle after its return" grant_queue = s.due;
  end;
  undefine n.due;

  -- with one queue, the beat after a grant is granted in the next cycle once it has returned,
  -- unless the bank rule holds it
  if QUEUES = 1 & s.scan[0].last_grant then
    if s.valid[s.scan[0].pointer] & !held[0] then
      assert granted "returned beat waits a cycle after a grant of its queue";
    end;
  end;

  undefine n.grant;
  undefine n.grant_lookup;
  if granted then
    q := grant_queue;
    n.priority := (q + 1) % QUEUES;
    n.grant.queue := q;
    n.grant.entry := s.queue[q].head;
    n.grant.slot := s.scan[q].pointer;
    n.grant.last := last_beat[q];
    n.grant.forward := s.scan[q].forward & MUTATION != 3;

    -- slot to look up in the next cycle, where a slot of a request linked in this cycle counts
    -- as unwritten
    fresh := false;
    boundary := false;
    if last_beat[q] & s.scan[q].behind then
      if s.scan[q].behind_copy.len != 0 then
        lookup_slot := s.scan[q].following + 1;
      elsif beyond_now[q] then
        lookup_slot := 2 * beyond_now_copy[q].tag;
        if MUTATION = 9 then
          -- mutation 9 reads the first slot of the beyond copy's fields, stale during a refresh
          lookup_slot := 2 * s.scan[q].beyond_copy.tag;
        end;
        cover "following slot looked up in the request read from the table"
          ENTRIES < 4 | s.scan[q].pending;
      else
        fresh := true;
      end;
    elsif last_beat[q] then
      fresh := true;
    elsif MUTATION = 2 then
      -- mutation 2 looks up the slot after the last beat
      lookup_slot := s.scan[q].following + 1;
    elsif s.scan[q].behind then
      lookup_slot := 2 * s.scan[q].behind_copy.tag;
      if s.scan[q].following + 1 < SLOTS then
        boundary := s.valid[s.scan[q].following + 1] & lookup_slot != s.scan[q].following + 1;
      end;
    else
      fresh := true;
    end;
    -- one-beat requests have no boundary after a first beat
    cover "request boundary with the following slot valid for another request"
      MAX_BEATS < 2 | boundary;
    if !fresh & lookup_slot < SLOTS then
      n.grant_lookup := lookup_slot;
    end;
    cover "queue granted in consecutive cycles across a request boundary"
      s.scan[q].last_grant & s.scan[q].remaining = s.entry[s.queue[q].head].len - 1;
    cover "one-beat head granted in the cycle after the retirement before it"
      s.scan[q].last_grant & s.entry[s.queue[q].head].len = 1;
  end;

  -- next state of each queue's head scan
  for k: queue_t do
    hold := s.scan[k];
    refresh := false;

    -- copies of the two requests behind the head, when the queue retires nothing
    hold.beyond := beyond_now[k];
    if s.scan[k].pending then
      hold.beyond_copy := refresh_copy;
    end;
    if append[k] & s.queue[k].occupied & !s.scan[k].behind then
      hold.behind := true;
      hold.behind_copy := link_copy;
    elsif append[k] & s.queue[k].occupied & !beyond_now[k] then
      hold.beyond := true;
      hold.beyond_copy := link_copy;
    end;

    if append[k] & !s.queue[k].occupied then
      -- append to an empty queue
      undefine hold;
      hold.pointer := 2 * link_tag;
      if link_len > 0 then
        hold.following := 2 * link_tag + 1;
      end;
      hold.remaining := link_len;
      hold.current := false;
      hold.forward := false;
      hold.following_valid := false;
      hold.behind := false;
      hold.beyond := false;
    elsif granted & grant_queue = k & last_beat[k] & !s.scan[k].behind then
      -- the queue's only request retires, and a request appended in this cycle becomes head
      undefine hold;
      if append[k] then
        hold.pointer := 2 * link_tag;
        if link_len > 0 then
          hold.following := 2 * link_tag + 1;
        end;
        hold.remaining := link_len;
        cover "last request of a queue retires as another is appended" true;
      end;
      hold.current := false;
      hold.forward := false;
      hold.following_valid := false;
      hold.behind := false;
      hold.beyond := false;
    elsif granted & grant_queue = k & last_beat[k] then
      -- retirement with a request behind the head
      hold.pointer := s.scan[k].following;
      hold.remaining := s.scan[k].behind_copy.len;
      hold.current := next_now[k];
      hold.forward := match_next[k] & MUTATION != 3;
      hold.following_valid := false;
      undefine hold.following;
      if s.scan[k].behind_copy.len != 0 then
        hold.following := s.scan[k].following + 1;
      elsif beyond_now[k] then
        hold.following := 2 * beyond_now_copy[k].tag;
      elsif append[k] then
        hold.following := 2 * link_tag;
      end;
      if beyond_now[k] then
        -- the beyond copy moves forward, and the table gives the next unless it is the tail
        hold.behind := true;
        hold.behind_copy := beyond_now_copy[k];
        if MUTATION = 7 then
          -- mutation 7 moves the beyond copy's fields forward, stale during a refresh
          hold.behind_copy := s.scan[k].beyond_copy;
        end;
        hold.beyond := append[k] & tail_is_beyond[k];
        refresh := !tail_is_beyond[k];
        cover "retirement during a refresh" ENTRIES < 4 | s.scan[k].pending;
        cover "refresh asked for during a refresh" ENTRIES < 5 | s.scan[k].pending & refresh;
      else
        hold.behind := append[k];
        hold.beyond := false;
        undefine hold.behind_copy;
        if append[k] then
          hold.behind_copy := link_copy;
          cover "head retires as a request is appended behind the new head" true;
        end;
      end;
      if hold.beyond then
        hold.beyond_copy := link_copy;
      end;
    elsif granted & grant_queue = k then
      -- grant within a request
      hold.pointer := s.scan[k].following;
      hold.remaining := s.scan[k].remaining - 1;
      hold.current := next_now[k];
      hold.forward := match_next[k] & MUTATION != 3;
      hold.following_valid := false;
      undefine hold.following;
      if hold.behind then
        hold.following := 2 * hold.behind_copy.tag;
      end;
    elsif s.queue[k].occupied then
      hold.current := s.scan[k].current | match_current[k];
      hold.forward := match_current[k] & MUTATION != 3;
      if append[k] & !s.scan[k].behind & last_beat[k] then
        hold.following := 2 * link_tag;
        hold.following_valid := false;
      else
        hold.following_valid := next_now[k];
      end;
    end;

    -- a retirement that moves up a request other than the tail has the table read the one
    -- after it in the next cycle
    hold.pending := retire[k] & refresh;
    hold.last_grant := granted & grant_queue = k;

    -- the beyond copy's fields load on a clock gate of their own, only as the copy takes a
    -- request or a refresh, so a copy that is not held keeps an older request, which only
    -- mutations 7 and 9 read
    if MUTATION = 7 | MUTATION = 9 then
      hold.beyond_copy := s.scan[k].beyond_copy;
      if s.scan[k].pending & !retire[k] then
        hold.beyond_copy := refresh_copy;
      elsif s.scan[k].pending | append[k] & (!s.scan[k].beyond | retire[k]) then
        hold.beyond_copy := n.stale;
      end;
    elsif !hold.beyond then
      undefine hold.beyond_copy;
    end;
    n.scan[k] := hold;

    -- a beat that heads its queue when it arrives must be granted in the next cycle
    if match_current[k] & !(granted & grant_queue = k) then
      n.due := k;
    end;
  end;

  -- order lists of the request table
  for k: queue_t do
    single_retire := retire[k] & !s.scan[k].behind;
    if MUTATION = 1 & append[k] & single_retire then
      -- mutation 1 lets the retirement win, which loses the appended request
      n.queue[k].occupied := false;
    else
      if append[k] & (!s.queue[k].occupied | single_retire) then
        n.queue[k].head := link_entry;
      elsif retire[k] & s.scan[k].behind then
        n.queue[k].head := s.scan[k].behind_copy.entry;
      end;
      if append[k] then
        n.queue[k].tail := link_entry;
      end;
      n.queue[k].occupied := append[k] | (s.queue[k].occupied & !single_retire);
    end;
    if !n.queue[k].occupied then
      undefine n.queue[k].head;
      undefine n.queue[k].tail;
      undefine n.scan[k];
      n.scan[k].current := false;
      n.scan[k].forward := false;
      n.scan[k].following_valid := false;
      n.scan[k].pending := false;
      n.scan[k].last_grant := false;
      n.scan[k].behind := false;
      n.scan[k].beyond := false;
    end;
  end;
  if linked then
    if s.queue[link_queue].occupied then
      n.entry[s.queue[link_queue].tail].next := link_entry;
    end;
  end;

  -- sram write, and the written beat into the history
  if !isundefined(s.write.slot) then
    n.sram[s.write.slot] := s.write.data;
    n.history_one := s.write.data;
    n.history_new := true;
  else
    n.history_new := false;
    -- mutation 5 reads the first history register, so it keeps its old beat
    if MUTATION != 5 then
      undefine n.history_one;
    end;
  end;
  if s.history_new then
    n.history_two := s.history_one;
  else
    undefine n.history_two;
  end;

  -- sram read, chunk and entry free from the grant register
  undefine n.read;
  if !isundefined(s.grant.slot) then
    x := s.grant.slot;
    n.read.queue := s.grant.queue;
    n.read.entry := s.grant.entry;
    n.read.slot := x;
    n.read.last := s.grant.last;
    n.read.forward := s.grant.forward;
    n.read.expect := s.owner[x];
    if !s.grant.forward then
      if !isundefined(s.write.slot) then
        assert bank(s.write.slot) != bank(x) "sram read meets a write to its bank";
      end;
      if !isundefined(s.sram[x].source) then
        n.read.data := s.sram[x];
      end;
    end;

    if s.grant.last | x % 2 = 1 then
      c := x / 2;
      assert s.busy[c] "chunk freed twice";
      n.busy[c] := false;
      clear_chunk[c] := true;
      for k := 0 to 1 do
        x := 2 * c + k;
        -- a stray that took the slot of a beat makes the beat's own return late, and the
        -- model drops that return with the chunk
        if s.owed[x] & s.owner[x].source = STRAY then
          n.owed[x] := false;
        end;
        assert !n.owed[x] "chunk freed while a return to it is owed";
        undefine n.sram[x];
        undefine n.owner[x];
      end;
    end;
    if s.grant.last then
      assert entry_used(s.grant.entry) "entry freed twice";
      undefine n.entry[s.grant.entry];
    end;
  end;

  -- valid bitmap, where a set wins over a clear
  for k: slot_t do
    if clear_chunk[k / 2] then
      n.valid[k] := false;
    end;
    if set_slot[k] then
      n.valid[k] := true;
    end;
  end;

  -- read multiplexer and release check
  if !isundefined(s.read.slot) then
    q := s.read.queue;
    if !s.read.forward then
      data := s.read.data;
    elsif MUTATION = 5 then
      data := s.history_one;
    else
      data := s.history_two;
    end;

    assert s.order[q].count > 0 "beat released from a queue with nothing outstanding";
    item := s.order[q].item[0];
    b := s.order[q].beat;
    assert s.read.entry = item.entry & s.read.slot = 2 * item.chunk + b &
           s.read.last = (b = item.len - 1) "beat released out of order";
    assert !isundefined(data.source) "released beat carries stale or unwritten data";
    assert data = s.read.expect "released beat carries the data of another beat";
    if s.read.expect.source != STRAY then
      assert s.read.expect.source = item.entry & s.read.expect.beat = b "released beat carries the data of another beat";
    end;

    if s.read.last then
      for k := 0 to ENTRIES - 2 do
        if k + 1 < s.order[q].count then
          n.order[q].item[k] := n.order[q].item[k + 1];
        end;
      end;
      undefine n.order[q].item[s.order[q].count - 1];
      n.order[q].count := n.order[q].count - 1;
      if n.order[q].count = 0 then
        undefine n.order[q].beat;
      else
        n.order[q].beat := 0;
      end;
    else
      n.order[q].beat := b + 1;
    end;
  end;

  -- reference order, in order of allocation
  if allocate then
    item.entry := alloc_entry;
    item.chunk := alloc_chunk;
    item.len := s.lookup.len;
    n.order[alloc_queue].item[n.order[alloc_queue].count] := item;
    if n.order[alloc_queue].count = 0 then
      n.order[alloc_queue].beat := 0;
    end;
    n.order[alloc_queue].count := n.order[alloc_queue].count + 1;
  end;

  -- return capture into the east input register
  undefine n.east;
  if ret != 0 then
    x := ret - 1;
    n.east.slot := x;
    if s.owed[x] then
      n.east.data := s.owner[x];
      n.east.stray := false;
      n.owed[x] := false;
    else
      n.east.data.source := STRAY;
      n.east.data.beat := 0;
      n.east.stray := true;
    end;
  end;

  -- registered arready credit, two chunks for each request waiting and one more
  waiting := 0;
  if !isundefined(s.skid.queue) then waiting := waiting + 1; end;
  if allocate then waiting := waiting + 1; end;
  fits_idle := free_chunks() >= 2 * (waiting + 1) & free_entries() >= waiting + 1;
  fits_accept := free_chunks() >= 2 * (waiting + 2) & free_entries() >= waiting + 2;
  alone := waiting = 0 & free_chunks() >= 1 & free_entries() >= 1;
  if ar != 0 & MUTATION != 6 then
    -- mutation 6 leaves out the ar accepted in this cycle
    n.arready := fits_accept;
  else
    n.arready := fits_idle | alone;
    -- with four chunks a free chunk is left whenever the entries run out
    cover "arready from the any-alignment clause alone" CHUNKS > 3 | alone & !fits_idle;
  end;

  s := n;
end;
end;

liveness "every request completes"
  drained();
