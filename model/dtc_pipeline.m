-- ============================================================================
-- dtc_pipeline.m  Cycle model of the slice LP pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  LINES:          2;
  WAYS:           1;
  ENTRIES:        2;
  WRITES:         2;
  READS:          2;
  FLUSHES:        1;
  QUEUE_DEPTH:    2;
  BOUND_WAIT:     2;
  SHARED:         1;
  FRESH:          2;
  PTRS:           FRESH + 2 * WRITES;
  NO_GRANT:       ENTRIES + 1;
  CHECK_LIVENESS: true;

-- ----------------------------------------------------------------------------
-- Rules added to the design by the model runs
-- ----------------------------------------------------------------------------
-- Clearing one of these brings back the failing trace kept in tests/cases.
  OLDER_READ_FIRST:       true;
  PIN_BY_KEY:             true;
  REPLAY_BLOCKS_OWN_LINE: true;
  FLUSH_IN_MACRO_STAGE:   true;
  SAME_CYCLE_RELEASE:     true;
  FLUSH_TAKES_LOCK:       true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  line_t:   0..LINES-1;
  way_t:    0..WAYS-1;
  entry_t:  0..ENTRIES-1;
  ecount_t: 0..ENTRIES;
  seq_t:    0..WRITES-1;
  wcount_t: 0..WRITES;
  rid_t:    0..READS-1;
  rcount_t: 0..READS;
  ptr_t:    0..PTRS-1;
  refs_t:   0..LINES+WRITES;
  wait_t:   0..BOUND_WAIT;
  grant_t:  0..NO_GRANT;

  kind_t:  enum { Free, ReadMiss, Remap, WriteBack };
  phase_t: enum { Waiting, Lookup, Reading, Walk, Ready, InstallRead,
                  InstallWrite, Sent, Compare, Mismatch, Send };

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
    victim:  boolean;
    vline:   line_t;
    vptr:    ptr_t;
    flush:   boolean;
  end;

  rstate_t: enum { RQueue, RHeld, RReplay, RActive, RDone };
  read_r: record
    state: rstate_t;
    line:  line_t;
    wseq:  wcount_t;
    held:  entry_t;
  end;

  write_r: record
    line:  line_t;
    ptr:   ptr_t;
    dup:   boolean;
    final: boolean;
  end;

  way_r: record
    valid: boolean;
    dirty: boolean;
    line:  line_t;
    ptr:   ptr_t;
  end;

  mkind_t: enum { MNone, MRead, MBegin, MFlush };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- requests and the top
  setup:      boolean;
  over:       boolean;
  wr_count:   wcount_t;
  wr_sent:    wcount_t;
  wr_alloc:   wcount_t;
  cpl_sent:   wcount_t;
  cpl_taken:  wcount_t;
  rd_count:   rcount_t;
  rd_sent:    rcount_t;
  rd_entered: rcount_t;
  W:          array [seq_t] of write_r;
  R:          array [rid_t] of read_r;

  -- slice tables
  E:          array [entry_t] of entry_r;
  lp:         array [way_t] of way_r;
  locked:     boolean;
  lock_by:    ecount_t;
  wait_count: wait_t;

  -- macro stage register
  m_kind:     mkind_t;
  m_rid:      rid_t;
  m_entry:    entry_t;
  m_line:     line_t;
  m_hit:      boolean;
  m_ptr:      ptr_t;
  m_way:      way_t;

  -- egress and the DRAM table
  wq:         array [entry_t] of entry_t;
  wq_count:   ecount_t;
  cq:         array [entry_t] of entry_t;
  cq_count:   ecount_t;
  refs:       array [ptr_t] of refs_t;
  table:      array [line_t] of ptr_t;

  -- LP_FLUSH
  flush_count: 0..FLUSHES;
  flush_state: enum { FlIdle, FlRead, FlMacro, FlWrite, FlDrain };
  flush_way:   way_t;
  flush_line:  line_t;
  flush_ptr:   ptr_t;

-- ----------------------------------------------------------------------------
-- Reference mapping
-- ----------------------------------------------------------------------------
function init_ptr(l: line_t): ptr_t;
begin
  if l = 0 then return SHARED; else return 0; end;
end;

function last_write(l: line_t; before: wcount_t): wcount_t;
var found: wcount_t;
begin
  found := WRITES;
  for s: seq_t do
    if s < before & W[s].line = l then found := s; end;
  end;
  return found;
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

