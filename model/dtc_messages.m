-- ============================================================================
-- dtc_messages.m  Message model of one slice and the top
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LINES:          2;
  WAYS:           1;
  ENTRIES:        2;
  PRINTS:         2;
  WRITES:         3;
  READS:          2;
  FLUSHES:        0;
  INVALIDATES:    0;
  CHECK_LIVENESS: false;
  BEGIN_DEPTH:    1;
  COMPLETE_DEPTH: 1;
  WALK_SLOTS:     2;
  ALLOC_BASE:     2;
  ALLOC_LIMIT:    ALLOC_BASE + WRITES;
  PTRS:           ALLOC_LIMIT;

-- ----------------------------------------------------------------------------
-- Rules added to the design by the model runs
-- ----------------------------------------------------------------------------
-- Clearing one of these brings back the failing trace kept in tests/cases.
  OLDER_READ_FIRST:       true;
  INSERTS_BEFORE_CLEAR:   true;
  PIN_BY_KEY:             true;
  TABLE_WRITES_IN_ORDER:  true;
  REPLAY_BLOCKS_OWN_LINE: true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  line_t:   0..LINES-1;
  way_t:    0..WAYS-1;
  entry_t:  0..ENTRIES-1;
  ecount_t: 0..ENTRIES;
  print_t:  0..PRINTS-1;
  seq_t:    0..WRITES-1;
  wcount_t: 0..WRITES;
  rid_t:    0..READS-1;
  rcount_t: 0..READS;
  ptr_t:    0..PTRS-1;
  next_t:   ALLOC_BASE..ALLOC_LIMIT;
  slot_t:   0..WALK_SLOTS-1;
  refs_t:   0..LINES+WRITES;

  kind_t:  enum { Free, ReadMiss, Remap, WriteBack };
  phase_t: enum { Waiting, Lookup, Walk2, Install, Ready, Sent, Compare,
                  Send };

  entry_r: record
    kind:    kind_t;
    phase:   phase_t;
    line:    line_t;
    seq:     seq_t;
    rid:     rid_t;
    wait_on: entry_t;
    parked:  boolean;
    ptr:     ptr_t;
    pinned:  boolean;
    way:     way_t;
    dup:     boolean;
    victim:  boolean;
    vline:   line_t;
    vptr:    ptr_t;
    flush:   boolean;
  end;

  rstate_t: enum { RQueue, RHeld, RReplay, RMiss, RDone };
  read_r: record
    state: rstate_t;
    line:  line_t;
    wseq:  wcount_t;
    held:  entry_t;
  end;

  fp_t: enum { FpQueued, FpSent, FpUsed };
  write_r: record
    line:   line_t;
    data:   print_t;
    fp:     fp_t;
    hit:    boolean;
    cand:   ptr_t;
    stale:  boolean;
    insert: boolean;
    ptr:    ptr_t;
    dup:    boolean;
    final:  boolean;
  end;

  way_r: record
    valid: boolean;
    dirty: boolean;
    line:  line_t;
    ptr:   ptr_t;
  end;

  slot_r: record
    full: boolean;
    line: line_t;
    ptr:  ptr_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- host side and ingress
  setup:      boolean;
  wr_count:   wcount_t;
  wr_left:    wcount_t;
  wr_alloc:   wcount_t;
  rob_head:   wcount_t;
  cpl_taken:  wcount_t;
  rd_count:   rcount_t;
  rd_entered: rcount_t;
  W:          array [seq_t] of write_r;
  R:          array [rid_t] of read_r;

  -- slice
  E:          array [entry_t] of entry_r;
  lp:         array [way_t] of way_r;
  fp_valid:   array [print_t] of boolean;
  fp_ptr:     array [print_t] of ptr_t;

  -- allocator, storage and reference counts
  next:       next_t;
  store:      array [ptr_t] of print_t;
  refs:       array [ptr_t] of refs_t;

  -- walk responder
  table:      array [line_t] of ptr_t;
  slot:       array [slot_t] of slot_r;
  must_see:   array [entry_t] of array [slot_t] of boolean;
  behind:     array [slot_t] of array [slot_t] of boolean;

  -- egress
  wq:         array [entry_t] of entry_t;
  wq_count:   ecount_t;
  cq:         array [entry_t] of seq_t;
  cq_match:   array [entry_t] of boolean;
  cq_count:   ecount_t;

  -- commands
  flush_count: 0..FLUSHES;
  flush_state: enum { FlIdle, FlSweep, FlDrain };
  flush_way:   way_t;
  inv_count:   0..INVALIDATES;
  inv_mark:    next_t;
  inv_state:   enum { IvIdle, IvPending, IvCleared };

