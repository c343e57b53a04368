-- SIZES
const
  CHANNELS: 2;
  PAGES: 4;
  QUEUE_DEPTH: 2;
  QUEUE_HIGH: 1;
  MAX_PAGES: 2;        -- maxpages of every channel
  PACKET_PAGES: 3;     -- longest packet the source sends, one page over the maximum
  LOW: 1;
  HIGH: 3;

type
  Chan: 0..CHANNELS-1;
  Page: 0..PAGES-1;
  PageCount: 0..PAGES;
  Index: 0..PACKET_PAGES-1;
  Rank: 0..4;          -- packets of the channel ahead of this one
  Slot: 0..QUEUE_DEPTH-1;

  Verdict: enum { GOOD, MARKED, DISCARDED };
  ContextState: enum { CTX_IDLE, CTX_OPEN, CTX_DROP };
  Admission: enum { IDLE, OFFERED, OPEN, HOLD };
  Status: enum { STARVING, HUNGRY, SATISFIED };

  Descriptor: record
    head: Page;
    pages: 1..PACKET_PAGES;
    chan: Chan;
    verdict: Verdict;
    rank: Rank;        -- checker only
  end;

  Context: record
    state: ContextState;
    head: Page;
    tail: Page;
    pages: 0..PACKET_PAGES;
    over: boolean;     -- passed the maximum under the mark policy
    rank: Rank;
  end;

  Word: record         -- what a page holds, reduced to its origin
    chan: Chan;
    rank: Rank;
    index: Index;
  end;

  Source: record
    sending: boolean;
    sent: 0..PACKET_PAGES;
    allowed: boolean;  -- last status seen lets the source send on this channel
  end;

  Reader: record
    busy: boolean;
    desc: Descriptor;
    page: Page;
    index: Index;
  end;

var
  enabled: array[Chan] of boolean;
  mark: array[Chan] of boolean;

  free: array[Page] of boolean;
  link: array[Page] of Page;
  data: array[Page] of Word;
  ctx: array[Chan] of Context;
  pending: array[Chan] of boolean;
  pending_desc: array[Chan] of Descriptor;
  queue: array[Slot] of Descriptor;
  queue_count: 0..QUEUE_DEPTH;
  reader: Reader;
  admission: array[Chan] of Admission;
  chan_pages: array[Chan] of PageCount;
  source: array[Chan] of Source;

  -- checker state
  outstanding: array[Chan] of 0..5;
  overrun: boolean;    -- a marked packet has taken more than its maximum

-- POOL AND STATUS
function FreeCount(): PageCount;
var n: PageCount;
begin
  n := 0;
  for p: Page do
    if free[p] then n := n + 1; end;
  end;
  return n;
end;

function Reservation(c: Chan): PageCount;
begin
  switch admission[c]
  case IDLE:
    return 0;
  case OFFERED, HOLD:
    return MAX_PAGES;
  case OPEN:
    if ctx[c].pages >= MAX_PAGES then return 0; end;
    return MAX_PAGES - ctx[c].pages;
  end;
end;

function OtherReservations(c: Chan): 0..CHANNELS*MAX_PAGES;
var n: 0..CHANNELS*MAX_PAGES;
begin
  n := 0;
  for d: Chan do
    if d != c then n := n + Reservation(d); end;
  end;
  return n;
end;

function PoolHolds(c: Chan): boolean;
begin
  return FreeCount() >= OtherReservations(c) + Reservation(c) + MAX_PAGES;
end;

function Reported(c: Chan): Status;
begin
  if !enabled[c] | pending[c] then return SATISFIED; end;
  switch admission[c]
  case IDLE, HOLD:
    return SATISFIED;
  case OPEN:
    if chan_pages[c] < LOW then return STARVING; end;
    return HUNGRY;
  case OFFERED:
    if chan_pages[c] < LOW then return STARVING; end;
    if chan_pages[c] < HIGH then return HUNGRY; end;
    return SATISFIED;
  end;
end;

function FirstFree(): Page;
begin
  for p: Page do
    if free[p] then return p; end;
  end;
  error "no free page";
end;