procedure check_old(e: entry_t);
var p: wcount_t;
begin
  p := last_write(E[e].line, E[e].seq);
  if p = WRITES then
    assert E[e].ptr = init_ptr(E[e].line) "remap old pointer is not the table pointer";
  else
    assert W[p].final "remap applied before the earlier write is final";
    assert E[e].ptr = W[p].ptr "remap old pointer is not the earlier write";
  end;
end;

-- ----------------------------------------------------------------------------
-- Compare and pin helpers (on the state at the start of the cycle)
-- ----------------------------------------------------------------------------
function free_count(): ecount_t;
var n: ecount_t;
begin
  n := 0;
  for e: entry_t do
    if E[e].kind = Free then n := n + 1; end;
  end;
  return n;
end;

-- lowest free entry, skipping the first 'skip' free ones
function nth_free(skip: ecount_t): entry_t;
var n: ecount_t;
begin
  n := 0;
  for e: entry_t do
    if E[e].kind = Free then
      if n = skip then return e; end;
      n := n + 1;
    end;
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

function begin_match(f: entry_t; l: line_t; s: seq_t): boolean;
begin
  return E[f].kind != Free
       & (E[f].line = l | (E[f].victim & E[f].vline = l))
       & !(E[f].kind = Remap & E[f].phase = Waiting & E[f].seq > s);
end;

function read_match(r: rid_t; f: entry_t): boolean;
begin
  return E[f].kind != Free
       & ((E[f].line = R[r].line & (E[f].kind != Remap | E[f].seq < R[r].wseq))
          | (E[f].victim & E[f].vline = R[r].line));
end;

-- A remap, new or waiting, runs its arrival compare only while no older read
-- of its line waits in the lookup queue or the replay queue.
function older_read_waits(s: seq_t): boolean;
begin
  return OLDER_READ_FIRST & exists r: rid_t do
    r < rd_sent & (R[r].state = RQueue | R[r].state = RReplay)
    & R[r].wseq <= s & R[r].line = W[s].line
  end;
end;

-- A remap applies only when no replayed read of its line is waiting.
function replay_clear(l: line_t): boolean;
begin
  return !exists r: rid_t do
    r < rd_count & R[r].state = RReplay
    & (!REPLAY_BLOCKS_OWN_LINE | R[r].line = l)
  end;
end;

function oldest_replay(): rcount_t;
begin
  for r: rid_t do
    if r < rd_count & R[r].state = RReplay then return r; end;
  end;
  return READS;
end;

-- The read miss or flush write-back in the macro stage allocates an entry at
-- the end of this cycle, and a request to its line that arrives is held.
function macro_miss(): boolean;
begin
  return (m_kind = MRead & !m_hit)
       | (m_kind = MFlush & m_hit & !pinned_way(m_way));
end;

-- waiting remap that may compare again, ENTRIES when none
function restart_entry(): ecount_t;
begin
  for e: entry_t do
    if E[e].kind = Remap & E[e].phase = Waiting
       & !begin_match(E[e].wait_on, E[e].line, E[e].seq)
       & !older_read_waits(E[e].seq) then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- non-read LP access that is ready to take the macro this cycle
function lp_ready(g: ecount_t): boolean;
begin
  if g = ENTRIES then
    if flush_state = FlRead then
      return !(FLUSH_TAKES_LOCK & locked)
           & (!(lp[flush_way].valid & lp[flush_way].dirty)
              | (!pinned_way(flush_way) & free_count() > (macro_miss() ? 1 : 0)));
    end;
    return flush_state = FlWrite;
  end;
  if E[g].kind = Free then return false; end;
  switch E[g].phase
  case Lookup:
    return true;
  case Ready:
    if !(E[g].parked & replay_clear(E[g].line)) then return false; end;
    if E[g].pinned then return !locked; end;
    return !locked & exists w: way_t do victim_ok(w) end;
  case InstallRead:
    return !locked & exists w: way_t do victim_ok(w) end;
  case InstallWrite:
    return true;
  case Mismatch:
    return !locked;
  else
    return false;
  end;
end;

function any_lp_ready(): boolean;
begin
  return exists g: ecount_t do lp_ready(g) end;
end;

-- ----------------------------------------------------------------------------
-- Entry completion
-- ----------------------------------------------------------------------------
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
end;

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

procedure send_write(e: entry_t);
begin
  wq[wq_count] := e;
  wq_count := wq_count + 1;
  E[e].phase := Sent;
end;