-- ----------------------------------------------------------------------------
-- Reference mapping
-- ----------------------------------------------------------------------------
function init_ptr(l: line_t): ptr_t;
begin
  if l = 0 then return 1; else return 0; end;
end;

-- last write to line l among seq 0 .. before-1, WRITES when none
function last_write(l: line_t; before: wcount_t): wcount_t;
var found: wcount_t;
begin
  found := WRITES;
  for s: seq_t do
    if s < before & W[s].line = l then found := s; end;
  end;
  return found;
end;

-- ----------------------------------------------------------------------------
-- Slice helpers
-- ----------------------------------------------------------------------------
function free_exists(): boolean;
begin
  return exists e: entry_t do E[e].kind = Free end;
end;

function first_free(): entry_t;
begin
  for e: entry_t do
    if E[e].kind = Free then return e; end;
  end;
  error "no free entry";
end;

-- An entry past its arrival compare also protects its line before it has
-- found it. A waiting remap compares again when it starts, so it does not.
function pinned_way(w: way_t): boolean;
begin
  return exists e: entry_t do
    E[e].kind != Free
    & ((E[e].pinned & E[e].way = w)
       | (PIN_BY_KEY & E[e].phase != Waiting
          & lp[w].valid & E[e].line = lp[w].line))
  end;
end;

function victim_ok(w: way_t): boolean;
begin
  if !lp[w].valid then return true; end;
  if exists v: way_t do !lp[v].valid end then return false; end;
  return !pinned_way(w);
end;

-- arrival compare of a remap-begin of line l with seq s against entry f
function begin_match(f: entry_t; l: line_t; s: seq_t): boolean;
begin
  return E[f].kind != Free
       & (E[f].line = l | (E[f].victim & E[f].vline = l))
       & !(E[f].kind = Remap & E[f].phase = Waiting & E[f].seq > s);
end;

-- arrival compare of read r against entry f
function read_match(r: rid_t; f: entry_t): boolean;
begin
  return E[f].kind != Free
       & ((E[f].line = R[r].line & (E[f].kind != Remap | E[f].seq < R[r].wseq))
          | (E[f].victim & E[f].vline = R[r].line));
end;

-- A remap applies only when no replayed read of its line is waiting. A
-- replay of another line cannot see the write, and blocking on it deadlocks.
function replay_clear(l: line_t): boolean;
begin
  return !exists r: rid_t do
    r < rd_count & R[r].state = RReplay
    & (!REPLAY_BLOCKS_OWN_LINE | R[r].line = l)
  end;
end;

-- The lookup queue stands for the ingress FIFO, the router and the slice
-- queue. Its head goes on once every older remap-begin has allocated.
function read_at_head(r: rid_t): boolean;
begin
  if r < rd_count & r = rd_entered & R[r].state = RQueue then
    return wr_alloc >= R[r].wseq;
  end;
  return r < rd_count & R[r].state = RReplay
       & !exists t: rid_t do t < r & R[t].state = RReplay end;
end;

procedure refcount(inc: ptr_t; dec: ptr_t);
begin
  if inc != dec then
    refs[inc] := refs[inc] + 1;
    if dec != 0 then
      assert refs[dec] > 0 "reference count below zero";
      refs[dec] := refs[dec] - 1;
    end;
  end;
end;

procedure respond(r: rid_t; p: ptr_t);
var s: wcount_t;
begin
  s := last_write(R[r].line, R[r].wseq);
  if s = WRITES then
    assert p = init_ptr(R[r].line) "read does not return the table pointer";
  else
    assert W[s].final "read leaves before its write is final";
    assert p = W[s].ptr "read does not return the latest accepted write";
  end;
  undefine R[r];
  R[r].state := RDone;
end;

procedure release(e: entry_t);
begin
  for r: rid_t do
    if r < rd_count & R[r].state = RHeld & R[r].held = e then
      R[r].state := RReplay;
      undefine R[r].held;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  undefine E[e];
  E[e].kind := Free;
  for k: slot_t do must_see[e][k] := false; end;
