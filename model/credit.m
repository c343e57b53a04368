-- SIZES
const
  CHANNELS: 2;
  PAGES: 6;
  QUEUE_DEPTH: 5;
  QUEUE_HIGH: 4;
  MAX_PAGES: 2;        -- maxpages of every channel, one word a page
  MAXBURST1: 1;
  MAXBURST2: 1;
  HOLD_CYCLES: 4;
  LOOP: 2;             -- L + 2, cycles after a booking in which words may use older credit
  LOW: 1;
  HIGH: 2;

-- SWITCHES
  INTERRUPT: true;     -- SOP inside the source's own open packet
  OVERLENGTH: true;    -- packets one word over the maximum
  LINE_ERRORS: false;  -- passes read with a wrong DIP-2
  BEYOND_CREDIT: false;  -- channel ROGUE sends without credit
  CONFIG_WRITES: false;  -- disabling and enabling writes
  PARKED_FIRST: false; -- a parked packet is offered past a channel the port bound refuses
  DRAIN_CHECK: true;
  ROGUE: 1;

-- DERIVED
  B: MAXBURST1 > MAXBURST2 ? MAXBURST1 : MAXBURST2;
  PACKET_WORDS: OVERLENGTH ? MAX_PAGES + 1 : MAX_PAGES;
  SLOTS: CHANNELS;     -- slot s lists channel s
  PASS: SLOTS + 2;     -- framing, slots, DIP-2

type
  Chan: 0..CHANNELS-1;
  Page: scalarset(PAGES);
  PageCount: 0..PAGES;
  Length: 0..PACKET_WORDS;
  Rank: 0..PAGES;      -- packets of the channel ahead of this one
  Slot: 0..QUEUE_DEPTH-1;
  Credit: 0..B;
  Window: 0..HOLD_CYCLES;
  Phase: 0..PASS-1;
  Age: 0..LOOP;
  Count: 0..255;

  Kind: enum { WHOLE, FIRST, MIDDLE, FINAL };
  Verdict: enum { GOOD, DISCARDED };
  ContextState: enum { CTX_IDLE, CTX_OPEN, CTX_DROP };
  Admission: enum { IDLE, OFFERED, OPEN, TAPER };
  Taper: enum { WAITING, LAST, DONE };

  Descriptor: record
    head: Page;
    words: 1..PACKET_WORDS;
    chan: Chan;
    verdict: Verdict;
    rank: Rank;        -- checker only
  end;

  Context: record
    state: ContextState;
    head: Page;
    tail: Page;
    words: Length;
    rank: Rank;        -- checker only
    good: boolean;     -- checker only, every word so far kept the source model
  end;

  Word: record         -- what a page holds, reduced to its origin
    chan: Chan;
    rank: Rank;
    index: 0..PACKET_WORDS-1;
  end;

  Source: record
    sending: boolean;
    sent: Length;
    good: boolean;
    credit: Credit;
    before: Credit;    -- credit if the pass now read is ignored
  end;

var
  enabled: array[Chan] of boolean;

  free: array[Page] of boolean;
  free_count: PageCount;
  link: array[Page] of Page;
  data: array[Page] of Word;
  ctx: array[Chan] of Context;
  queue: array[Slot] of Descriptor;
  queue_count: 0..QUEUE_DEPTH;
  chan_pages: array[Chan] of PageCount;

  admission: array[Chan] of Admission;
  taper: array[Chan] of Taper;
  turn_out: array[Chan] of boolean;  -- turn timer at 0
  credit: array[Chan] of Credit;
  replaced: array[Chan] of Window;
  window: array[Chan] of Window;
  pointer: Chan;

  phase: Phase;        -- word now on fs_stat
  line: array[Age] of Credit;  -- credit of each word by age, 0 for satisfied and framing
  unread: 0..LOOP+1;   -- newest words not yet applied by the source

  source: array[Chan] of Source;
  draining: boolean;

  -- checker state
  outstanding: array[Chan] of Rank;

-- BOOKINGS
function PortWindow(): Window;
var w: Window;
begin
  w := 0;
  for c: Chan do
    if window[c] > w then w := window[c]; end;
  end;
  return w;
end;