-- ----------------------------------------------------------------------------
-- Reset and request program
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  setup := true;
  over := false;
  wr_count := 0;
  wr_sent := 0;
  wr_alloc := 0;
  cpl_sent := 0;
  cpl_taken := 0;
  rd_count := 0;
  rd_sent := 0;
  rd_entered := 0;
  undefine W;
  undefine R;
  for e: entry_t do free_entry(e); end;
  for w: way_t do
    undefine lp[w];
    lp[w].valid := false;
  end;
  locked := false;
  undefine lock_by;
  wait_count := 0;
  m_kind := MNone;
  undefine m_rid;
  undefine m_entry;
  undefine m_line;
  undefine m_hit;
  undefine m_ptr;
  undefine m_way;
  undefine wq;
  wq_count := 0;
  undefine cq;
  cq_count := 0;
  for p: ptr_t do refs[p] := 0; end;
  refs[SHARED] := 1;
  for l: line_t do table[l] := init_ptr(l); end;
  flush_count := 0;
  flush_state := FlIdle;
  undefine flush_way;
  undefine flush_line;
  undefine flush_ptr;
end;

ruleset l: line_t do
  rule "tl_wr handshake"
    setup & wr_count < WRITES
  ==>
  begin
    undefine W[wr_count];
    W[wr_count].line := l;
    W[wr_count].final := false;
    wr_count := wr_count + 1;
  end;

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

-- ----------------------------------------------------------------------------
-- One clock cycle of the slice
-- ----------------------------------------------------------------------------
-- The parameters are the inputs of the cycle: requests sent by the top
-- (bit 0 read, bit 1 remap-begin), remap-complete (1 fresh, 2 candidate),
-- walk response, egress (1 sch_wr handshake, 2 sch_cmp match, 3 mismatch),
-- LP_FLUSH command and the install victim.
function can_send_read(): boolean;
begin
  return rd_sent < rd_count & rd_sent - rd_entered < QUEUE_DEPTH
       & wr_sent >= R[rd_sent].wseq;
end;

function can_send_begin(): boolean;
begin
  return wr_sent < wr_count & wr_sent - wr_alloc < QUEUE_DEPTH
       & !(OLDER_READ_FIRST & exists r: rid_t do
             r >= rd_sent & r < rd_count & R[r].wseq <= wr_sent
             & R[r].line = W[wr_sent].line
           end);
end;

function lookup_ready(): boolean;
begin
  return rd_entered < rd_sent & wr_alloc >= R[rd_entered].wseq;
end;

-- read that takes the macro this cycle, READS when none; replays go first
function read_pick(): rcount_t;
var reserve: ecount_t;
begin
  reserve := 0;
  if macro_miss() then reserve := 1; end;
  if free_count() <= reserve | (wait_count = BOUND_WAIT & any_lp_ready()) then
    return READS;
  end;
  if oldest_replay() != READS then return oldest_replay(); end;
  if lookup_ready() then return rd_entered; end;
  return READS;
end;

-- other access that takes the macro: lowest entry first, the flush last
function grant_pick(rd: rcount_t): grant_t;
begin
  if rd != READS then return NO_GRANT; end;
  for g: ecount_t do
    if lp_ready(g) then return g; end;
  end;
  return NO_GRANT;
end;

function victim_choice(victim: way_t): boolean;
begin
  if !exists e: entry_t do E[e].kind != Free & E[e].phase = InstallWrite end then
    return victim = 0;
  end;
  return victim_ok(victim) | (victim = 0 & !exists w: way_t do victim_ok(w) end);
end;