-- DESCRIPTORS
procedure QueueHighCheck();
begin
  if queue_count >= QUEUE_HIGH then
    for c: Chan do
      if admission[c] = OFFERED then admission[c] := HOLD; end;
    end;
  end;
end;

procedure Enqueue(d: Descriptor);
begin
  queue[queue_count] := d;
  queue_count := queue_count + 1;
  QueueHighCheck();
end;

procedure ClosePacket(c: Chan; verdict: Verdict);
var d: Descriptor;
begin
  assert ctx[c].state = CTX_OPEN "close without an open packet";
  assert !pending[c] "second pending descriptor";
  d.head := ctx[c].head;
  d.pages := ctx[c].pages;
  d.chan := c;
  d.verdict := verdict;
  d.rank := ctx[c].rank;
  if queue_count < QUEUE_DEPTH then
    Enqueue(d);
  else
    pending[c] := true;
    pending_desc[c] := d;
  end;

  ctx[c].state := CTX_IDLE;
  undefine ctx[c].head;
  undefine ctx[c].tail;
  ctx[c].pages := 0;
  ctx[c].over := false;
  undefine ctx[c].rank;

  -- A closing channel keeps a reservation only if the pool can still give one. HOLD would
  -- reserve pages the pool may not have, and the source can send on the open packet's status.
  admission[c] := IDLE;
  if enabled[c] & !pending[c] & queue_count < QUEUE_HIGH & PoolHolds(c) then
    admission[c] := OFFERED;
  end;
end;

function FailVerdict(c: Chan): Verdict;
begin
  if mark[c] then return MARKED; end;
  return DISCARDED;
end;

-- PAGE STORE
procedure StorePage(c: Chan);
var p: Page;
begin
  p := FirstFree();
  free[p] := false;
  chan_pages[c] := chan_pages[c] + 1;
  if ctx[c].pages = 0 then
    ctx[c].head := p;
  else
    link[ctx[c].tail] := p;
  end;
  ctx[c].tail := p;
  data[p].chan := c;
  data[p].rank := ctx[c].rank;
  data[p].index := ctx[c].pages;
  ctx[c].pages := ctx[c].pages + 1;
end;

procedure Accept(c: Chan);
begin
  ctx[c].state := CTX_OPEN;
  ctx[c].pages := 0;
  ctx[c].over := false;
  ctx[c].rank := outstanding[c];
  outstanding[c] := outstanding[c] + 1;
  admission[c] := OPEN;
  StorePage(c);
end;

-- ARRIVAL
procedure Arrive(c: Chan; sop: boolean; eop: boolean);
var counted: 0..2;
begin
  counted := 0;

  if sop then
    if ctx[c].state = CTX_OPEN then
      ClosePacket(c, FailVerdict(c));
      counted := 1;
      if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
    elsif !enabled[c] | pending[c] then
      counted := 1;
      if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
    elsif admission[c] = IDLE & !PoolHolds(c) then
      counted := 1;
      if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
    elsif FreeCount() = 0 then
      assert overrun "packet found no page at SOP";
      counted := 1;
      if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
    else
      Accept(c);
      counted := 1;
      if eop then ClosePacket(c, GOOD); end;
    end;
    assert counted = 1 "SOP not counted exactly once";
    return;
  end;

  switch ctx[c].state
  case CTX_IDLE:
    return;
  case CTX_DROP:
    if eop then ctx[c].state := CTX_IDLE; end;
    return;
  case CTX_OPEN:
    if ctx[c].pages >= MAX_PAGES & !mark[c] then
      ClosePacket(c, DISCARDED);
      if !eop then ctx[c].state := CTX_DROP; end;
      return;
    end;
    if ctx[c].pages >= MAX_PAGES then
      ctx[c].over := true;
      overrun := true;
    end;
    if FreeCount() = 0 then
      assert overrun "packet ran out of pages";
      ClosePacket(c, DISCARDED);
      if !eop then ctx[c].state := CTX_DROP; end;
      return;
    end;
    StorePage(c);
    if eop then
      if ctx[c].over then ClosePacket(c, FailVerdict(c)); else ClosePacket(c, GOOD); end;
    end;
  end;