function ReplacedSum(): Count;
var n: Count;
begin
  n := 0;
  for c: Chan do n := n + replaced[c]; end;
  return n;
end;

function Exposure(): Count;
var n: Count;
begin
  n := 0;
  for c: Chan do n := n + credit[c]; end;
  if ReplacedSum() < PortWindow() then
    return n + ReplacedSum();
  end;
  return n + PortWindow();
end;

function OpenPackets(): Count;
var n: Count;
begin
  n := 0;
  for c: Chan do
    if ctx[c].state = CTX_OPEN then n := n + 1; end;
  end;
  return n;
end;

function PoolTest(rise: Count): boolean;
begin
  return free_count >= Exposure() + rise
       & queue_count + Exposure() + OpenPackets() + rise <= QUEUE_DEPTH;
end;

-- The rise of the smaller term is the rise of replaced(c) while the sum of replaced is the smaller.
function Rise(c: Chan): Count;
begin
  if ReplacedSum() <= PortWindow() then
    return B;
  end;
  return B - credit[c] + HOLD_CYCLES - PortWindow();
end;

function HasCredit(c: Chan): boolean;
begin
  return credit[c] > 0 | replaced[c] > 0;
end;

procedure Book(c: Chan);
begin
  if replaced[c] + credit[c] > HOLD_CYCLES then
    replaced[c] := HOLD_CYCLES;
  else
    replaced[c] := replaced[c] + credit[c];
  end;
  credit[c] := B;
  window[c] := HOLD_CYCLES;
end;

-- ADMISSION
function Dirty(c: Chan): boolean;
begin
  return admission[c] = IDLE & (HasCredit(c) | ctx[c].state = CTX_OPEN);
end;

function PortBound(c: Chan): boolean;
var booked: Count;
    dirty: Count;
begin
  booked := 1;
  dirty := 0;
  for d: Chan do
    if d != c then
      if admission[d] != IDLE then
        booked := booked + 1;
      elsif Dirty(d) then
        dirty := dirty + 1;
      end;
    end;
  end;
  return booked * (MAX_PAGES + B) + dirty * 2 * B + B <= PAGES
       & (booked + dirty) * (1 + B) + B <= QUEUE_DEPTH;
end;

function Eligible(c: Chan): boolean;
begin
  return admission[c] = IDLE & enabled[c];
end;

function PointerWaits(): boolean;
begin
  return Eligible(pointer) & !PortBound(pointer);
end;

procedure Settle();
var start: Chan;
    found: boolean;
begin
  if Eligible(pointer) then return; end;
  start := pointer;
  found := false;
  for i: 1..CHANNELS-1 do
    if !found & Eligible((start + i) % CHANNELS) then
      pointer := (start + i) % CHANNELS;
      found := true;
    end;
  end;
end;

procedure EnterTaper(c: Chan; last: Taper);
begin
  admission[c] := TAPER;
  taper[c] := last;
  turn_out[c] := false;
end;

-- STATUS
-- Credit given in the slot of c, 0 for satisfied.
function Code(c: Chan): Credit;
var value: Credit;
begin
  value := 0;
  if !enabled[c] then return 0; end;
  switch admission[c]
  case IDLE:
    return 0;
  case OPEN:
    value := chan_pages[c] < LOW ? MAXBURST1 : MAXBURST2;
  case OFFERED:
    if chan_pages[c] < LOW then
      value := MAXBURST1;
    elsif chan_pages[c] < HIGH then
      value := MAXBURST2;
    end;
  case TAPER:
    if taper[c] = LAST & (!HasCredit(c) | window[c] = 0) then
      value := MAXBURST2;
    end;
  end;
  if value > 0 & !PoolTest(Rise(c)) then
    cover "credit refused by the queue" queue_count + Exposure() + OpenPackets() + Rise(c) > QUEUE_DEPTH;
    return 0;
  end;
  cover "last packet given credit" value > 0 & admission[c] = TAPER;
  return value;
end;

-- PAGE STORE
procedure StorePage(c: Chan; p: Page);
begin
  assert free[p] "grant of a page that is not free";
  free[p] := false;
  free_count := free_count - 1;
  chan_pages[c] := chan_pages[c] + 1;
  if ctx[c].words = 0 then
    ctx[c].head := p;
  else
    link[ctx[c].tail] := p;
  end;
  ctx[c].tail := p;
  data[p].chan := c;
  data[p].rank := ctx[c].rank;
  data[p].index := ctx[c].words;
  ctx[c].words := ctx[c].words + 1;