ruleset send: 0..3; complete: 0..2; walk: ecount_t; egress: 0..3;
        command: boolean; victim: way_t do
  rule "clock"
    !setup & !over
    & (send % 2 = 0 | can_send_read())
    & (send < 2 | can_send_begin())
    & (complete = 0 | (cpl_sent < wr_sent & cpl_sent - cpl_taken < QUEUE_DEPTH))
    & (walk = ENTRIES | (E[walk].kind != Free & E[walk].phase = Walk))
    & (egress = 0 | (egress = 1 & wq_count > 0) | (egress >= 2 & cq_count > 0))
    & (!command | (flush_count < FLUSHES & flush_state = FlIdle))
    & victim_choice(victim)
  ==>
  var
    reserve: ecount_t;
    alloc:   entry_t;
    rd:      rcount_t;
    held_on: ecount_t;
    bg:      ecount_t;
    bg_new:  boolean;
    bg_wait: ecount_t;
    hit:     boolean;
    e:       entry_t;
    s:       seq_t;
    wb:      ecount_t;
    flush_alloc: boolean;
    flush_entry: entry_t;
    others:  boolean;
    place:   boolean;
    grant:   grant_t;
  begin
    -- decisions on the state at the start of the cycle
    others := any_lp_ready();
    place := victim_ok(victim);
    reserve := 0;
    if macro_miss() then
      alloc := nth_free(0);
      reserve := 1;
    end;

    rd := read_pick();
    grant := grant_pick(rd);
    held_on := ENTRIES;
    if rd != READS then
      if macro_miss() & m_line = R[rd].line then
        held_on := alloc;
      else
        for f: entry_t do
          if held_on = ENTRIES & read_match(rd, f) then held_on := f; end;
        end;
      end;
      reserve := reserve + 1;
    end;

    flush_alloc := grant = ENTRIES & flush_state = FlRead
                 & lp[flush_way].valid & lp[flush_way].dirty;
    if flush_alloc then
      if !FLUSH_IN_MACRO_STAGE then flush_entry := nth_free(reserve); end;
      reserve := reserve + 1;
    end;
    if FLUSH_IN_MACRO_STAGE then flush_alloc := false; end;

    bg := restart_entry();
    bg_new := false;
    if bg = ENTRIES & wr_alloc < wr_sent & free_count() > reserve
       & !older_read_waits(wr_alloc) then
      bg := nth_free(reserve);
      bg_new := true;
    end;
    bg_wait := ENTRIES;
    if bg != ENTRIES then
      if bg_new then s := wr_alloc; else s := E[bg].seq; end;
      -- the victim key is matched from the install cycle itself
      if macro_miss() & m_line = W[s].line then
        bg_wait := alloc;
      elsif grant < ENTRIES & E[grant].phase = InstallWrite & place
            & lp[victim].valid & lp[victim].dirty & lp[victim].line = W[s].line then
        bg_wait := grant;
      else
        for f: entry_t do
          if bg_wait = ENTRIES & f != bg & begin_match(f, W[s].line, s) then
            bg_wait := f;
          end;
        end;
      end;
    end;

    wb := ENTRIES;
    for f: entry_t do
      if wb = ENTRIES & E[f].kind = WriteBack & E[f].phase = Send then wb := f; end;
    end;
    -- macro stage: result of last cycle's read
    if m_kind = MRead then
      if m_hit then
        respond(m_rid, m_ptr);
      else
        E[alloc].kind := ReadMiss;
        E[alloc].phase := Walk;
        E[alloc].line := m_line;
        E[alloc].rid := m_rid;
        E[alloc].pinned := false;
        E[alloc].victim := false;
        R[m_rid].state := RActive;
      end;
    elsif m_kind = MFlush then
      if macro_miss() then
        E[alloc].kind := WriteBack;
        E[alloc].phase := Send;
        E[alloc].line := m_line;
        E[alloc].ptr := m_ptr;
        E[alloc].pinned := false;
        E[alloc].victim := false;
        E[alloc].flush := true;
        flush_line := m_line;
        flush_ptr := m_ptr;
        flush_state := FlWrite;
      else
        if FLUSH_TAKES_LOCK then
          locked := false;
          undefine lock_by;
        end;
        if m_hit then
          flush_state := FlRead;
        elsif flush_way = WAYS - 1 then
          flush_state := FlDrain;
          undefine flush_way;
        else
          flush_way := flush_way + 1;
          flush_state := FlRead;
        end;
      end;
    elsif m_kind = MBegin then
      if m_hit then
        E[m_entry].ptr := m_ptr;
        E[m_entry].pinned := true;
        E[m_entry].way := m_way;
        E[m_entry].phase := Ready;
      else
        E[m_entry].phase := Walk;
      end;
    end;
    m_kind := MNone;
    undefine m_rid;
    undefine m_entry;
    undefine m_line;
    undefine m_hit;
    undefine m_ptr;
    undefine m_way;

    -- responses from the top and the data path
    if walk != ENTRIES then
      E[walk].ptr := table[E[walk].line];
      if E[walk].kind = ReadMiss then
        E[walk].phase := InstallRead;
      else
        E[walk].phase := Ready;
      end;
    end;

    if egress = 1 then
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
      if last_write(E[e].line, s) != WRITES then
        assert W[last_write(E[e].line, s)].final "writes to one line accepted out of order";
      end;
      if W[s].dup then
        cq[cq_count] := e;
        cq_count := cq_count + 1;
        E[e].phase := Compare;
      else
        W[s].final := true;
        finish(e);
      end;
    end;

    if egress >= 2 then
      e := cq[0];
      for i: entry_t do
        if i + 1 < cq_count then cq[i] := cq[i + 1]; end;
      end;
      cq_count := cq_count - 1;
      undefine cq[cq_count];
      if E[e].kind != Remap | E[e].phase != Compare then
        error "compare result not expected";
      end;
      s := E[e].seq;
      if egress = 2 then
        W[s].final := true;
        finish(e);
      else
        E[e].phase := Mismatch;
      end;
    end;

    -- remap-complete parked in its entry
    if cpl_taken < cpl_sent then
      for f: entry_t do
        if E[f].kind = Remap & E[f].seq = cpl_taken then
          E[f].parked := true;
        end;
      end;
      if exists f: entry_t do E[f].kind = Remap & E[f].seq = cpl_taken end then
        cpl_taken := cpl_taken + 1;
      end;
    end;

    -- write-back: posted table write, in order at the responder
    if wb != ENTRIES then
      table[E[wb].line] := E[wb].ptr;
      release(wb);
      free_entry(wb);
    end;

    -- arrival: read compare and macro read
    if rd != READS then
      if R[rd].state = RQueue then rd_entered := rd_entered + 1; end;
      if held_on != ENTRIES then
        -- the entry may have completed or handed over in this cycle
        if SAME_CYCLE_RELEASE & (E[held_on].kind = Free
           | (E[held_on].kind = WriteBack & E[held_on].line != R[rd].line)) then
          R[rd].state := RReplay;
        else
          R[rd].state := RHeld;
          R[rd].held := held_on;
        end;
      else
        hit := false;
        m_kind := MRead;
        m_rid := rd;
        m_line := R[rd].line;
        for w: way_t do
          if lp[w].valid & lp[w].line = R[rd].line then
            hit := true;
            m_ptr := lp[w].ptr;
          end;
        end;
        m_hit := hit;
        R[rd].state := RActive;
      end;
    end;

    -- arrival: remap-begin compare
    if bg != ENTRIES then
      if bg_new then
        E[bg].kind := Remap;
        E[bg].line := W[wr_alloc].line;
        E[bg].seq := wr_alloc;
        E[bg].parked := false;
        E[bg].pinned := false;
        E[bg].victim := false;
        wr_alloc := wr_alloc + 1;
      end;
      if bg_wait != ENTRIES then
        E[bg].phase := Waiting;
        E[bg].wait_on := bg_wait;
      else
        E[bg].phase := Lookup;
        undefine E[bg].wait_on;
      end;
    end;

    -- another access on the macro
    if grant < ENTRIES then
      e := grant;
      switch E[e].phase
      case Lookup:
        m_kind := MBegin;
        m_entry := e;
        m_line := E[e].line;
        m_hit := false;
        for w: way_t do
          if lp[w].valid & lp[w].line = E[e].line then
            m_hit := true;
            m_ptr := lp[w].ptr;
            m_way := w;
          end;
        end;
        E[e].phase := Reading;
      case Ready:
        if E[e].pinned then
          check_old(e);
          s := E[e].seq;
          assert lp[E[e].way].valid & lp[E[e].way].line = E[e].line "pinned way lost its line";
          lp[E[e].way].ptr := W[s].ptr;
          lp[E[e].way].dirty := true;
          refcount(W[s].ptr, E[e].ptr);
          undefine E[e].ptr;
          send_write(e);
        else
          locked := true;
          lock_by := e;
          E[e].phase := InstallWrite;
        end;
      case InstallRead:
        locked := true;
        lock_by := e;
        E[e].phase := InstallWrite;
      case InstallWrite:
        locked := false;
        undefine lock_by;
        if !place then
          if E[e].kind = Remap then
            E[e].phase := Ready;
          else
            E[e].phase := InstallRead;
          end;
        else
          if lp[victim].valid & lp[victim].dirty then
            E[e].victim := true;
            E[e].vline := lp[victim].line;
            E[e].vptr := lp[victim].ptr;
          end;
          lp[victim].valid := true;
          lp[victim].line := E[e].line;
          E[e].pinned := true;
          E[e].way := victim;
          if E[e].kind = ReadMiss then
            lp[victim].dirty := false;
            lp[victim].ptr := E[e].ptr;
            respond(E[e].rid, E[e].ptr);
            finish(e);
          else
            check_old(e);
            s := E[e].seq;
            lp[victim].dirty := true;
            lp[victim].ptr := W[s].ptr;
            refcount(W[s].ptr, E[e].ptr);
            undefine E[e].ptr;
            send_write(e);
          end;
        end;
      case Mismatch:
        s := E[e].seq;
        assert lp[E[e].way].valid & lp[E[e].way].line = E[e].line "pinned way lost its line";
        lp[E[e].way].ptr := FRESH + WRITES + s;
        refcount(FRESH + WRITES + s, W[s].ptr);
        W[s].ptr := FRESH + WRITES + s;
        W[s].dup := false;
        send_write(e);
      end;
    elsif grant = ENTRIES then
      if flush_state = FlRead & FLUSH_IN_MACRO_STAGE then
        m_kind := MFlush;
        if FLUSH_TAKES_LOCK then
          locked := true;
          lock_by := ENTRIES;
        end;
        m_hit := lp[flush_way].valid & lp[flush_way].dirty;
        if m_hit then
          m_line := lp[flush_way].line;
          m_ptr := lp[flush_way].ptr;
          m_way := flush_way;
        end;
        flush_state := FlMacro;
      elsif flush_state = FlRead then
        if flush_alloc then
          e := flush_entry;
          E[e].kind := WriteBack;
          E[e].phase := Send;
          E[e].line := lp[flush_way].line;
          E[e].ptr := lp[flush_way].ptr;
          E[e].pinned := false;
          E[e].victim := false;
          E[e].flush := true;
          flush_line := lp[flush_way].line;
          flush_ptr := lp[flush_way].ptr;
          flush_state := FlWrite;
        elsif flush_way = WAYS - 1 then
          flush_state := FlDrain;
          undefine flush_way;
        else
          flush_way := flush_way + 1;
        end;
      else
        if FLUSH_TAKES_LOCK then
          locked := false;
          undefine lock_by;
        end;
        lp[flush_way].valid := true;
        lp[flush_way].dirty := false;
        lp[flush_way].line := flush_line;
        lp[flush_way].ptr := flush_ptr;
        undefine flush_line;
        undefine flush_ptr;
        if flush_way = WAYS - 1 then
          flush_state := FlDrain;
          undefine flush_way;
        else
          flush_way := flush_way + 1;
          flush_state := FlRead;
        end;
      end;
    end;

    -- bound on the wait behind reads
    if rd != READS & others then
      if wait_count < BOUND_WAIT then wait_count := wait_count + 1; end;
    else
      wait_count := 0;
    end;

    -- requests from the top, in the slice queues from next cycle
    if send % 2 = 1 then
      rd_sent := rd_sent + 1;
    end;
    if send >= 2 then
      wr_sent := wr_sent + 1;
    end;
    if complete != 0 then
      s := cpl_sent;
      W[s].dup := complete = 2;
      if complete = 2 then W[s].ptr := SHARED; else W[s].ptr := FRESH + s; end;
      cpl_sent := cpl_sent + 1;
    end;
    if command then
      flush_state := FlRead;
      flush_way := 0;
      flush_count := flush_count + 1;
    end;
    if flush_state = FlDrain
       & !exists f: entry_t do E[f].kind = WriteBack & E[f].flush end then
      flush_state := FlIdle;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------