end;

-- own work done: release held reads, then free or hand over to the victim
procedure finish(e: entry_t);
var l: line_t; p: ptr_t;
begin
  release(e);
  if E[e].kind != WriteBack & E[e].victim then
    l := E[e].vline;
    p := E[e].vptr;
    undefine E[e].seq;
    undefine E[e].rid;
    undefine E[e].parked;
    undefine E[e].dup;
    undefine E[e].vline;
    undefine E[e].vptr;
    E[e].kind := WriteBack;
    E[e].phase := Send;
    E[e].line := l;
    E[e].ptr := p;
    E[e].victim := false;
    E[e].flush := false;
  else
    free_entry(e);
  end;
end;

procedure install(e: entry_t; w: way_t; p: ptr_t; dirty: boolean);
begin
  if lp[w].valid & lp[w].dirty then
    E[e].victim := true;
    E[e].vline := lp[w].line;
    E[e].vptr := lp[w].ptr;
  end;
  lp[w].valid := true;
  lp[w].dirty := dirty;
  lp[w].line := E[e].line;
  lp[w].ptr := p;
  E[e].pinned := true;
  E[e].way := w;
end;

-- The level-2 read is taken as issued when the walk starts. The responder
-- must return every table write that was sent before it.
procedure start_walk(e: entry_t);
begin
  for k: slot_t do
    must_see[e][k] := slot[k].full & slot[k].line = E[e].line;
  end;
  E[e].phase := Walk2;
end;

procedure enqueue_write(e: entry_t);
begin
  wq[wq_count] := e;
  wq_count := wq_count + 1;
end;

function entry_of(s: seq_t): ecount_t;
begin
  for e: entry_t do
    if E[e].kind = Remap & E[e].seq = s then return e; end;
  end;
  return ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  setup := true;
  wr_count := 0;
  wr_left := 0;
  wr_alloc := 0;
  rob_head := 0;
  cpl_taken := 0;
  rd_count := 0;
  rd_entered := 0;
  undefine W;
  undefine R;
  for e: entry_t do free_entry(e); end;
  for w: way_t do
    undefine lp[w];
    lp[w].valid := false;
  end;
  for f: print_t do
    fp_valid[f] := false;
    undefine fp_ptr[f];
  end;

  -- line 0 maps to pointer 1, which holds data 0 and is in the FP cache
  fp_valid[0] := true;
  fp_ptr[0] := 1;
  next := ALLOC_BASE;
  undefine store;
  store[1] := 0;
  for p: ptr_t do refs[p] := 0; end;
  refs[1] := 1;
  for l: line_t do table[l] := init_ptr(l); end;

  for k: slot_t do
    undefine slot[k];
    slot[k].full := false;
    for j: slot_t do behind[k][j] := false; end;
  end;
  undefine wq;
  wq_count := 0;
  undefine cq;
  undefine cq_match;
  cq_count := 0;
  flush_count := 0;
  flush_state := FlIdle;
  undefine flush_way;
  inv_count := 0;
  inv_state := IvIdle;
  undefine inv_mark;
end;

-- ----------------------------------------------------------------------------
-- Host and ingress
-- ----------------------------------------------------------------------------
-- Every request is accepted before traffic starts. Waiting in the ingress
-- is the same as a later acceptance, so only the order of acceptance matters.
ruleset l: line_t; d: print_t do
  rule "tl_wr handshake"
    setup & wr_count < WRITES
  ==>
  begin
    undefine W[wr_count];
    W[wr_count].line := l;
    W[wr_count].data := d;
    W[wr_count].final := false;
    wr_count := wr_count + 1;
  end;
end;

ruleset l: line_t do
  rule "tl_rd handshake"
    setup & rd_count < READS
  ==>
  begin
    R[rd_count].state := RQueue;
    R[rd_count].line := l;
    R[rd_count].wseq := wr_count;
    rd_count := rd_count + 1;
  end;
end;

rule "traffic starts"
  setup & wr_count = WRITES & rd_count = READS
==>
begin
  setup := false;
end;

rule "write leaves ingress"
  !setup & wr_left < wr_count & wr_left - wr_alloc < BEGIN_DEPTH