end;

procedure ClosePacket(c: Chan; verdict: Verdict; excused: boolean);
var d: Descriptor;
begin
  assert ctx[c].state = CTX_OPEN "close without an open packet";
  assert queue_count < QUEUE_DEPTH "completion queue full at a close";
  assert verdict = GOOD | excused | !ctx[c].good "good packet discarded";

  d.head := ctx[c].head;
  d.words := ctx[c].words;
  d.chan := c;
  d.verdict := verdict;
  d.rank := ctx[c].rank;
  queue[queue_count] := d;
  queue_count := queue_count + 1;

  ctx[c].state := CTX_IDLE;
  undefine ctx[c].head;
  undefine ctx[c].tail;
  ctx[c].words := 0;
  undefine ctx[c].rank;
  ctx[c].good := false;

  if admission[c] = OPEN then
    admission[c] := OFFERED;
  elsif admission[c] = TAPER & taper[c] = LAST then
    taper[c] := DONE;
  end;
end;

procedure DropTo(c: Chan; eop: boolean);
begin
  if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
end;

procedure Accept(c: Chan; good: boolean; p: Page);
begin
  ctx[c].state := CTX_OPEN;
  ctx[c].words := 0;
  ctx[c].rank := outstanding[c];
  ctx[c].good := good;
  outstanding[c] := outstanding[c] + 1;
  if admission[c] = OFFERED then admission[c] := OPEN; end;
  cover "packet opened on an IDLE channel" admission[c] = IDLE;
  StorePage(c, p);
end;

-- ARRIVAL
-- Checked words are inside the credit of a source that keeps the source model.
procedure Arrive(c: Chan; sop: boolean; eop: boolean; checked: boolean; good: boolean;
                 interrupt: boolean; length: Length; p: Page);
var counted: boolean;
begin
  counted := HasCredit(c);
  assert !checked | counted "word inside the source's credit not counted";
  cover "word beyond the credit dropped" !BEYOND_CREDIT | !counted;
  if replaced[c] > 0 then
    replaced[c] := replaced[c] - 1;
    cover "word taken from replaced" true;
  elsif credit[c] > 0 then
    credit[c] := credit[c] - 1;
  end;

  if sop then
    if ctx[c].state = CTX_OPEN then
      if interrupt then ctx[c].good := false; end;
      ClosePacket(c, DISCARDED, false);
      assert !good "good packet dropped at SOP";
      DropTo(c, eop);
    elsif !counted | !enabled[c] then
      assert !good | !enabled[c] "good packet dropped at SOP";
      DropTo(c, eop);
    elsif free_count = 0 then
      assert !good "good packet found no page at SOP";
      DropTo(c, eop);
    else
      Accept(c, good, p);
      if eop then ClosePacket(c, GOOD, false); end;
    end;
    return;
  end;

  switch ctx[c].state
  case CTX_IDLE:
    assert !good "word of a good packet after its close";
  case CTX_DROP:
    if eop then ctx[c].state := CTX_IDLE; end;
  case CTX_OPEN:
    ctx[c].good := ctx[c].good & good;
    if !counted | ctx[c].words >= MAX_PAGES then
      ClosePacket(c, DISCARDED, false);
      DropTo(c, eop);
    elsif free_count = 0 then
      assert !ctx[c].good "good packet ran out of pages";
      ClosePacket(c, DISCARDED, false);
      DropTo(c, eop);
    else
      StorePage(c, p);
      if eop then
        assert !ctx[c].good | ctx[c].words = length "stored length differs from the sent one";
        ClosePacket(c, GOOD, false);
      end;
    end;
  end;
end;

-- CLOCK EDGE
-- The slot's code is decided from the registers of the ending cycle, and the word of that
-- cycle has already taken its counts.
procedure Edge();
var next: Phase;
    c: Chan;
    value: Credit;
