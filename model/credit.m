-- SIZES
const
  CHANNELS: 2;
  PAGES: 7;
  QUEUE_DEPTH: 5;
  QUEUE_HIGH: 3;
  MAX_PAGES: 2;        -- maxpages of every channel, one word a page
  MAXBURST1: 1;
  MAXBURST2: 1;
  HOLD_CYCLES: 4;
  MARGIN: 3;           -- window cycles after which no replaced word arrives
  LOOP: 1;             -- L + 1, cycles after a booking in which words may use older credit
  HIGH: 2;
  MW_NONE: 2;          -- largest minimum words, and MW with no channel counted
  MW_START0: 2;
  MW_START1: 2;

-- SWITCHES
  INTERRUPT: false;    -- SOP inside the source's own open packet
  OVERLENGTH: false;   -- packets one word over the maximum
  FRAMING: false;      -- framing and DIP-2 words in each pass
  LINE_ERRORS: false;  -- passes read with a wrong DIP-2, needs FRAMING
  BEYOND_CREDIT: false;  -- channel ROGUE sends without credit
  CONFIG_WRITES: false;  -- disabling and enabling writes to channel WRITTEN
  MW_WRITES: false;    -- minimum words of channel WRITTEN lowered during traffic
  MW_RAISES: false;    -- and raised again
  RING: false;         -- hungry ring of inactive channels
  WORD_TESTED: false;  -- the pool test counts a word taken from replaced(c) on its edge
  DRAIN_CHECK: true;
  COVERS: true;        -- a missed cover fails the run, and rumur then skips liveness
  DRAIN: CONFIG_WRITES | MW_RAISES;  -- writes stop while the source drains
  ROGUE: 1;
  WRITTEN: 0;

-- DERIVED
  PACKET_WORDS: OVERLENGTH ? MAX_PAGES + 1 : MAX_PAGES;
  W: 2 * MAXBURST1 + 2 * MAXBURST2;  -- words a source may send after its last packet
  PARKED: W < MAX_PAGES ? W : MAX_PAGES;
  PD: PARKED + MAXBURST2;              -- port bound pages of a dirty channel
  PB: MAX_PAGES + MAXBURST1 > PD ? MAX_PAGES + MAXBURST1 : PD;
  SLOTS: CHANNELS;     -- slot s lists channel s
  FIRST_SLOT: FRAMING ? 1 : 0;
  PASS: FRAMING ? SLOTS + 2 : SLOTS;  -- framing, slots, DIP-2
  NONE: CHANNELS;
  SETTLED: PAGES >= PB + (CHANNELS - 1) * PD + MAXBURST1;  -- the settings rule on pages
  TURNS_END: MW_WRITES | !SETTLED;  -- a channel can wait at the pointer
  LOWERINGS: MW_WRITES | MW_START0 != MW_START1;

type
  Chan: 0..CHANNELS-1;
  ChanOrNone: 0..CHANNELS;
  Page: scalarset(PAGES);
  PageCount: 0..PAGES;
  Length: 0..PACKET_WORDS;
  Rank: 0..PAGES;      -- packets of the channel ahead of this one
  Slot: 0..QUEUE_DEPTH-1;
  Credit: 0..MAXBURST1;
  Window: 0..HOLD_CYCLES;
  Phase: 0..PASS-1;
  Age: 0..LOOP;
  Words: 1..MW_NONE;
  Count: -64..64;

  Kind: enum { WHOLE, FIRST, MIDDLE, FINAL };
  Verdict: enum { GOOD, DISCARDED };
  ContextState: enum { CTX_IDLE, CTX_OPEN, CTX_DROP };
  Admission: enum { IDLE, OFFERED, OPEN, TAPER };
  Taper: enum { WAITING, LAST, HUNGRY0, HUNGRY1, HUNGRY2 };
  Joins: enum { JOIN_NONE, JOIN_BOOKED, JOIN_DIRTY };
  Pass: enum { CORRECT, LARGER, DROPPED };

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
    mw: Words;         -- minimum words kept at the SOP
    rank: Rank;        -- checker only
    good: boolean;     -- checker only, every word so far kept the source model
  end;

  Word: record         -- what a page holds, reduced to its origin
    chan: Chan;
    rank: Rank;
    index: 0..PACKET_WORDS-1;
  end;

  Place: record        -- flags of a booked channel
    opened: boolean;   -- a packet opened in this turn
    booked: boolean;   -- a credit booked in this place
    heard: boolean;    -- a word arrived in this place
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
  mw: array[Chan] of Words;            -- minimum words in effect
  mw_waits: array[Chan] of boolean;    -- a written 1 waits
  enable_waits: array[Chan] of boolean;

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
  place: array[Chan] of Place;
  active: array[Chan] of boolean;
  ring_due: array[Chan] of boolean;
  credit: array[Chan] of Credit;
  replaced: array[Chan] of Window;
  window: array[Chan] of Window;
  port_window: Window;
  claim: ChanOrNone;
  pointer: Chan;

  phase: Phase;        -- word now on fs_stat
  line: array[Age] of Credit;  -- credit of each word by age, 0 for satisfied and framing
  unread: 0..LOOP+1;   -- newest words not yet applied by the source

  source: array[Chan] of Source;
  draining: boolean;

  outstanding: array[Chan] of Rank;    -- checker only

