-- ===========================================================================
-- messages.m : link message protocol between controller and chip
-- ===========================================================================

const
  Variant      : 0;
  NumMasters   : 2;
  NumPages     : 2;
  NumEntries   : 2;
  NumWays      : 2;
  Credits      : 3;
  MaxResets    : 1;
  MaxWrites    : 1;
  MaxFlushes   : 1;
  MaxBadFills  : 1;
  MaxUpsets    : 0;
  RefetchLimit : 2;
  WireDepth    : 6;
  OutDepth     : 6;

-- Variant 0 checks the rules as proposed in doc/protocol_models.rst. Every
-- other variant weakens one rule and must fail.
--   1  count of Readys cleared by a reset of one domain
--   2  receiver keeps the old epoch until the next Ready is sent
--   3  Start accepted with any epoch
--   4  requests may join a stale entry
--   5  stale entries install their fill
--   6  flush answered without waiting for older requests
--   7  refetch after an uncorrectable way installs into any way
--   8  arrays not invalidated after a reset
--   9  an uncorrectable way forces a miss even when another way hits
--  10  fills queued behind requests in one inbound queue

type
  Master   : scalarset(NumMasters);
  Page     : scalarset(NumPages);
  Entry    : 0..NumEntries-1;
  Way      : 0..NumWays-1;
  FetchNum : 0..3;
  Version  : 0..MaxWrites;
  Epoch    : 0..MaxResets+1;
  Ghost    : 0..MaxResets+1;

  InKind  : enum { InRequest, InFlush, InStart, InFill };
  OutKind : enum { OutGrant, OutDeny, OutFlushDone, OutFetch, OutReady };

  InMsg : record
    kind    : InKind;
    master  : Master;
    page    : Page;
    all     : boolean;
    epoch   : Epoch;
    entry   : Entry;
    num     : FetchNum;
    version : Version;
    bad     : boolean;
    ghost   : Ghost;
  end;

  OutMsg : record
    kind    : OutKind;
    master  : Master;
    page    : Page;
    version : Version;
    entry   : Entry;
    num     : FetchNum;
    epoch   : Epoch;
    ghost   : Ghost;
  end;

  -- controller side
  HostRequest : record
    busy   : boolean;
    page   : Page;
    floor  : Version;
    older  : boolean;
    ghost  : Ghost;
  end;

  HostFetch : record
    busy    : boolean;
    num     : FetchNum;
    page    : Page;
    version : Version;
  end;

  -- chip side
  MissEntry : record
    busy    : boolean;
    page    : Page;
    num     : FetchNum;
    stale   : boolean;
    refill  : boolean;
    way     : Way;
    retries : 0..RefetchLimit;
  end;

  Waiter : record
    busy   : boolean;
    entry  : Entry;
    older  : boolean;
    ghost  : Ghost;
  end;

  CacheWay : record
    valid   : boolean;
    bad     : boolean;
    page    : Page;
    data    : Page;
    version : Version;
  end;

  CoreState : enum { CoreInit, CoreRun };

var
  -- links
  wire      : array [0..WireDepth-1] of InMsg;
  wire_len  : 0..WireDepth;
  out       : array [0..OutDepth-1] of OutMsg;
  out_len   : 0..OutDepth;

  -- controller
  host_epoch_valid : boolean;
  host_epoch       : Epoch;
  host_started     : boolean;
  host_credits     : 0..Credits;
  host_ghost       : Ghost;
  host_req         : array [Master] of HostRequest;
  host_flush       : boolean;
  host_flush_ghost : Ghost;
  host_fetch       : array [Entry] of HostFetch;
  table            : array [Page] of Version;
  flushed          : array [Page] of Version;
  draining         : boolean;

  -- budgets
  resets    : 0..MaxResets;
  writes    : 0..MaxWrites;
  flushes   : 0..MaxFlushes;
  bad_fills : 0..MaxBadFills;
  upsets    : 0..MaxUpsets;

  -- chip, link domain
  readys       : Epoch;
  rx_open      : boolean;
  rx_valid     : boolean;
  rx_epoch     : Epoch;

  -- chip, core domain
  core         : CoreState;
  ready_queued : boolean;
  reqq         : array [0..Credits-1] of InMsg;
  reqq_len     : 0..Credits;
  fillq        : array [0..NumEntries-1] of InMsg;
  fillq_len    : 0..NumEntries;
  entry        : array [Entry] of MissEntry;
  waiter       : array [Master] of Waiter;
  flush_busy   : boolean;
  flush_ghost  : Ghost;
  ways         : array [Way] of CacheWay;