==>
begin
  W[wr_left].fp := FpQueued;
  W[wr_left].stale := false;
  W[wr_left].insert := false;
  wr_left := wr_left + 1;
end;

-- ----------------------------------------------------------------------------
-- FP slices (one per fingerprint) and the ROB
-- ----------------------------------------------------------------------------
ruleset s: seq_t do
  rule "FP lookup"
    s < wr_left & W[s].fp = FpQueued
    & !exists t: seq_t do t < s & W[t].fp = FpQueued & W[t].data = W[s].data end
  ==>
  begin
    W[s].hit := fp_valid[W[s].data];
    if W[s].hit then W[s].cand := fp_ptr[W[s].data]; end;
    W[s].fp := FpSent;
  end;

  rule "FP insert"
    s < rob_head & W[s].insert
    & !exists t: seq_t do t < s & W[t].insert & W[t].data = W[s].data end
  ==>
  begin
    fp_valid[W[s].data] := true;
    fp_ptr[W[s].data] := W[s].cand;
    W[s].insert := false;
    undefine W[s].cand;
  end;
end;

rule "ROB head"
  rob_head < wr_left & W[rob_head].fp = FpSent
  & rob_head - cpl_taken < COMPLETE_DEPTH
==>
var s: seq_t;
begin
  s := rob_head;
  if W[s].hit then
    W[s].ptr := W[s].cand;
    W[s].dup := true;
    undefine W[s].cand;
  else
    assert next < ALLOC_LIMIT "allocator region exhausted";
    W[s].ptr := next;
    W[s].cand := next;
    W[s].dup := false;
    W[s].insert := true;
    next := next + 1;
  end;
  W[s].fp := FpUsed;
  undefine W[s].hit;
  undefine W[s].stale;
  rob_head := rob_head + 1;
end;

rule "FP_INVALIDATE written"
  !setup & inv_count < INVALIDATES & inv_state = IvIdle
==>
begin
  inv_state := IvPending;
  inv_mark := next;
  inv_count := inv_count + 1;
end;

-- Every FP slice clears in one step. Results already read are marked.
rule "FP clear"
  inv_state = IvPending
  & !(INSERTS_BEFORE_CLEAR
      & exists s: seq_t do s < rob_head & W[s].insert & W[s].cand < inv_mark end)
==>
begin
  for f: print_t do
    fp_valid[f] := false;
    undefine fp_ptr[f];
  end;
  for s: seq_t do
    if s < wr_left & W[s].fp = FpSent then W[s].stale := true; end;
  end;
  inv_state := IvCleared;
end;

-- Once the command is done, no pointer older than it may remain in the FP
-- cache, in a queued insert or in an unused result. Later candidates can then
-- only be newer, so the mark is dropped.
rule "FP_INVALIDATE done"
  inv_state = IvCleared
  & !exists s: seq_t do s < wr_left & W[s].fp != FpUsed & W[s].stale end
==>
begin
  for f: print_t do
    assert !(fp_valid[f] & fp_ptr[f] < inv_mark) "FP entry older than FP_INVALIDATE";
  end;
  for s: seq_t do
    if s < wr_left then
      assert !(s < rob_head & W[s].insert & W[s].cand < inv_mark)
        "FP insert older than FP_INVALIDATE";
      assert !(W[s].fp = FpSent & W[s].hit & W[s].cand < inv_mark)
        "FP result older than FP_INVALIDATE";
    end;
  end;
  inv_state := IvIdle;
  undefine inv_mark;
end;

-- ----------------------------------------------------------------------------
-- Slice: remap-complete, remap-begin and waiting entries
-- ----------------------------------------------------------------------------
-- A remap, new or waiting, runs its arrival compare only while no older read
-- of its line waits in the lookup queue or the replay queue, so that the read
-- is compared before the remap owns the line.
function older_read_waits(s: seq_t): boolean;
begin
  return exists r: rid_t do
    r < rd_count & (R[r].state = RQueue | R[r].state = RReplay)
    & R[r].wseq <= s & R[r].line = W[s].line
  end;
end;

function begin_at_head(): boolean;
begin
  return wr_alloc < wr_left & free_exists()
       & !(OLDER_READ_FIRST & older_read_waits(wr_alloc));
end;