-- COUNTS
function Smaller(a: Count; b: Count): Count;
begin
  return a < b ? a : b;
end;

function HasCredit(c: Chan): boolean;
begin
  return credit[c] > 0 | replaced[c] > 0;
end;

function IsOpen(c: Chan): boolean;
begin
  return ctx[c].state = CTX_OPEN;
end;

-- Exposure after booking value for channel b, or as it stands if b is NONE.
function ExposureIf(b: ChanOrNone; value: Credit): Count;
var sum: Count;
    rest: Count;
    pw: Count;
begin
  sum := 0;
  rest := 0;
  pw := port_window;
  for c: Chan do
    if c = b then
      sum := sum + value;
      rest := rest + Smaller(replaced[c] + credit[c], HOLD_CYCLES);
      if credit[c] > 0 then pw := HOLD_CYCLES; end;
    else
      sum := sum + credit[c];
      rest := rest + replaced[c];
    end;
  end;
  if pw < MARGIN then pw := MARGIN; end;
  return sum + Smaller(rest, pw - MARGIN);
end;

function Exposure(): Count;
begin
  return ExposureIf(NONE, 0);
end;

function EntriesIf(b: ChanOrNone; value: Credit; words: Words): Count;
var open: Count;
    m: Count;
begin
  open := 0;
  m := 0;
  for c: Chan do
    if IsOpen(c) then
      open := open + Smaller(ctx[c].words, words - 1);
      m := m + 1;
    elsif words > 1 & (HasCredit(c) | c = b & value > 0) then
      m := m + 1;
    end;
  end;
  return (ExposureIf(b, value) + open) / words + m;
end;

-- ADMISSION
function Booked(c: Chan): boolean;
begin
  return admission[c] != IDLE;
end;

function Dirty(c: Chan): boolean;
begin
  return admission[c] = IDLE & (HasCredit(c) | IsOpen(c));
end;

function MWIf(b: ChanOrNone; how: Joins): Words;
var n: Words;
begin
  n := MW_NONE;
  for c: Chan do
    if (enabled[c] & (Booked(c) | Dirty(c)) | c = b & how != JOIN_NONE) & mw[c] < n then
      n := mw[c];
    end;
  end;
  return n;
end;

function MW(): Words;
begin
  return MWIf(NONE, JOIN_NONE);
end;

function Entries(): Count;
begin
  return EntriesIf(NONE, 0, MW());
end;

-- The port bound at minimum words n, with channel b counted as booked or dirty.
function BoundIf(n: Words; b: ChanOrNone; how: Joins): boolean;
var k: Count;
    d: Count;
begin
  k := 0;
  d := 0;
  for c: Chan do
    if c = b & how = JOIN_BOOKED | Booked(c) then
      k := k + 1;
    elsif c = b & how = JOIN_DIRTY | Dirty(c) then
      d := d + 1;
    end;
  end;
  return k * PB + d * PD + MAXBURST1 <= PAGES
       & (k * (MAXBURST1 + n - 1) + d * (MAXBURST2 + n - 1) + MAXBURST1) / n + k + d
         <= QUEUE_DEPTH - 1;