begin
  next := (phase + 1) % PASS;
  value := 0;
  if next >= 1 & next <= SLOTS then
    c := next - 1;
    value := Code(c);
  end;

  -- windows
  for d: Chan do
    if window[d] > 0 then
      window[d] := window[d] - 1;
      if window[d] = 0 then replaced[d] := 0; end;
    end;
  end;
  if value > 0 then Book(c); end;

  -- tapering channels
  for d: Chan do
    if admission[d] = TAPER then
      if taper[d] = WAITING & window[d] = 0 then
        if ctx[d].state = CTX_OPEN then taper[d] := LAST; else taper[d] := DONE; end;
      end;
      if taper[d] = DONE & window[d] = 0 then
        admission[d] := IDLE;
        taper[d] := WAITING;
        cover "packet parked" ctx[d].state = CTX_OPEN;
      end;
    end;
  end;

  -- queue high and turns
  for d: Chan do
    if admission[d] = OFFERED & queue_count >= QUEUE_HIGH then
      EnterTaper(d, WAITING);
      cover "offered channel stopped by QUEUE_HIGH" true;
    end;
    if (admission[d] = OFFERED | admission[d] = OPEN) & turn_out[d] & PointerWaits() then
      EnterTaper(d, WAITING);
      cover "turn ended" true;
    end;
  end;

  -- status line
  for a := LOOP to 1 by -1 do
    line[a] := line[a - 1];
  end;
  line[0] := value;
  phase := next;
  unread := unread + 1;

  Settle();
end;

-- SOURCE
function SourceMay(c: Chan; kind: Kind): boolean;
begin
  switch kind
  case WHOLE, FIRST:
    return !draining & (!source[c].sending | INTERRUPT);
  case MIDDLE:
    return source[c].sending & source[c].sent + 1 < PACKET_WORDS;
  case FINAL:
    return source[c].sending;
  end;
end;

procedure Send(c: Chan; kind: Kind; within: boolean; p: Page);
var sop: boolean;
    eop: boolean;
    interrupt: boolean;
    good: boolean;
    length: Length;
begin
  sop := kind = WHOLE | kind = FIRST;
  eop := kind = WHOLE | kind = FINAL;
  interrupt := sop & source[c].sending;
  length := sop ? 1 : source[c].sent + 1;
  good := within & length <= MAX_PAGES & !(BEYOND_CREDIT & c = ROGUE)
        & (sop ? !interrupt : source[c].good);

  if within then
    source[c].credit := source[c].credit - 1;
    if source[c].before > 0 then source[c].before := source[c].before - 1; end;
  end;
  source[c].sending := !eop;
  source[c].sent := eop ? 0 : length;
  source[c].good := !eop & good;

  Arrive(c, sop, eop, within & !(BEYOND_CREDIT & c = ROGUE), good, interrupt, length, p);
end;

-- One rule is one cycle, with at most one word. The word takes its page, entry and counts,
-- then the edge books the next slot. The page is any free one the allocator may grant.
ruleset c: Chan; kind: Kind; p: Page do
  rule "word"
    unread <= LOOP & source[c].credit > 0 & SourceMay(c, kind) & (free[p] | free_count = 0)
  ==>
  begin
    Send(c, kind, true, p);
    Edge();
  end;

  rule "word beyond credit"
    BEYOND_CREDIT & c = ROGUE & !draining & unread <= LOOP & source[c].credit = 0
    & SourceMay(c, kind) & (free[p] | free_count = 0)
  ==>
  begin
    Send(c, kind, false, p);
    Edge();
  end;
end;

rule "cycle without a word"
  unread <= LOOP
==>
begin
  Edge();
end;

-- The oldest unread word reaches the source. Its pass is read with a wrong DIP-2 if wrong.
ruleset wrong: boolean do
  rule "status word applied"
    unread > 0 & (!wrong | LINE_ERRORS & (phase + PASS * (LOOP + 1) - (unread - 1)) % PASS = PASS - 1)
  ==>
  var age: Age;
      at: Phase;
  begin
    age := unread - 1;
    at := (phase + PASS * (LOOP + 1) - age) % PASS;
    if at = 0 then
      if LINE_ERRORS then
        for d: Chan do source[d].before := source[d].credit; end;
      end;
    elsif at <= SLOTS then
      if line[age] > 0 then source[at - 1].credit := line[age]; end;
    else
      cover "wrong DIP-2 restored a larger credit"
        !LINE_ERRORS | wrong & exists d: Chan do source[d].before > source[d].credit end;
      for d: Chan do
        if wrong & source[d].before > source[d].credit then
          source[d].credit := source[d].before;
        end;
        source[d].before := 0;
      end;
    end;
    line[age] := 0;
    unread := age;
  end;