rule "remap complete"
  cpl_taken < rob_head & entry_of(cpl_taken) != ENTRIES
==>
var e: entry_t;
begin
  e := entry_of(cpl_taken);
  assert !E[e].parked "second remap-complete for one entry";
  E[e].parked := true;
  cpl_taken := cpl_taken + 1;
end;

ruleset m: entry_t do
  rule "remap-begin held"
    begin_at_head()
    & begin_match(m, W[wr_alloc].line, wr_alloc)
  ==>
  var e: entry_t;
  begin
    e := first_free();
    E[e].kind := Remap;
    E[e].phase := Waiting;
    E[e].line := W[wr_alloc].line;
    E[e].seq := wr_alloc;
    E[e].wait_on := m;
    E[e].parked := false;
    E[e].pinned := false;
    E[e].victim := false;
    wr_alloc := wr_alloc + 1;
  end;
end;

rule "remap-begin"
  begin_at_head()
  & !exists m: entry_t do begin_match(m, W[wr_alloc].line, wr_alloc) end
==>
var e: entry_t;
begin
  e := first_free();
  E[e].kind := Remap;
  E[e].phase := Lookup;
  E[e].line := W[wr_alloc].line;
  E[e].seq := wr_alloc;
  E[e].parked := false;
  E[e].pinned := false;
  E[e].victim := false;
  wr_alloc := wr_alloc + 1;
end;

ruleset e: entry_t; m: entry_t do
  rule "waiting remap held again"
    E[e].kind = Remap & E[e].phase = Waiting
    & !begin_match(E[e].wait_on, E[e].line, E[e].seq)
    & m != e & begin_match(m, E[e].line, E[e].seq)
  ==>
  begin
    E[e].wait_on := m;
  end;
end;

ruleset e: entry_t do
  rule "waiting remap starts"
    E[e].kind = Remap & E[e].phase = Waiting
    & !begin_match(E[e].wait_on, E[e].line, E[e].seq)
    & !(OLDER_READ_FIRST & older_read_waits(E[e].seq))
    & !exists m: entry_t do m != e & begin_match(m, E[e].line, E[e].seq) end
  ==>
  begin
    E[e].phase := Lookup;
    undefine E[e].wait_on;
  end;

  rule "remap LP read"
    E[e].kind = Remap & E[e].phase = Lookup
  ==>
  var hit: boolean;
  begin
    hit := false;
    for w: way_t do
      if lp[w].valid & lp[w].line = E[e].line then
        E[e].ptr := lp[w].ptr;
        E[e].pinned := true;
        E[e].way := w;
        E[e].phase := Ready;
        hit := true;
      end;
    end;
    if !hit then start_walk(e); end;
  end;

-- ----------------------------------------------------------------------------
-- Slice: walks, fills and write-backs
-- ----------------------------------------------------------------------------
  rule "walk level 2 response"
    E[e].kind != Free & E[e].phase = Walk2
    & !exists k: slot_t do must_see[e][k] end
  ==>
  begin
    E[e].ptr := table[E[e].line];
    if E[e].kind = ReadMiss then
      E[e].phase := Install;
    else
      E[e].phase := Ready;
    end;
  end;

  rule "write-back sent"
    E[e].kind = WriteBack & E[e].phase = Send
    & exists k: slot_t do !slot[k].full end
  ==>
  var done: boolean;
  begin
    done := false;
    for k: slot_t do
      if !done & !slot[k].full then
        slot[k].full := true;
        slot[k].line := E[e].line;
        slot[k].ptr := E[e].ptr;
        for j: slot_t do
          behind[k][j] := slot[j].full & j != k & slot[j].line = E[e].line;
        end;
        done := true;
      end;
    end;
    release(e);
    free_entry(e);
  end;
end;