end;

-- A lowering of MW to n takes effect only once its entries fit and the bound holds at n.
function LowerFits(n: Words; b: ChanOrNone; how: Joins): boolean;
begin
  return queue_count + EntriesIf(NONE, 0, n) <= QUEUE_DEPTH - 1 & BoundIf(n, b, how);
end;

-- A value of n for channel c would lower MW.
function Lowers(c: Chan; n: Words): boolean;
begin
  return (Booked(c) | Dirty(c)) & n < MW();
end;

function WritesWait(): boolean;
begin
  return exists c: Chan do mw_waits[c] | enable_waits[c] end;
end;

function Eligible(c: Chan): boolean;
begin
  return admission[c] = IDLE & enabled[c] & active[c];
end;

function OfferFits(c: Chan): boolean;
var n: Words;
begin
  n := MWIf(c, JOIN_BOOKED);
  if !BoundIf(n, c, JOIN_BOOKED) then return false; end;
  return n = MW() | LowerFits(n, c, JOIN_BOOKED);
end;

function RingLowers(c: Chan): boolean;
begin
  return MWIf(c, JOIN_DIRTY) < MW();
end;

function PointerWaits(): boolean;
begin
  return Eligible(pointer) & (WritesWait() | !OfferFits(pointer));
end;

function LoweringWaits(): boolean;
begin
  return WritesWait()
       | exists c: Chan do
           ring_due[c] & admission[c] = IDLE & enabled[c] & RingLowers(c)
           & !LowerFits(MWIf(c, JOIN_DIRTY), c, JOIN_DIRTY)
         end;
end;

procedure Settle();
var start: Chan;
    found: boolean;
begin
  if Eligible(pointer) then return; end;
  start := pointer;
  found := false;
  for i: 1..CHANNELS do
    if !found & Eligible((start + i) % CHANNELS) then
      pointer := (start + i) % CHANNELS;
      found := true;
    end;
  end;
end;

procedure ClearPlace(c: Chan);
begin
  place[c].opened := false;
  place[c].booked := false;
  place[c].heard := false;
end;

procedure EnterTaper(c: Chan);
begin
  admission[c] := TAPER;
  taper[c] := WAITING;
end;

procedure LeavePlace(c: Chan);
begin
  active[c] := !place[c].booked | place[c].heard;
  admission[c] := IDLE;
  undefine taper[c];
  ClearPlace(c);
  if claim = c then claim := NONE; end;
  cover "packet parked" !COVERS | IsOpen(c);
end;

-- POOL TEST
function PoolTest(c: Chan; value: Credit; taken: ChanOrNone): boolean;
var pages: Count;
    entries: Count;
    n: Words;
begin
  n := MW();
  pages := free_count - ExposureIf(c, value);
  entries := QUEUE_DEPTH - 1 - queue_count - EntriesIf(c, value, n);
  if WORD_TESTED & taken != NONE then
    if replaced[taken] > 0 then
      pages := pages - 1;
      entries := entries - 1;
    end;
  end;
  if claim != NONE & claim != c then
    pages := pages - MAXBURST1;
    entries := entries - (EntriesIf(claim, MAXBURST1, n) - Entries());
  end;
  return pages >= 0 & entries >= 0;
end;

-- STATUS
-- Credit given in the slot of c, decided from the registers of the cycle that ends.
function Wanted(c: Chan): Credit;
begin
  if !enabled[c] then
    if admission[c] = TAPER & (taper[c] = HUNGRY0 | taper[c] = HUNGRY1) then
      return MAXBURST2;
    end;
    return 0;
  end;
  switch admission[c]
  case IDLE:
    if RING & ring_due[c] & !active[c] then
      if !RingLowers(c) | LowerFits(MWIf(c, JOIN_DIRTY), c, JOIN_DIRTY) then
        return MAXBURST2;
      end;
    end;
    return 0;
  case OPEN:
    return MAXBURST1;
  case OFFERED:
    if (place[c].opened | window[c] = 0) & chan_pages[c] < HIGH then return MAXBURST1; end;
    return 0;
  case TAPER:
    switch taper[c]
    case WAITING, HUNGRY2:
      return 0;
    case LAST:
      if !HasCredit(c) | window[c] = 0 then return MAXBURST1; end;
      return 0;
    case HUNGRY0, HUNGRY1:
      return MAXBURST2;
    end;
  end;
  error "no status for the admission state";
  return 0;