-- ===========================================================================
-- Channel helpers
-- ===========================================================================

procedure SendIn(m : InMsg);
begin
  assert wire_len < WireDepth "inbound wire bound too small";
  wire[wire_len] := m;
  wire_len := wire_len + 1;
end;

procedure SendOut(m : OutMsg);
begin
  assert out_len < OutDepth "outbound wire bound too small";
  out[out_len] := m;
  out_len := out_len + 1;
end;

procedure PopWire();
begin
  for i : 0..WireDepth-2 do
    if i + 1 < wire_len then
      wire[i] := wire[i+1];
    end;
  end;
  wire_len := wire_len - 1;
  undefine wire[wire_len];
end;

procedure PopOut();
begin
  for i : 0..OutDepth-2 do
    if i + 1 < out_len then
      out[i] := out[i+1];
    end;
  end;
  out_len := out_len - 1;
  undefine out[out_len];
end;

procedure PopReqq();
begin
  for i : 0..Credits-2 do
    if i + 1 < reqq_len then
      reqq[i] := reqq[i+1];
    end;
  end;
  reqq_len := reqq_len - 1;
  undefine reqq[reqq_len];
end;

procedure PopFillq();
begin
  for i : 0..NumEntries-1 do
    if i + 1 < fillq_len then
      fillq[i] := fillq[i+1];
    end;
  end;
  fillq_len := fillq_len - 1;
  undefine fillq[fillq_len];
end;

-- ===========================================================================
-- Chip actions
-- ===========================================================================

procedure SendFetch(e : Entry);
var m : OutMsg;
begin
  undefine m;
  m.kind  := OutFetch;
  m.entry := e;
  m.num   := entry[e].num;
  m.page  := entry[e].page;
  SendOut(m);
end;

procedure SendAnswer(k : OutKind; who : Master; g : Ghost; data : Page; v : Version);
var m : OutMsg;
begin
  undefine m;
  m.kind   := k;
  m.master := who;
  m.ghost  := g;
  if k = OutGrant then
    m.page    := data;
    m.version := v;
  end;
  SendOut(m);
end;

procedure FreeEntry(e : Entry);
begin
  entry[e].busy := false;
  undefine entry[e].page;
  undefine entry[e].stale;
  undefine entry[e].refill;
  undefine entry[e].way;
  undefine entry[e].retries;
end;

procedure AnswerWaiters(e : Entry; k : OutKind; data : Page; v : Version);
begin
  for m : Master do
    if waiter[m].busy & waiter[m].entry = e then
      SendAnswer(k, m, waiter[m].ghost, data, v);
      undefine waiter[m];
      waiter[m].busy := false;
    end;
  end;
end;

procedure ClearCore();
begin
  for i : 0..Credits-1 do undefine reqq[i]; end;
  reqq_len := 0;
  for i : 0..NumEntries-1 do undefine fillq[i]; end;
  fillq_len := 0;
  for e : Entry do
    FreeEntry(e);
  end;
  for m : Master do
    undefine waiter[m];
    waiter[m].busy := false;
  end;
  flush_busy := false;
  undefine flush_ghost;
  ready_queued := false;
  rx_open := false;
  core := CoreInit;
end;

