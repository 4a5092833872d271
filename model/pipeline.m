-- ===========================================================================
-- pipeline.m : lookup pipeline and miss entries, cycle by cycle
-- ===========================================================================

const
  Variant    : 0;
  NumIds     : 4;
  NumPages   : 2;
  NumEntries : 2;
  NumWays    : 2;
  MaxFlushes : 1;
  MaxUpsets  : 1;

-- Variant 0 checks the rules as proposed in doc/protocol_models.rst. Every
-- other variant weakens one rule and must fail.
--   1  no replay of a lookup whose set was written after its read
--   2  replay window misses a write in the lookup's own cycle 5, and an
--      entry stops taking joins when its install is granted
--   3  joins taken only while the fetch is outstanding
--   4  flush answered without waiting for older requests
--   5  younger requests leave the queue before the invalidation is written,
--      and lookups take the slot ahead of the invalidation
--   6  refetch after an uncorrectable way installs into any way
--   7  stale entries install their fill
--   8  installs wait while cycle 5 is stalled
--   9  no entry marked stale by a flush

type
  Id    : scalarset(NumIds);
  Page  : scalarset(NumPages);
  Entry : 0..NumEntries-1;
  Way   : 0..NumWays-1;
  Slot  : 0..NumIds-1;

  RequestState : enum { Idle, Queued, InPipe, Waiting };

  Request : record
    state : RequestState;
    page  : Page;
    entry : Entry;
    older : boolean;
    young : boolean;
  end;

  QueueItem : record
    flush : boolean;
    id    : Id;
  end;

  EntryState : enum { Free, Wait, Filled, Installing, Answering };

  MissEntry : record
    state  : EntryState;
    page   : Page;
    stale  : boolean;
    early  : boolean;
    refill : boolean;
    way    : Way;
  end;

  AccessKind : enum { NoAccess, ReadAccess, InstallAccess, InvalidateAccess };

  Access : record
    kind  : AccessKind;
    id    : Id;
    entry : Entry;
    way   : Way;
  end;

  Stage : record
    valid  : boolean;
    id     : Id;
    hit    : boolean;
    old    : boolean;
    failed : boolean;
    way    : Way;
    dirty  : boolean;
  end;

  CacheWay : record
    valid : boolean;
    bad   : boolean;
    page  : Page;
    old   : boolean;
  end;

  Holder : record
    valid : boolean;
    id    : Id;
  end;

var
  req          : array [Id] of Request;
  queue        : array [0..NumIds] of QueueItem;
  queue_len    : 0..NumIds+1;
  replay       : array [Slot] of Id;
  replay_len   : 0..NumIds;
  s1           : Holder;
  s2           : Access;
  s3           : Stage;
  s4           : Stage;
  s5           : Stage;
  s6           : Holder;
  entry        : array [Entry] of MissEntry;
  ways         : array [Way] of CacheWay;
  flush_busy   : boolean;
  inval_due    : boolean;
  flush_sent   : boolean;
  flushes      : 0..MaxFlushes;
  upsets       : 0..MaxUpsets;
  draining     : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

procedure ClearStage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearHolder(var h : Holder);
begin
  undefine h;
  h.valid := false;
end;

procedure FreeEntry(e : Entry);
begin
  undefine entry[e];
  entry[e].state := Free;
end;

procedure ReplayPush(i : Id);
begin
  assert replay_len < NumIds "replay queue overflow";
  replay[replay_len] := i;
  replay_len := replay_len + 1;
end;

procedure ReplayPop();
begin
  for k : 0..NumIds-2 do
    if k + 1 < replay_len then
      replay[k] := replay[k+1];
    end;
  end;
  replay_len := replay_len - 1;
  undefine replay[replay_len];
end;

procedure QueuePop();
begin
  for k : 0..NumIds-1 do
    if k + 1 < queue_len then
      queue[k] := queue[k+1];
    end;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
end;

function Joinable(e : Entry; p : Page) : boolean;
begin
  if entry[e].state = Free then
    return false;
  end;
  if entry[e].page != p | entry[e].stale then
    return false;
  end;
  switch entry[e].state
  case Wait:
    return true;
  case Filled:
    return Variant != 3;
  case Installing:
    return Variant != 2 & Variant != 3;
  else
    return false;
  end;
end;

function EntryHasWaiters(e : Entry) : boolean;
begin
  return exists i : Id do req[i].state = Waiting & req[i].entry = e end;
end;

procedure Answer(i : Id);
begin
  assert req[i].state = InPipe | req[i].state = Waiting "answer for a request not in flight";
  undefine req[i];
  req[i].state := Idle;
end;

-- A Fetch that left before the Flush arrived may read the old table, so
-- its fill counts as read before the flush.
procedure AnswerFromEntry(i : Id; e : Entry);
begin
  assert !(req[i].young & entry[e].early) "younger request answered from a line read before the flush";
  Answer(i);
end;

-- ===========================================================================
-- One core clock
-- ===========================================================================