end;

rule "drain starts"
  DRAIN_CHECK & !draining
==>
begin
  draining := true;
end;

-- BLOCK
ruleset c: Chan do
  rule "offer"
    pointer = c & Eligible(c) & queue_count < QUEUE_HIGH & PortBound(c)
  ==>
  begin
    if ctx[c].state = CTX_OPEN then
      admission[c] := OPEN;
      cover "parked packet offered" true;
    else
      admission[c] := OFFERED;
    end;
    turn_out[c] := false;
    Settle();
  end;

  rule "offer of a parked packet"
    PARKED_FIRST & pointer != c & PointerWaits() & Eligible(c) & ctx[c].state = CTX_OPEN
    & queue_count < QUEUE_HIGH & PortBound(c)
  ==>
  begin
    admission[c] := OPEN;
    turn_out[c] := false;
    Settle();
  end;

  rule "turn timer runs out"
    (admission[c] = OFFERED | admission[c] = OPEN) & !turn_out[c]
  ==>
  begin
    turn_out[c] := true;
  end;

  rule "offer lapses"
    admission[c] = OFFERED
  ==>
  begin
    EnterTaper(c, WAITING);
  end;

  rule "disable"
    CONFIG_WRITES & !draining & enabled[c]
  ==>
  begin
    enabled[c] := false;
    if ctx[c].state = CTX_OPEN then
      ClosePacket(c, DISCARDED, true);
      source[c].good := false;
    end;
    if admission[c] != IDLE then EnterTaper(c, DONE); end;
    Settle();
  end;

  rule "enable"
    CONFIG_WRITES & !draining & !enabled[c]
  ==>
  begin
    enabled[c] := true;
    Settle();
  end;
end;

-- READER
-- The oldest packet of a channel has left, so every later one moves up a place.
procedure Retire(c: Chan);
begin
  if ctx[c].state = CTX_OPEN then ctx[c].rank := ctx[c].rank - 1; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then queue[s].rank := queue[s].rank - 1; end;
  end;
  for p: Page do
    if !free[p] & data[p].chan = c then data[p].rank := data[p].rank - 1; end;
  end;
end;

rule "read packet"
  queue_count > 0
==>
var d: Descriptor;
    q: Page;
    c: Chan;
begin
  d := queue[0];
  c := d.chan;
  assert outstanding[c] > 0 "descriptor with no accepted packet";
  assert d.rank = 0 "packets of a channel out of order";
  q := d.head;
  for i: 0..PACKET_WORDS-1 do
    if i < d.words then
      assert !free[q] "read of a free page";
      assert data[q].chan = c & data[q].rank = 0 & data[q].index = i
        "page holds another packet's data";
      free[q] := true;
      free_count := free_count + 1;
      chan_pages[c] := chan_pages[c] - 1;
      undefine data[q];
      if i + 1 < d.words then
        assert !isundefined(link[q]) "chain ends early";
        q := link[q];
      end;
    end;
  end;
  q := d.head;
  for i: 0..PACKET_WORDS-1 do
    if i + 1 < d.words then
      d.head := link[q];
      undefine link[q];
      q := d.head;
    end;
  end;
  cover "good packet delivered" d.verdict = GOOD;

  for s: Slot do
    if s + 1 < queue_count then queue[s] := queue[s + 1]; end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  outstanding[c] := outstanding[c] - 1;
  Retire(c);
end;

-- START
startstate
begin
  for c: Chan do
    enabled[c] := true;
    ctx[c].state := CTX_IDLE;
    undefine ctx[c].head;
    undefine ctx[c].tail;
    ctx[c].words := 0;
    undefine ctx[c].rank;
    ctx[c].good := false;
    chan_pages[c] := 0;
    admission[c] := IDLE;
    taper[c] := WAITING;
    turn_out[c] := false;
    credit[c] := 0;
    replaced[c] := 0;
    window[c] := 0;
    source[c].sending := false;
    source[c].sent := 0;
    source[c].good := false;
    source[c].credit := 0;
    source[c].before := 0;
    outstanding[c] := 0;
  end;
  for p: Page do
    free[p] := true;
    undefine link[p];
    undefine data[p];
  end;
  free_count := PAGES;
  for s: Slot do
    undefine queue[s];
  end;
  queue_count := 0;
  pointer := 0;
  phase := 0;
  for a: Age do line[a] := 0; end;
  unread := 0;
  draining := false;