end;

procedure Decide(c: Chan; taken: ChanOrNone; var value: Credit);
begin
  value := Wanted(c);
  if value = 0 then return; end;
  if PoolTest(c, value, taken) then
    cover "last packet given credit" !COVERS | admission[c] = TAPER & taper[c] = LAST;
    cover "ring booked" !COVERS | !RING | admission[c] = IDLE;
    return;
  end;
  cover "credit refused by the queue" !COVERS |
    QUEUE_DEPTH - 1 - queue_count - EntriesIf(c, value, MW()) < 0;
  cover "claim taken" !COVERS | Booked(c) & value = MAXBURST1 & !HasCredit(c) & claim = NONE;
  if Booked(c) & value = MAXBURST1 & !HasCredit(c) & claim = NONE then
    claim := c;
  end;
  value := 0;
end;

-- PAGE STORE
-- Free pages hold nothing and nothing points at them, so they are alike under the page
-- symmetry, and granting the first one found stands for granting any.
function FreePage(): Page;
var found: Page;
begin
  undefine found;
  for p: Page do
    if free[p] & isundefined(found) then found := p; end;
  end;
  return found;
end;

procedure StorePage(c: Chan);
var p: Page;
begin
  p := FreePage();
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

procedure EndContext(c: Chan);
begin
  ctx[c].state := CTX_IDLE;
  undefine ctx[c].head;
  undefine ctx[c].tail;
  ctx[c].words := 0;
  undefine ctx[c].mw;
  undefine ctx[c].rank;
  ctx[c].good := false;
  if admission[c] = OPEN then
    admission[c] := OFFERED;
  elsif admission[c] = TAPER & taper[c] = LAST then
    taper[c] := HUNGRY0;
  end;
end;

-- A packet shorter than its minimum words frees its page from the input and takes no entry.
procedure FreeShort(c: Chan);
var q: Page;
begin
  q := ctx[c].head;
  for i: 0..PACKET_WORDS-1 do
    if i < ctx[c].words then
      free[q] := true;
      free_count := free_count + 1;
      chan_pages[c] := chan_pages[c] - 1;
      undefine data[q];
      if i + 1 < ctx[c].words then
        q := link[q];
        undefine link[ctx[c].head];
        ctx[c].head := q;
      end;
    end;
  end;
  outstanding[c] := outstanding[c] - 1;
  cover "short packet freed at the input" !COVERS | true;
end;

procedure ClosePacket(c: Chan; verdict: Verdict; input: boolean);
var d: Descriptor;
    good: boolean;
begin
  assert IsOpen(c) "close without an open packet";
  good := ctx[c].good & ctx[c].words >= ctx[c].mw;
  assert verdict = GOOD | !input | !good "good packet discarded";

  if input & ctx[c].words < ctx[c].mw then
    FreeShort(c);
  else
    assert queue_count < QUEUE_DEPTH "completion queue full at a close";
    d.head := ctx[c].head;
    d.words := ctx[c].words;
    d.chan := c;
    d.verdict := verdict;
    d.rank := ctx[c].rank;
    queue[queue_count] := d;
    queue_count := queue_count + 1;
  end;
  EndContext(c);
end;

procedure DropTo(c: Chan; eop: boolean);
begin
  if eop then ctx[c].state := CTX_IDLE; else ctx[c].state := CTX_DROP; end;
end;