ruleset e: entry_t; w: way_t do
  rule "fill install"
    E[e].kind = ReadMiss & E[e].phase = Install & victim_ok(w)
  ==>
  begin
    install(e, w, E[e].ptr, false);
    respond(E[e].rid, E[e].ptr);
    finish(e);
  end;

  rule "remap apply"
    E[e].kind = Remap & E[e].phase = Ready & E[e].parked & replay_clear(E[e].line)
    & ((E[e].pinned & w = E[e].way) | (!E[e].pinned & victim_ok(w)))
  ==>
  var s: seq_t; p: wcount_t;
  begin
    s := E[e].seq;
    p := last_write(E[e].line, s);
    if p = WRITES then
      assert E[e].ptr = init_ptr(E[e].line) "remap old pointer is not the table pointer";
    else
      assert W[p].final "remap applied before the earlier write is final";
      assert E[e].ptr = W[p].ptr "remap old pointer is not the earlier write";
    end;
    if E[e].pinned then
      assert lp[w].valid & lp[w].line = E[e].line "pinned way lost its line";
      lp[w].ptr := W[s].ptr;
      lp[w].dirty := true;
    else
      install(e, w, W[s].ptr, true);
    end;
    refcount(W[s].ptr, E[e].ptr);
    undefine E[e].ptr;
    E[e].dup := W[s].dup;
    enqueue_write(e);
    E[e].phase := Sent;
  end;
end;

ruleset k: slot_t do
  rule "table write applied"
    slot[k].full
    & !(TABLE_WRITES_IN_ORDER & exists j: slot_t do behind[k][j] end)
  ==>
  begin
    table[slot[k].line] := slot[k].ptr;
    undefine slot[k];
    slot[k].full := false;
    for e: entry_t do must_see[e][k] := false; end;
    for j: slot_t do
      behind[j][k] := false;
      behind[k][j] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice: reads
-- ----------------------------------------------------------------------------
ruleset r: rid_t; m: entry_t do
  rule "read held"
    read_at_head(r) & free_exists() & read_match(r, m)
  ==>
  begin
    if R[r].state = RQueue then rd_entered := rd_entered + 1; end;
    R[r].state := RHeld;
    R[r].held := m;
  end;
end;

ruleset r: rid_t do
  rule "read lookup"
    read_at_head(r) & free_exists()
    & !exists m: entry_t do read_match(r, m) end
  ==>
  var e: entry_t; hit: boolean;
  begin
    if R[r].state = RQueue then rd_entered := rd_entered + 1; end;
    hit := false;
    for w: way_t do
      if lp[w].valid & lp[w].line = R[r].line then
        hit := true;
        respond(r, lp[w].ptr);
      end;
    end;
    if !hit then
      e := first_free();
      E[e].kind := ReadMiss;
      E[e].line := R[r].line;
      E[e].rid := r;
      E[e].pinned := false;
      E[e].victim := false;
      start_walk(e);
      R[r].state := RMiss;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress: translated writes, write-accepted notice and compare results
-- ----------------------------------------------------------------------------
rule "sch_wr handshake"
  wq_count > 0
==>
var e: entry_t; s: seq_t; p: wcount_t; q: ptr_t;
begin
  e := wq[0];
  for i: entry_t do
    if i + 1 < wq_count then wq[i] := wq[i + 1]; end;
  end;
  wq_count := wq_count - 1;
  undefine wq[wq_count];

  if E[e].kind != Remap | E[e].phase != Sent then
    error "write-accepted notice for an entry that sent no write";
  end;
  s := E[e].seq;
  p := last_write(E[e].line, s);
  if p != WRITES then
    assert W[p].final "writes to one line accepted out of order";
  end;
  q := W[s].ptr;
  if E[e].dup then
    cq[cq_count] := s;
    cq_match[cq_count] := !isundefined(store[q]) & store[q] = W[s].data;
    cq_count := cq_count + 1;
    E[e].phase := Compare;
  else
    assert isundefined(store[q]) "fresh pointer written twice";
    store[q] := W[s].data;
    W[s].final := true;
    undefine W[s].dup;
    finish(e);
  end;
end;

rule "sch_cmp handshake"
  cq_count > 0
==>
var s: seq_t; match: boolean; x: ecount_t; e: entry_t; q: ptr_t;
begin
  s := cq[0];
  match := cq_match[0];
  for i: entry_t do
    if i + 1 < cq_count then
      cq[i] := cq[i + 1];
      cq_match[i] := cq_match[i + 1];
    end;
  end;
  cq_count := cq_count - 1;
  undefine cq[cq_count];
  undefine cq_match[cq_count];

  x := entry_of(s);
  if x = ENTRIES then error "compare result for no entry"; end;
  e := x;
  if E[e].phase != Compare then error "compare result not expected"; end;
  if match then
    W[s].final := true;
    undefine W[s].dup;
    finish(e);
  else
    assert next < ALLOC_LIMIT "allocator region exhausted";
    q := next;
    next := next + 1;
    assert lp[E[e].way].valid & lp[E[e].way].line = E[e].line "pinned way lost its line";
    lp[E[e].way].ptr := q;
    refcount(q, W[s].ptr);
    W[s].ptr := q;
    W[s].dup := false;
    E[e].dup := false;
    enqueue_write(e);
    E[e].phase := Sent;
  end;