end;

-- OWNERSHIP
function ChannelPages(c: Chan): PageCount;
var n: PageCount;
begin
  n := 0;
  if ctx[c].state = CTX_OPEN then n := n + ctx[c].words; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then n := n + queue[s].words; end;
  end;
  return n;
end;

function ChannelPackets(c: Chan): Rank;
var n: Rank;
begin
  n := 0;
  if ctx[c].state = CTX_OPEN then n := n + 1; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then n := n + 1; end;
  end;
  return n;
end;

procedure Walk(var seen: array[Page] of PageCount; head: Page; words: Length);
var q: Page;
begin
  q := head;
  for i: 0..PACKET_WORDS-1 do
    if i < words then
      seen[q] := seen[q] + 1;
      if i + 1 < words then q := link[q]; end;
    end;
  end;
end;

function PagesOwnedOnce(): boolean;
var seen: array[Page] of PageCount;
    n: PageCount;
begin
  n := 0;
  for p: Page do
    seen[p] := free[p] ? 1 : 0;
    if free[p] then n := n + 1; end;
  end;
  if n != free_count then return false; end;
  for c: Chan do
    if ctx[c].state = CTX_OPEN then Walk(seen, ctx[c].head, ctx[c].words); end;
  end;
  for s: Slot do
    if s < queue_count then Walk(seen, queue[s].head, queue[s].words); end;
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

invariant "outstanding packets accounted"
  forall c: Chan do outstanding[c] = ChannelPackets(c) end;

invariant "admission matches the context"
  forall c: Chan do
    (admission[c] = OPEN -> ctx[c].state = CTX_OPEN)
    & (admission[c] = OFFERED -> ctx[c].state != CTX_OPEN)
  end;

-- CREDIT
invariant "pages booked within the pool"
  Exposure() <= free_count;

invariant "entries booked within the queue"
  queue_count + Exposure() + OpenPackets() <= QUEUE_DEPTH;

invariant "replaced only inside the window"
  forall c: Chan do replaced[c] > 0 -> window[c] > 0 end;

function Unapplied(c: Chan): Count;
var n: Count;
begin
  n := 0;
  for a: Age do
    if a < unread & (phase + PASS * (LOOP + 1) - a) % PASS = c + 1 then n := n + line[a]; end;
  end;
  return n;
end;

function InFlight(c: Chan): Count;
var n: Count;
begin
  n := 0;
  for a: Age do
    if a < unread & (phase + PASS * (LOOP + 1) - a) % PASS = c + 1 & line[a] > 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Words the source may still send on its present credit before the oldest credit in flight
-- must be applied.
function Usable(c: Chan): Count;
var n: Count;
begin
  n := source[c].credit;
  for a: Age do
    if a < unread & (phase + PASS * (LOOP + 1) - a) % PASS = c + 1 & line[a] > 0
       & LOOP - a < n then
      n := LOOP - a;
    end;
  end;
  if source[c].before > n then n := source[c].before; end;
  return n;
end;

-- Two credits of one channel in flight would be counted in full here, which the loop does not
-- allow, so the check is left to the word then.
invariant "source holds no more than counted"
  forall c: Chan do
    BEYOND_CREDIT & c = ROGUE | InFlight(c) > 1
    | Usable(c) + Unapplied(c) <= credit[c] + replaced[c]
  end;

-- REACHED
cover "port bound refuses an offer"
  PointerWaits() & queue_count < QUEUE_HIGH;

cover "queue at its booked limit"
  queue_count + Exposure() + OpenPackets() = QUEUE_DEPTH;

-- From any state the source may stop opening packets and send only the words of open ones.
liveness "open packets complete"
  !DRAIN_CHECK | draining & forall c: Chan do ctx[c].state != CTX_OPEN end;