procedure Accept(c: Chan; good: boolean);
begin
  ctx[c].state := CTX_OPEN;
  ctx[c].words := 0;
  ctx[c].mw := mw[c];
  ctx[c].rank := outstanding[c];
  ctx[c].good := good;
  outstanding[c] := outstanding[c] + 1;
  if admission[c] = OFFERED then
    admission[c] := OPEN;
    place[c].opened := true;
  end;
  cover "packet opened on an IDLE channel" !COVERS | admission[c] = IDLE;
  StorePage(c);
end;

-- ARRIVAL
-- Checked words are inside the credit of a source that keeps the source model.
procedure Arrive(c: Chan; sop: boolean; eop: boolean; checked: boolean; good: boolean;
                 length: Length);
var counted: boolean;
begin
  counted := HasCredit(c);
  assert !checked | counted "word inside the source's credit not counted";
  cover "word beyond the credit dropped" !COVERS | !BEYOND_CREDIT | !counted;
  if replaced[c] > 0 then
    replaced[c] := replaced[c] - 1;
  elsif credit[c] > 0 then
    credit[c] := credit[c] - 1;
  end;
  active[c] := true;
  if Booked(c) then place[c].heard := true; end;

  if !enabled[c] then
    assert !good "word of an enabled packet on a disabled channel";
    if IsOpen(c) then error "packet open on a disabled channel"; end;
    return;
  end;

  if sop then
    if IsOpen(c) then
      ctx[c].good := false;
      ClosePacket(c, DISCARDED, true);
      assert !good "good packet dropped at SOP";
      DropTo(c, eop);
    elsif !counted then
      assert !good "good packet dropped at SOP";
      DropTo(c, eop);
    elsif free_count = 0 then
      assert !good "good packet found no page at SOP";
      DropTo(c, eop);
    else
      Accept(c, good);
      if eop then ClosePacket(c, GOOD, true); end;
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
      ClosePacket(c, DISCARDED, true);
      DropTo(c, eop);
    elsif free_count = 0 then
      assert !ctx[c].good "good packet ran out of pages";
      ClosePacket(c, DISCARDED, true);
      DropTo(c, eop);
    else
      StorePage(c);
      if eop then
        assert !ctx[c].good | ctx[c].words = length "stored length differs from the sent one";
        ClosePacket(c, GOOD, true);
      end;
    end;
  else
    error "word in an unknown context state";
  end;
end;

-- CLOCK EDGE
procedure Book(c: Chan; value: Credit);
begin
  if credit[c] > 0 then port_window := HOLD_CYCLES; end;
  replaced[c] := Smaller(replaced[c] + credit[c], HOLD_CYCLES);
  credit[c] := value;
  window[c] := HOLD_CYCLES;
  if claim = c then claim := NONE; end;
  if Booked(c) then place[c].booked := true; end;
  if admission[c] = IDLE then ring_due[c] := false; end;
  if admission[c] = TAPER then
    if taper[c] = HUNGRY0 then
      taper[c] := HUNGRY1;
    elsif taper[c] = HUNGRY1 then
      taper[c] := HUNGRY2;
    end;
  end;
end;

procedure Edge(slot: ChanOrNone; value: Credit);
begin
  -- windows
  for d: Chan do
    if window[d] > 0 then
      window[d] := window[d] - 1;
      if window[d] = 0 then replaced[d] := 0; end;
    end;
  end;
  if port_window > 0 then port_window := port_window - 1; end;
  if value > 0 then Book(slot, value); end;

  -- tapering channels
  for d: Chan do
    if admission[d] = TAPER & window[d] = 0 then
      if taper[d] = WAITING then
        taper[d] := IsOpen(d) ? LAST : HUNGRY0;
      elsif taper[d] = HUNGRY2 then
        LeavePlace(d);
      end;
    end;
  end;

  -- queue high and turns
  for d: Chan do
    cover "offered channel stopped by QUEUE_HIGH" !COVERS | admission[d] = OFFERED & queue_count >= QUEUE_HIGH;
    if admission[d] = OFFERED & queue_count >= QUEUE_HIGH then
      EnterTaper(d);
    end;
  end;

  -- waiting writes
  for d: Chan do
    cover "lowered minimum takes effect" !COVERS |
      !MW_WRITES | mw_waits[d] & Lowers(d, 1) & LowerFits(1, NONE, JOIN_NONE);
    if mw_waits[d] & (!Lowers(d, 1) | LowerFits(1, NONE, JOIN_NONE)) then
      mw[d] := 1;
      mw_waits[d] := false;
    end;
    if enable_waits[d] & (!Lowers(d, mw[d]) | LowerFits(mw[d], NONE, JOIN_NONE)) then
      enabled[d] := true;
      active[d] := true;
      enable_waits[d] := false;
    end;
  end;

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