end;

-- SOURCE
ruleset c: Chan; eop: boolean do
  rule "sop on status"
    !source[c].sending & source[c].allowed
  ==>
  begin
    source[c].allowed := false;
    source[c].sending := !eop;
    source[c].sent := eop ? 0 : 1;
    Arrive(c, true, eop);
  end;

  rule "sop against status"
    !source[c].sending & !source[c].allowed
  ==>
  begin
    source[c].sending := !eop;
    source[c].sent := eop ? 0 : 1;
    Arrive(c, true, eop);
  end;

  rule "sop inside packet"
    source[c].sending
  ==>
  begin
    source[c].sending := !eop;
    source[c].sent := eop ? 0 : 1;
    Arrive(c, true, eop);
  end;

  rule "burst"
    source[c].sending & source[c].allowed
    & (eop | source[c].sent + 1 < PACKET_PAGES)
  ==>
  begin
    if eop then
      source[c].sending := false;
      source[c].sent := 0;
    else
      source[c].sent := source[c].sent + 1;
    end;
    Arrive(c, false, eop);
  end;
end;

ruleset c: Chan do
  rule "status seen"
    source[c].allowed != (Reported(c) != SATISFIED)
  ==>
  begin
    source[c].allowed := Reported(c) != SATISFIED;
  end;
end;

-- ADMISSION
ruleset c: Chan do
  rule "offer"
    admission[c] = IDLE & enabled[c] & !pending[c] & queue_count < QUEUE_HIGH & PoolHolds(c)
  ==>
  begin
    admission[c] := OFFERED;
  end;

  rule "offer expires"
    admission[c] = OFFERED
  ==>
  begin
    admission[c] := HOLD;
  end;

  -- The hold time covers the status loop, so it ends only once the source has seen satisfied.
  rule "hold expires"
    admission[c] = HOLD & !source[c].allowed
  ==>
  begin
    admission[c] := IDLE;
  end;
end;

-- CONFIGURATION
ruleset c: Chan do
  rule "disable"
    enabled[c] & ctx[c].state = CTX_OPEN
  ==>
  begin
    enabled[c] := false;
    if ctx[c].state = CTX_OPEN then
      ClosePacket(c, DISCARDED);
    end;
  end;

  rule "enable"
    !enabled[c]
  ==>
  begin
    enabled[c] := true;
  end;
end;

-- COMPLETION QUEUE
ruleset c: Chan do
  rule "queue pending"
    pending[c] & queue_count < QUEUE_DEPTH
  ==>
  begin
    Enqueue(pending_desc[c]);
    pending[c] := false;
    undefine pending_desc[c];
  end;
end;

-- The oldest packet of a channel has left, so every later one moves up a place.
procedure Retire(c: Chan);
begin
  if ctx[c].state = CTX_OPEN then ctx[c].rank := ctx[c].rank - 1; end;
  if pending[c] then pending_desc[c].rank := pending_desc[c].rank - 1; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then queue[s].rank := queue[s].rank - 1; end;
  end;
  for p: Page do
    if !free[p] & data[p].chan = c then data[p].rank := data[p].rank - 1; end;
  end;
end;

-- READER
rule "dequeue"
  !reader.busy & queue_count > 0