function quiet(): boolean;
begin
  return wr_alloc = wr_count & cpl_taken = wr_count
       & (forall s: seq_t do s < wr_count -> W[s].final end)
       & (forall r: rid_t do r < rd_count -> R[r].state = RDone end)
       & (forall e: entry_t do E[e].kind = Free end)
       & wq_count = 0 & cq_count = 0 & m_kind = MNone & !locked
       & flush_state = FlIdle;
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

-- The end state toggles, so that a stuck cycle is the only stutter left.
rule "traffic over"
  !setup & quiet()
==>
begin
  over := !over;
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

invariant "held read waits on a valid entry"
  forall r: rid_t do
    (r < rd_count & R[r].state = RHeld) -> E[R[r].held].kind != Free
  end;

invariant "mapping and counts after traffic"
  quiet() ->
  (forall l: line_t do
    (exists w: way_t do lp[w].valid & lp[w].line = l & lp[w].ptr = final_ptr(l)
       & (lp[w].dirty | table[l] = final_ptr(l)) end
     | (!exists w: way_t do lp[w].valid & lp[w].line = l end
        & table[l] = final_ptr(l)))
  end)
  & forall p: ptr_t do p != 0 -> refs[p] = mapped(p) end;

liveness "every request completes"
  !CHECK_LIVENESS | quiet();