procedure Send(c: Chan; kind: Kind; within: boolean);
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
  good := within & length <= MAX_PAGES & !(BEYOND_CREDIT & c = ROGUE) & enabled[c]
        & (sop ? !interrupt : source[c].good);

  if within then
    source[c].credit := source[c].credit - 1;
    if source[c].before > 0 then source[c].before := source[c].before - 1; end;
  end;
  source[c].sending := !eop;
  source[c].sent := eop ? 0 : length;
  source[c].good := !eop & good;

  Arrive(c, sop, eop, within & !(BEYOND_CREDIT & c = ROGUE), good, length);
end;

-- One rule is one cycle, with at most one word. The slot's code is decided from the
-- registers of the cycle, the word takes its counts, page and entry, then the edge books.
procedure Cycle(c: ChanOrNone; kind: Kind; within: boolean);
var next: Phase;
    slot: ChanOrNone;
    value: Credit;
begin
  next := (phase + 1) % PASS;
  value := 0;
  slot := NONE;
  if next >= FIRST_SLOT & next < FIRST_SLOT + SLOTS then
    slot := next - FIRST_SLOT;
    Decide(slot, c, value);
  end;

  if c != NONE then Send(c, kind, within); end;
  Edge(slot, value);

  for a := LOOP to 1 by -1 do
    line[a] := line[a - 1];
  end;
  line[0] := value;
  phase := next;
  unread := unread + 1;
end;

ruleset c: Chan; kind: Kind do
  rule "word"
    unread <= LOOP & source[c].credit > 0 & SourceMay(c, kind)
  ==>
  begin
    Cycle(c, kind, true);
  end;

  rule "word beyond credit"
    BEYOND_CREDIT & c = ROGUE & !draining & unread <= LOOP & source[c].credit = 0
    & SourceMay(c, kind)
  ==>
  begin
    Cycle(c, kind, false);
  end;
end;

rule "cycle without a word"
  unread <= LOOP
==>
begin
  Cycle(NONE, WHOLE, false);
end;

-- The oldest unread word reaches the source. A pass with a wrong DIP-2 leaves it the larger
-- of its credit and what it held before the pass less the words sent since (LARGER),
-- or, from a source that drops such a pass whole, only the latter (DROPPED).
ruleset pass: Pass do
  rule "status word applied"
    unread > 0
    & (pass = CORRECT
       | LINE_ERRORS & (phase + PASS * (LOOP + 1) - (unread - 1)) % PASS = PASS - 1)
  ==>
  var age: Age;
      at: Phase;
  begin
    age := unread - 1;
    at := (phase + PASS * (LOOP + 1) - age) % PASS;
    cover "pass dropped after a wrong DIP-2" !COVERS |
      !LINE_ERRORS | pass = DROPPED & exists d: Chan do source[d].before < source[d].credit end;
    if FRAMING & at = 0 then
      if LINE_ERRORS then
        for d: Chan do source[d].before := source[d].credit; end;
      end;
    elsif at >= FIRST_SLOT & at < FIRST_SLOT + SLOTS then
      if line[age] > 0 then source[at - FIRST_SLOT].credit := line[age]; end;
    elsif LINE_ERRORS then
      for d: Chan do
        if pass = LARGER & source[d].before > source[d].credit | pass = DROPPED then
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
  DRAIN & !draining
==>
begin
  draining := true;
end;