procedure InvalidateWay(w : Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

-- The count of Readys is cleared only at power-on, and the receiver holds
-- no epoch from either reset until the next Ready leaves.
procedure ResetOneDomain();
begin
  resets := resets + 1;
  ClearCore();
  if Variant = 1 then
    readys := 0;
  end;
  if Variant != 2 then
    rx_valid := false;
    undefine rx_epoch;
  end;
end;

-- core reset: clears the core
rule "core reset"
  resets < MaxResets & !draining
==>
begin
  ResetOneDomain();
  for e : Entry do
    entry[e].num := 0;
  end;
end;

-- link reset: clears the link domain, the core drops its work
rule "link reset"
  resets < MaxResets & !draining
==>
begin
  ResetOneDomain();
end;

rule "array initialization done"
  core = CoreInit
==>
begin
  if Variant != 8 then
    for w : Way do
      InvalidateWay(w);
    end;
  end;
  core := CoreRun;
  ready_queued := true;
end;

rule "send Ready"
  ready_queued
==>
var m : OutMsg;
begin
  undefine m;
  readys := readys + 1;
  m.kind := OutReady;
  m.epoch := readys;
  SendOut(m);
  rx_valid := true;
  rx_epoch := m.epoch;
  ready_queued := false;
end;

-- receiver: drops everything until the Start of the latest Ready
rule "receive inbound message"
  wire_len > 0
==>
var m : InMsg;
begin
  m := wire[0];
  PopWire();
  if core = CoreRun then
    if !rx_open then
      if m.kind = InStart & (Variant = 3 | (rx_valid & m.epoch = rx_epoch)) then
        rx_open := true;
      end;
    else
      switch m.kind
      case InRequest, InFlush:
        assert reqq_len < Credits "request queue overflow";
        reqq[reqq_len] := m;
        reqq_len := reqq_len + 1;
      case InFill:
        assert fillq_len < NumEntries "fill queue overflow";
        fillq[fillq_len] := m;
        fillq_len := fillq_len + 1;
      case InStart:
        assert !(rx_valid & m.epoch = rx_epoch) "second Start for one Ready";
      end;
    end;
  end;
end;

-- lookup of the request at the head of the request queue
rule "lookup"
  core = CoreRun & reqq_len > 0 & reqq[0].kind = InRequest
==>
var m : InMsg;
    hit : boolean;
    hit_way : Way;
    failed : boolean;
    failed_way : Way;
    joined : boolean;
    join_entry : Entry;
    free : boolean;
    free_entry : Entry;
begin
  m := reqq[0];
  hit := false;
  failed := false;
  undefine hit_way;
  undefine failed_way;
  for w : Way do
    if ways[w].valid then
      if ways[w].bad then
        if !failed then
          failed := true;
          failed_way := w;
        end;
      elsif ways[w].page = m.page & !hit then
        hit := true;
        hit_way := w;
      end;
    end;
  end;
  if Variant = 9 & failed then
    hit := false;
  end;

  joined := false;
  free := false;
  undefine join_entry;
  undefine free_entry;
  for e : Entry do
    if entry[e].busy then
      if entry[e].page = m.page & (Variant = 4 | !entry[e].stale) & !joined then
        joined := true;
        join_entry := e;
      end;
    elsif !free then
      free := true;
      free_entry := e;
    end;
  end;

  -- a miss with no free entry stalls the queue
  if hit | joined | free then
    PopReqq();
    assert !waiter[m.master].busy "two requests with one tag";
    if hit then
      SendAnswer(OutGrant, m.master, m.ghost, ways[hit_way].data, ways[hit_way].version);
    else
      waiter[m.master].busy  := true;
      waiter[m.master].older := false;
      waiter[m.master].ghost := m.ghost;
    end;

    if joined & !hit then
      waiter[m.master].entry := join_entry;
    elsif !hit then
      waiter[m.master].entry := free_entry;
      entry[free_entry].busy    := true;
      entry[free_entry].page    := m.page;
      entry[free_entry].num     := (entry[free_entry].num + 1) % 4;
      entry[free_entry].stale   := false;
      entry[free_entry].retries := 0;
      entry[free_entry].refill  := failed;
      if failed then
        entry[free_entry].way := failed_way;
      end;
      SendFetch(free_entry);
    end;
  end;
end;

-- flush: invalidate and mark stale at once, answer after the older requests
rule "flush"
  core = CoreRun & reqq_len > 0 & reqq[0].kind = InFlush & !flush_busy
==>
var m : InMsg;
begin
  m := reqq[0];
  PopReqq();
  for w : Way do
    if ways[w].valid & (m.all | ways[w].bad) then
      InvalidateWay(w);
    elsif ways[w].valid & ways[w].page = m.page then
      InvalidateWay(w);
    end;
  end;
  for e : Entry do
    if entry[e].busy then
      entry[e].stale := true;
    end;
  end;
  for r : Master do
    if waiter[r].busy then
      waiter[r].older := true;
    end;
  end;
  flush_busy  := true;
  flush_ghost := m.ghost;
end;

rule "answer flush"
  flush_busy & (Variant = 6 | forall r : Master do !(waiter[r].busy & waiter[r].older) end)
==>
var a : OutMsg;
begin
  undefine a;
  a.kind  := OutFlushDone;
  a.ghost := flush_ghost;
  SendOut(a);
  flush_busy := false;
  undefine flush_ghost;
end;

-- fill at the head of the fill queue
function FillMatches() : boolean;
begin
  return entry[fillq[0].entry].busy & entry[fillq[0].entry].num = fillq[0].num;
end;

-- the way choice only matters for an install
function FillPicksWay() : boolean;
var e : Entry;
begin
  e := fillq[0].entry;
  return FillMatches() & !fillq[0].bad & (!entry[e].stale | Variant = 5)
         & !(entry[e].refill & Variant != 7);
end;

ruleset w : Way do
rule "fill"
  core = CoreRun & fillq_len > 0 & (w = 0 | FillPicksWay()) & (Variant != 10 | reqq_len = 0)
==>
var f : InMsg;
    e : Entry;
begin
  f := fillq[0];
  assert FillMatches() "fill for no waiting fetch reached the core";
  e := f.entry;

  PopFillq();
  if f.bad then
    if entry[e].retries < RefetchLimit then
      entry[e].retries := entry[e].retries + 1;
      entry[e].num := (entry[e].num + 1) % 4;
      SendFetch(e);
    else
      AnswerWaiters(e, OutDeny, entry[e].page, 0);
      FreeEntry(e);
    end;
  else
    if !entry[e].stale | Variant = 5 then
      if entry[e].refill & Variant != 7 then
        ways[entry[e].way].valid   := true;
        ways[entry[e].way].bad     := false;
        ways[entry[e].way].page    := entry[e].page;
        ways[entry[e].way].data    := f.page;
        ways[entry[e].way].version := f.version;
      else
        ways[w].valid   := true;
        ways[w].bad     := false;
        ways[w].page    := entry[e].page;
        ways[w].data    := f.page;
        ways[w].version := f.version;
      end;
    end;
    AnswerWaiters(e, OutGrant, f.page, f.version);
    FreeEntry(e);
  end;
end;
end;

-- soft error in an array word, and the scrubber that removes it
ruleset w : Way do
rule "array upset"
  upsets < MaxUpsets & ways[w].valid & !ways[w].bad & !draining
==>
begin
  upsets := upsets + 1;
  ways[w].bad := true;
end;

rule "scrubber invalidates"
  ways[w].valid & ways[w].bad
==>
begin
  InvalidateWay(w);
end;
end;

-- ===========================================================================
-- Controller actions
-- ===========================================================================

rule "controller receives"
  out_len > 0
==>
var a : OutMsg;
begin
  a := out[0];
  PopOut();
  switch a.kind
  case OutReady:
    for r : Master do
      undefine host_req[r];
      host_req[r].busy := false;
    end;
    host_flush := false;
    undefine host_flush_ghost;
    for e : Entry do
      undefine host_fetch[e];
      host_fetch[e].busy := false;
    end;
    host_credits := Credits;
    host_epoch_valid := true;
    host_epoch := a.epoch;
    host_started := false;
    host_ghost := host_ghost + 1;

  case OutGrant, OutDeny:
    assert host_req[a.master].busy & host_req[a.master].ghost = a.ghost
      "answer to a request that is not outstanding";
    if a.kind = OutGrant then
      assert a.page = host_req[a.master].page "answer from another page";
      assert a.version >= host_req[a.master].floor "answer older than a preceding flush";
    end;
    undefine host_req[a.master];
    host_req[a.master].busy := false;
    host_credits := host_credits + 1;

  case OutFlushDone:
    assert host_flush & host_flush_ghost = a.ghost "flush answer for no outstanding flush";
    assert forall r : Master do !(host_req[r].busy & host_req[r].older) end
      "flush answered before an older request";
    host_flush := false;
    undefine host_flush_ghost;
    host_credits := host_credits + 1;

  case OutFetch:
    assert !host_fetch[a.entry].busy "second fetch for one entry";
    host_fetch[a.entry].busy    := true;
    host_fetch[a.entry].num     := a.num;
    host_fetch[a.entry].page    := a.page;
    host_fetch[a.entry].version := table[a.page];
  end;
end;

rule "send Start"
  host_epoch_valid & !host_started & wire_len < WireDepth
==>
var m : InMsg;
begin
  undefine m;
  m.kind  := InStart;
  m.epoch := host_epoch;
  SendIn(m);
  host_started := true;
end;

ruleset r : Master; p : Page do
rule "send Request"
  host_started & host_credits > 0 & !host_req[r].busy & !draining & wire_len < WireDepth
==>
var m : InMsg;
begin
  undefine m;
  m.kind   := InRequest;
  m.master := r;
  m.page   := p;
  m.ghost  := host_ghost;
  SendIn(m);
  host_req[r].busy  := true;
  host_req[r].page  := p;
  host_req[r].floor := flushed[p];
  host_req[r].older := false;
  host_req[r].ghost := host_ghost;
  host_credits := host_credits - 1;
end;
end;

procedure SendFlush(all : boolean; p : Page);
var m : InMsg;
begin
  undefine m;
  m.kind  := InFlush;
  m.all   := all;
  if !all then
    m.page := p;
  end;
  m.ghost := host_ghost;
  SendIn(m);
  flushes := flushes + 1;
  for q : Page do
    if all | q = p then
      flushed[q] := table[q];
    end;
  end;
  for r : Master do
    if host_req[r].busy then
      host_req[r].older := true;
    end;
  end;
  host_flush := true;
  host_flush_ghost := host_ghost;
  host_credits := host_credits - 1;
end;

function MaySendFlush() : boolean;
begin
  return host_started & host_credits > 0 & !host_flush & flushes < MaxFlushes & !draining
         & wire_len < WireDepth;
end;

-- the page only names the rule for a full flush
ruleset p : Page do
rule "send full Flush"
  MaySendFlush()
==>
begin
  SendFlush(true, p);
end;

rule "send page Flush"
  MaySendFlush()
==>
begin
  SendFlush(false, p);
end;

rule "write table"
  writes < MaxWrites & !draining
==>
begin
  writes := writes + 1;
  table[p] := table[p] + 1;
end;
end;

ruleset e : Entry; bad : boolean do
rule "send Fill"
  host_fetch[e].busy & wire_len < WireDepth & (!bad | bad_fills < MaxBadFills)
==>
var m : InMsg;
begin
  undefine m;
  m.kind    := InFill;
  m.entry   := e;
  m.num     := host_fetch[e].num;
  m.page    := host_fetch[e].page;
  m.version := host_fetch[e].version;
  m.bad     := bad;
  SendIn(m);
  if bad then
    bad_fills := bad_fills + 1;
  end;
  undefine host_fetch[e];
  host_fetch[e].busy := false;
end;
end;

-- stop new traffic and resets, for the progress check
rule "start draining"
  !draining
==>
begin
  draining := true;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine wire;
  wire_len := 0;
  undefine out;
  out_len := 0;

  host_epoch_valid := false;
  undefine host_epoch;
  host_started := false;
  host_credits := 0;
  host_ghost := 0;
  for r : Master do
    undefine host_req[r];
    host_req[r].busy := false;
  end;
  host_flush := false;
  undefine host_flush_ghost;
  for e : Entry do
    undefine host_fetch[e];
    host_fetch[e].busy := false;
  end;
  for p : Page do
    table[p] := 0;
    flushed[p] := 0;
  end;
  draining := false;

  resets := 0;
  writes := 0;
  flushes := 0;
  bad_fills := 0;
  upsets := 0;

  readys := 0;
  rx_valid := false;
  undefine rx_epoch;

  undefine reqq;
  undefine fillq;
  for e : Entry do
    undefine entry[e];
    entry[e].num := 0;
  end;
  undefine waiter;
  undefine ways;
  ClearCore();
  for w : Way do
    InvalidateWay(w);
  end;
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one line in one way"
  forall i : Way do forall j : Way do
    (i < j & ways[i].valid & ways[j].valid) -> ways[i].page != ways[j].page
  end end;

invariant "one fetching entry per line"
  forall i : Entry do forall j : Entry do
    (i < j & entry[i].busy & entry[j].busy & !entry[i].stale & !entry[j].stale)
      -> entry[i].page != entry[j].page
  end end;

function Outstanding() : 0..NumMasters+1;
var n : 0..NumMasters+1;
begin
  n := 0;
  for r : Master do
    if host_req[r].busy then n := n + 1; end;
  end;
  if host_flush then n := n + 1; end;
  return n;
end;

invariant "credits cover the outstanding messages"
  host_epoch_valid -> host_credits + Outstanding() = Credits;

-- Draining stops new requests, flushes and resets, so every path from a
-- draining state is finite. Traffic resumes only when nothing is
-- outstanding, so a draining state that stops changing is a deadlock.
rule "resume traffic"
  draining & !host_flush & forall r : Master do !host_req[r].busy end
==>
begin
  draining := false;
end;