==>
begin
  reader.busy := true;
  reader.desc := queue[0];
  reader.page := queue[0].head;
  reader.index := 0;
  for s: Slot do
    if s + 1 < queue_count then queue[s] := queue[s + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  assert outstanding[reader.desc.chan] > 0 "descriptor with no accepted packet";
  assert reader.desc.rank = 0 "packets of a channel out of order";
end;

rule "read page"
  reader.busy
==>
var p: Page;
    c: Chan;
begin
  p := reader.page;
  c := reader.desc.chan;
  assert !free[p] "read of a free page";
  assert data[p].chan = c & data[p].rank = 0 & data[p].index = reader.index
    "page holds another packet's data";

  free[p] := true;
  chan_pages[c] := chan_pages[c] - 1;
  undefine data[p];

  if reader.index + 1 = reader.desc.pages then
    undefine link[p];
    outstanding[c] := outstanding[c] - 1;
    Retire(c);
    reader.busy := false;
    undefine reader.desc;
    undefine reader.page;
    undefine reader.index;
  else
    assert !isundefined(link[p]) "chain ends early";
    reader.page := link[p];
    reader.index := reader.index + 1;
    undefine link[p];
  end;
end;

-- START
startstate
  begin
    overrun := false;
    mark[0] := false;
    mark[1] := true;
    for c: Chan do
      enabled[c] := true;
      ctx[c].state := CTX_IDLE;
      undefine ctx[c].head;
      undefine ctx[c].tail;
      ctx[c].pages := 0;
      ctx[c].over := false;
      undefine ctx[c].rank;
      pending[c] := false;
      undefine pending_desc[c];
      admission[c] := IDLE;
      chan_pages[c] := 0;
      source[c].sending := false;
      source[c].sent := 0;
      source[c].allowed := false;
      outstanding[c] := 0;
    end;
    for p: Page do
      free[p] := true;
      undefine link[p];
      undefine data[p];
    end;
    for s: Slot do
      undefine queue[s];
    end;
    queue_count := 0;
    reader.busy := false;
    undefine reader.desc;
    undefine reader.page;
    undefine reader.index;
  end;

-- OWNERSHIP
function ChannelPages(c: Chan): PageCount;
var n: PageCount;
begin
  n := 0;
  if ctx[c].state = CTX_OPEN then n := n + ctx[c].pages; end;
  if pending[c] then n := n + pending_desc[c].pages; end;
  if reader.busy & reader.desc.chan = c then n := n + reader.desc.pages - reader.index; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then n := n + queue[s].pages; end;
  end;
  return n;
end;

function ChannelPackets(c: Chan): 0..5;
var n: 0..5;
begin
  n := 0;
  if ctx[c].state = CTX_OPEN then n := n + 1; end;
  if pending[c] then n := n + 1; end;
  if reader.busy & reader.desc.chan = c then n := n + 1; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then n := n + 1; end;
  end;
  return n;
end;

procedure Walk(var seen: array[Page] of 0..PAGES; head: Page; first: Index; last: 0..PACKET_PAGES);
var q: Page;
begin
  q := head;
  for i: Index do
    if i >= first & i < last then
      seen[q] := seen[q] + 1;
      if i + 1 < last then q := link[q]; end;
    end;
  end;
end;

function PagesOwnedOnce(): boolean;
var seen: array[Page] of 0..PAGES;
begin
  for p: Page do
    seen[p] := free[p] ? 1 : 0;
  end;
  for c: Chan do
    if ctx[c].state = CTX_OPEN then Walk(seen, ctx[c].head, 0, ctx[c].pages); end;
    if pending[c] then Walk(seen, pending_desc[c].head, 0, pending_desc[c].pages); end;
  end;
  for s: Slot do
    if s < queue_count then Walk(seen, queue[s].head, 0, queue[s].pages); end;
  end;
  if reader.busy then
    Walk(seen, reader.page, reader.index, reader.desc.pages);
  end;
  for p: Page do
    if seen[p] != 1 then return false; end;
  end;
  return true;
end;

invariant "every page free or in exactly one chain"
  PagesOwnedOnce();

invariant "page count per channel"
  forall c: Chan do chan_pages[c] = ChannelPages(c) end;

invariant "open admission matches open context"
  forall c: Chan do (admission[c] = OPEN) = (ctx[c].state = CTX_OPEN) end;

invariant "outstanding packets accounted"
  forall c: Chan do outstanding[c] = ChannelPackets(c) end;

invariant "reservations never exceed the free pages"
  overrun | FreeCount() >= OtherReservations(0) + Reservation(0);

invariant "reserved channel has no pending descriptor"
  forall c: Chan do (admission[c] = OFFERED | admission[c] = HOLD) -> !pending[c] end;

liveness "traffic drains"
  queue_count = 0 & !reader.busy & FreeCount() = PAGES
  & forall c: Chan do ctx[c].state = CTX_IDLE & !pending[c] & !source[c].sending end;