end;

-- ----------------------------------------------------------------------------
-- LP_FLUSH
-- ----------------------------------------------------------------------------
rule "LP_FLUSH written"
  !setup & flush_count < FLUSHES & flush_state = FlIdle
==>
begin
  flush_state := FlSweep;
  flush_way := 0;
  flush_count := flush_count + 1;
end;

rule "flush sweep"
  flush_state = FlSweep
  & (!(lp[flush_way].valid & lp[flush_way].dirty)
     | (!pinned_way(flush_way) & free_exists()))
==>
var e: entry_t;
begin
  if lp[flush_way].valid & lp[flush_way].dirty then
    e := first_free();
    E[e].kind := WriteBack;
    E[e].phase := Send;
    E[e].line := lp[flush_way].line;
    E[e].ptr := lp[flush_way].ptr;
    E[e].pinned := false;
    E[e].victim := false;
    E[e].flush := true;
    lp[flush_way].dirty := false;
  end;
  if flush_way = WAYS - 1 then
    flush_state := FlDrain;
    undefine flush_way;
  else
    flush_way := flush_way + 1;
  end;
end;

rule "LP_FLUSH done"
  flush_state = FlDrain
  & !exists e: entry_t do E[e].kind = WriteBack & E[e].flush end
==>
begin
  flush_state := FlIdle;
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------
function quiet(): boolean;
begin
  return wr_alloc = wr_count & cpl_taken = wr_count
       & (forall s: seq_t do s < wr_count -> (W[s].final & !W[s].insert) end)
       & (forall r: rid_t do r < rd_count -> R[r].state = RDone end)
       & (forall e: entry_t do E[e].kind = Free end)
       & (forall k: slot_t do !slot[k].full end)
       & wq_count = 0 & cq_count = 0
       & flush_state = FlIdle & inv_state = IvIdle;
end;

function final_ptr(l: line_t): ptr_t;
var s: wcount_t;
begin
  s := last_write(l, wr_count);
  if s = WRITES then return init_ptr(l); end;
  return W[s].ptr;
end;

function mapped(p: ptr_t): refs_t;
var n: refs_t;
begin
  n := 0;
  for l: line_t do
    if final_ptr(l) = p then n := n + 1; end;
  end;
  return n;
end;

rule "traffic over"
  !setup & quiet()
  & flush_count = FLUSHES & inv_count = INVALIDATES
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one owner per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & E[e].kind != Free & E[f].kind != Free
     & E[e].phase != Waiting & E[f].phase != Waiting)
    -> (E[e].line != E[f].line
        & !(E[e].victim & E[e].vline = E[f].line)
        & !(E[f].victim & E[f].vline = E[e].line)
        & !(E[e].victim & E[f].victim & E[e].vline = E[f].vline))
  end end;

invariant "no line in two ways"
  forall v: way_t do forall w: way_t do
    (v < w & lp[v].valid & lp[w].valid) -> lp[v].line != lp[w].line
  end end;

invariant "pinned way holds its line"
  forall e: entry_t do
    ((E[e].kind = ReadMiss | E[e].kind = Remap) & E[e].pinned)
    -> (lp[E[e].way].valid & lp[E[e].way].line = E[e].line)
  end;

invariant "mapping and counts after traffic"
  quiet() ->
  forall l: line_t do
    (exists w: way_t do lp[w].valid & lp[w].line = l & lp[w].ptr = final_ptr(l)
       & (lp[w].dirty | table[l] = final_ptr(l)) end
     | (!exists w: way_t do lp[w].valid & lp[w].line = l end
        & table[l] = final_ptr(l)))
  end
  & forall p: ptr_t do p != 0 -> refs[p] = mapped(p) end;

liveness "every request completes"
  !CHECK_LIVENESS | quiet();