-- BLOCK
ruleset c: Chan do
  rule "offer"
    pointer = c & Eligible(c) & queue_count < QUEUE_HIGH & !WritesWait() & OfferFits(c)
  ==>
  begin
    cover "parked packet offered" !COVERS | IsOpen(c);
    cover "offer lowers MW" !COVERS | !LOWERINGS | MWIf(c, JOIN_BOOKED) < MW();
    admission[c] := IsOpen(c) ? OPEN : OFFERED;
    ClearPlace(c);
    Settle();
  end;

  -- The turn timer may have run out at any edge, and the turn ends at the first edge after
  -- it on which a channel waits, so ending the turn at any edge on which one waits stands
  -- for every length of turn.
  rule "turn ends"
    (admission[c] = OFFERED | admission[c] = OPEN) & (PointerWaits() | LoweringWaits())
  ==>
  begin
    EnterTaper(c);
  end;

  rule "offer lapses"
    admission[c] = OFFERED & place[c].booked
  ==>
  begin
    EnterTaper(c);
  end;

  rule "ring due"
    RING & admission[c] = IDLE & enabled[c] & !active[c] & !ring_due[c]
  ==>
  begin
    ring_due[c] := true;
  end;

  rule "disable"
    CONFIG_WRITES & c = WRITTEN & !draining & (enabled[c] | enable_waits[c])
  ==>
  begin
    enable_waits[c] := false;
    if enabled[c] then
      enabled[c] := false;
      ring_due[c] := false;
      if IsOpen(c) then
        ClosePacket(c, DISCARDED, false);
        source[c].good := false;
      end;
      if Booked(c) then EnterTaper(c); end;
      if claim = c then claim := NONE; end;
    end;
    Settle();
  end;

  rule "enable"
    CONFIG_WRITES & c = WRITTEN & !draining & !enabled[c] & !enable_waits[c]
  ==>
  begin
    if Lowers(c, mw[c]) then
      enable_waits[c] := true;
    else
      enabled[c] := true;
      active[c] := true;
    end;
    Settle();
  end;
end;

ruleset n: Words do
  rule "minimum written"
    MW_WRITES & !draining & n != (mw_waits[WRITTEN] ? 1 : mw[WRITTEN]) & (n = 1 | MW_RAISES)
  ==>
  begin
    if n < mw[WRITTEN] & enabled[WRITTEN] & Lowers(WRITTEN, n) then
      mw_waits[WRITTEN] := true;
    else
      mw_waits[WRITTEN] := false;
      mw[WRITTEN] := n;
    end;
    Settle();
  end;
end;

-- READER
-- The oldest packet of a channel has left, so every later one moves up a place.
procedure Retire(c: Chan);
begin
  if IsOpen(c) then ctx[c].rank := ctx[c].rank - 1; end;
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
  cover "good packet delivered" !COVERS | d.verdict = GOOD;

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
    mw[c] := c = 0 ? MW_START0 : MW_START1;
    mw_waits[c] := false;
    enable_waits[c] := false;
    ctx[c].state := CTX_IDLE;
    undefine ctx[c].head;
    undefine ctx[c].tail;
    ctx[c].words := 0;
    undefine ctx[c].mw;
    undefine ctx[c].rank;
    ctx[c].good := false;
    chan_pages[c] := 0;
    admission[c] := IDLE;
    undefine taper[c];
    ClearPlace(c);
    active[c] := true;
    ring_due[c] := false;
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
  port_window := 0;
  claim := NONE;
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
  if IsOpen(c) then n := n + ctx[c].words; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then n := n + queue[s].words; end;
  end;
  return n;
end;

function ChannelPackets(c: Chan): Rank;
var n: Rank;
begin
  n := 0;
  if IsOpen(c) then n := n + 1; end;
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
    if IsOpen(c) then Walk(seen, ctx[c].head, ctx[c].words); end;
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
    (admission[c] = OPEN -> IsOpen(c))
    & (admission[c] = OFFERED -> !IsOpen(c))
    & (!enabled[c] -> !IsOpen(c))
  end;

-- BOOKINGS
invariant "replaced only inside the window"
  forall c: Chan do replaced[c] > 0 -> window[c] > 0 end;