rule "clock"
  !(s2.kind = InstallAccess & isundefined(s2.way))
==>
var
  write_now   : boolean;
  had_waiters : array [Entry] of boolean;
  hold5       : boolean;
  replay5     : boolean;
  dirty5      : boolean;
  joined      : boolean;
  join_entry  : Entry;
  free        : boolean;
  free_entry  : Entry;
  allocated   : boolean;
  n3          : Stage;
  n4          : Stage;
  n5          : Stage;
  n6          : Holder;
  grant       : Access;
  answered    : boolean;
  found       : boolean;
  id          : Id;
begin
  write_now := s2.kind = InstallAccess | s2.kind = InvalidateAccess;
  for e : Entry do
    had_waiters[e] := EntryHasWaiters(e);
  end;
  ClearStage(n3);
  ClearStage(n4);
  ClearStage(n5);
  ClearHolder(n6);
  undefine id;

  -- cycle 6: hit answers take the answer port
  if s6.valid then
    Answer(s6.id);
  end;

  -- cycle 5: answer, replay, join, allocate or stall
  hold5 := false;
  replay5 := false;
  allocated := false;
  if s5.valid then
    id := s5.id;
    if s5.hit then
      assert !(req[id].young & s5.old) "younger request answered from a line read before the flush";
      n6.valid := true;
      n6.id := id;
    else
      switch Variant
      case 1:
        dirty5 := false;
      case 2:
        dirty5 := s5.dirty;
      else
        dirty5 := s5.dirty | write_now;
      end;

      joined := false;
      free := false;
      undefine join_entry;
      undefine free_entry;
      for e : Entry do
        if !joined & Joinable(e, req[id].page) then
          joined := true;
          join_entry := e;
        end;
        if !free & entry[e].state = Free then
          free := true;
          free_entry := e;
        end;
      end;

      if dirty5 then
        replay5 := true;
      elsif joined then
        req[id].state := Waiting;
        req[id].entry := join_entry;
      elsif free then
        entry[free_entry].state  := Wait;
        entry[free_entry].page   := req[id].page;
        entry[free_entry].stale  := false;
        entry[free_entry].early  := !flush_sent;
        entry[free_entry].refill := s5.failed;
        if s5.failed then
          entry[free_entry].way := s5.way;
        end;
        req[id].state := Waiting;
        req[id].entry := free_entry;
        allocated := true;
      else
        hold5 := true;
      end;
    end;
  end;

  -- cycles 3 and 4 advance unless held behind a stall at cycle 5
  if !hold5 then
    n5 := s4;
    n4 := s3;
  else
    n5 := s5;
    if s4.valid then
      n4 := s4;
      n3 := s3;
    else
      n4 := s3;
    end;
  end;

  -- cycle 2: the macro access of this cycle
  switch s2.kind
  case ReadAccess:
    if n3.valid then
      -- no room behind a stall, so the read is dropped and replayed
      ReplayPush(s2.id);
    else
      n3.valid  := true;
      n3.id     := s2.id;
      n3.hit    := false;
      n3.old    := false;
      n3.failed := false;
      n3.dirty  := false;
      for w : Way do
        if ways[w].valid then
          if ways[w].bad then
            if !n3.failed & !n3.hit then
              n3.failed := true;
              n3.way := w;
            end;
          elsif ways[w].page = req[s2.id].page then
            n3.hit := true;
            n3.old := ways[w].old;
            n3.failed := false;
            undefine n3.way;
          end;
        end;
      end;
    end;
  case InstallAccess:
    ways[s2.way].valid := true;
    ways[s2.way].bad   := false;
    ways[s2.way].page  := entry[s2.entry].page;
    ways[s2.way].old   := entry[s2.entry].early;
    entry[s2.entry].state := Answering;
  case InvalidateAccess:
    for w : Way do
      undefine ways[w];
      ways[w].valid := false;
    end;
    inval_due := false;
  end;

  -- a write marks every lookup that has already read the set
  if write_now then
    if n3.valid then n3.dirty := true; end;
    if n4.valid then n4.dirty := true; end;
    if n5.valid then n5.dirty := true; end;
  end;
  if replay5 then
    ReplayPush(id);
  end;

  -- filled entries answer one slot per cycle when the port is free, and are
  -- released only after the install write
  answered := s6.valid;
  for e : Entry do
    if entry[e].state != Free & entry[e].state != Wait then
      if had_waiters[e] then
        if !answered then
          found := false;
          for i : Id do
            if !found & req[i].state = Waiting & req[i].entry = e then
              found := true;
              AnswerFromEntry(i, e);
            end;
          end;
          answered := true;
        end;
      elsif entry[e].state = Answering & !EntryHasWaiters(e) then
        FreeEntry(e);
      end;
    end;
  end;

  -- flush answer after every older request
  if flush_busy & !inval_due & !answered
     & (Variant = 4 | forall i : Id do !(req[i].state != Idle & req[i].older) end) then
    assert forall i : Id do !(req[i].state != Idle & req[i].older) end
      "flush answered before an older request";
    flush_busy := false;
  end;

  -- cycle 1: slot arbitration, installs then invalidation then lookups
  undefine grant;
  grant.kind := NoAccess;
  for e : Entry do
    if grant.kind = NoAccess & entry[e].state = Filled & (!entry[e].stale | Variant = 7)
       & !(Variant = 8 & hold5) then
      grant.kind := InstallAccess;
      grant.entry := e;
    end;
  end;
  if grant.kind = NoAccess & inval_due & s2.kind != InvalidateAccess & Variant != 5 then
    grant.kind := InvalidateAccess;
  end;
  if grant.kind = NoAccess & !hold5 then
    if replay_len > 0 then
      grant.kind := ReadAccess;
      grant.id := replay[0];
      ReplayPop();
    elsif s1.valid then
      grant.kind := ReadAccess;
      grant.id := s1.id;
      ClearHolder(s1);
    end;
  end;
  if grant.kind = NoAccess & inval_due & s2.kind != InvalidateAccess then
    grant.kind := InvalidateAccess;
  end;

  -- stale entries answer without an install
  for e : Entry do
    if entry[e].state = Filled & entry[e].stale & Variant != 7 then
      entry[e].state := Answering;
    end;
  end;

  -- cycle 0: pop the queue head
  if queue_len > 0 & (Variant = 5 | !inval_due) then
    if queue[0].flush then
      if !flush_busy then
        -- The entry allocated in this cycle sends its Fetch after the
        -- Flush arrived, so it reads the new table and stays fresh.
        for e : Entry do
          if entry[e].state != Free & !(allocated & e = free_entry) & Variant != 9 then
            entry[e].stale := true;
          end;
        end;
        for i : Id do
          if req[i].state = InPipe | req[i].state = Waiting then
            req[i].older := true;
          end;
        end;
        for w : Way do
          if ways[w].valid then
            ways[w].old := true;
          end;
        end;
        flush_busy := true;
        inval_due := true;
        QueuePop();
      end;
    elsif !s1.valid then
      s1.valid := true;
      s1.id := queue[0].id;
      req[queue[0].id].state := InPipe;
      QueuePop();
    end;
  end;

  -- registers
  s2 := grant;
  if grant.kind = InstallAccess then
    entry[grant.entry].state := Installing;
    if entry[grant.entry].refill & Variant != 6 then
      s2.way := entry[grant.entry].way;
    end;
  end;
  s3 := n3;
  s4 := n4;
  s5 := n5;
  s6 := n6;
end;

-- install way for a fill without a failed way is pseudo-random
ruleset w : Way do
rule "choose install way"
  s2.kind = InstallAccess & isundefined(s2.way)
==>
begin
  s2.way := w;
end;
end;

-- ===========================================================================
-- Environment
-- ===========================================================================

ruleset i : Id; p : Page do
rule "request arrives"
  req[i].state = Idle & !draining
==>
begin
  req[i].state := Queued;
  req[i].page := p;
  req[i].older := false;
  req[i].young := flush_sent;
  undefine req[i].entry;
  queue[queue_len].flush := false;
  queue[queue_len].id := i;
  queue_len := queue_len + 1;
end;
end;

rule "flush arrives"
  flushes < MaxFlushes & !draining & queue_len <= NumIds
==>
begin
  flushes := flushes + 1;
  flush_sent := true;
  queue[queue_len].flush := true;
  undefine queue[queue_len].id;
  queue_len := queue_len + 1;
end;

ruleset e : Entry do
rule "fill arrives"
  entry[e].state = Wait
==>
begin
  entry[e].state := Filled;
end;
end;

ruleset w : Way do
rule "array upset"
  upsets < MaxUpsets & ways[w].valid & !ways[w].bad & !draining
==>
begin
  upsets := upsets + 1;
  ways[w].bad := true;
end;
end;

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

-- Traffic resumes only when everything is answered, so a draining state that
-- stops changing is reported as a deadlock.
rule "resume traffic"
  draining & !flush_busy & forall i : Id do req[i].state = Idle end
==>
begin
  draining := false;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  for i : Id do
    undefine req[i];
    req[i].state := Idle;
  end;
  undefine queue;
  queue_len := 0;
  undefine replay;
  replay_len := 0;
  ClearHolder(s1);
  undefine s2;
  s2.kind := NoAccess;
  ClearStage(s3);
  ClearStage(s4);
  ClearStage(s5);
  ClearHolder(s6);
  for e : Entry do
    FreeEntry(e);
  end;
  for w : Way do
    undefine ways[w];
    ways[w].valid := false;
  end;
  flush_busy := false;
  inval_due := false;
  flush_sent := false;
  flushes := 0;
  upsets := 0;
  draining := false;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one line in one way"
  forall i : Way do forall j : Way do
    (i < j & ways[i].valid & ways[j].valid) -> ways[i].page != ways[j].page
  end end;

invariant "every waiting request has its entry"
  forall i : Id do
    req[i].state = Waiting -> entry[req[i].entry].state != Free
  end;