-- SOURCE HOLDINGS
function Owner(a: Age): ChanOrNone;
var at: Phase;
begin
  at := (phase + PASS * (LOOP + 1) - a) % PASS;
  if a < unread & at >= FIRST_SLOT & at < FIRST_SLOT + SLOTS & line[a] > 0 then
    return at - FIRST_SLOT;
  end;
  return NONE;
end;

-- Age of the newest credit of channel c not yet applied, LOOP + 1 if none.
function Newest(c: Chan): Count;
var n: Count;
begin
  n := LOOP + 1;
  for a: Age do
    if Owner(a) = c & a < n then n := a; end;
  end;
  return n;
end;

-- A newer credit replaces an older one in flight, so only the newest counts in full.
function Unapplied(c: Chan): Count;
begin
  if Newest(c) > LOOP then return 0; end;
  return line[Newest(c)];
end;

-- Words of the credit the source holds now or of an older one in flight, which it may send
-- only until the newest credit is applied.
function Held(c: Chan): Count;
var n: Count;
begin
  n := source[c].credit;
  for a: Age do
    if Owner(a) = c & a > Newest(c) & line[a] > n then n := line[a]; end;
  end;
  if Newest(c) <= LOOP & LOOP - Newest(c) < n then n := LOOP - Newest(c); end;
  if source[c].before > n then n := source[c].before; end;
  return n;
end;

-- One word a cycle, so the older credits of all channels together bring no more words
-- than the cycles left before the newest of them is applied.
function OldWords(): Count;
var n: Count;
    cycles: Count;
begin
  n := 0;
  cycles := 0;
  for c: Chan do
    if Newest(c) <= LOOP & !(BEYOND_CREDIT & c = ROGUE) then
      n := n + Held(c);
      if LOOP - Newest(c) > cycles then cycles := LOOP - Newest(c); end;
    end;
  end;
  return Smaller(n, cycles);
end;

function SourceWords(): Count;
var n: Count;
begin
  n := OldWords();
  for c: Chan do
    if !(BEYOND_CREDIT & c = ROGUE) then
      n := n + Unapplied(c);
      if Unapplied(c) = 0 then n := n + Held(c); end;
    end;
  end;
  return n;
end;

-- Descriptors that the sources can still bring with the words they may send. A rogue
-- source is checked only for the packet it has open.
function Descriptors(): Count;
var n: Count;
begin
  n := 0;
  for c: Chan do
    if IsOpen(c) then n := n + 1; end;
    if !(BEYOND_CREDIT & c = ROGUE) then
      n := n + (Held(c) + Unapplied(c)) / MW();
    end;
  end;
  return n;
end;

invariant "words the sources may send find their pages"
  SourceWords() <= free_count;

invariant "descriptors the sources may bring find their entries"
  queue_count + Descriptors() <= QUEUE_DEPTH;

invariant "source holds no more than counted"
  forall c: Chan do
    BEYOND_CREDIT & c = ROGUE | Held(c) + Unapplied(c) <= credit[c] + replaced[c]
  end
  & SourceWords() <= Exposure();

-- REACHED
cover "port bound refuses an offer" !COVERS |
  SETTLED
  | Eligible(pointer) & !WritesWait() & !OfferFits(pointer) & queue_count < QUEUE_HIGH;

cover "turn ends while a channel waits" !COVERS |
  !TURNS_END
  | exists c: Chan do
      (admission[c] = OFFERED | admission[c] = OPEN) & (PointerWaits() | LoweringWaits())
    end;

cover "enable waits" !COVERS |
  !CONFIG_WRITES | !LOWERINGS | exists c: Chan do enable_waits[c] end;

cover "lowered minimum waits" !COVERS |
  !MW_WRITES | exists c: Chan do mw_waits[c] end;

cover "queue at its booked limit" !COVERS |
  queue_count + Entries() = QUEUE_DEPTH - 1;

-- From any state every open packet can complete. A packet without credit can close only by
-- its own words or by a write, so where writes are modelled they stop once the source drains,
-- and it then sends only the words of open packets.
liveness "open packets complete"
  !DRAIN_CHECK | (draining | !DRAIN) & forall c: Chan do !IsOpen(c) end;
