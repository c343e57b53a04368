-- SIZES
const
  CHANNELS: 2;
  PAGES: 3;
  PAGE_WORDS: 2;       -- words per page
  MAX_WORDS: 3;        -- maximum length of both channels
  QUEUE_DEPTH: 1;
  STORE_WORDS: PAGES * PAGE_WORDS;

type
  Chan: 0..CHANNELS-1;
  Page: 0..PAGES-1;
  PageCount: 0..PAGES;
  Offset: 0..PAGE_WORDS-1;
  Length: 0..STORE_WORDS;
  Index: 0..STORE_WORDS-1;
  Slot: 0..QUEUE_DEPTH-1;
  Rank: 0..4;          -- packets of the channel ahead of this one

  Verdict: enum { GOOD, MARKED, DISCARDED };
  ContextState: enum { CTX_IDLE, CTX_OPEN, CTX_DROP };

  Descriptor: record
    head: Page;
    words: 1..STORE_WORDS;
    chan: Chan;
    verdict: Verdict;
    rank: Rank;        -- checker only
  end;

  Context: record
    state: ContextState;
    head: Page;
    tail: Page;
    offset: 0..PAGE_WORDS;
    words: Length;
    over: boolean;
    rank: Rank;
  end;

  Word: record
    chan: Chan;
    rank: Rank;
    index: Index;
  end;

  Prefetch: record
    valid: boolean;
    page: Page;
  end;

  Reader: record
    busy: boolean;
    desc: Descriptor;
    page: Page;
    offset: Offset;
    index: Index;
  end;

var
  enabled: array[Chan] of boolean;
  mark: array[Chan] of boolean;

  -- I1 tables
  ctx: array[Chan] of Context;
  pending: array[Chan] of boolean;
  pending_desc: array[Chan] of Descriptor;
  close_request: array[Chan] of boolean;  -- open packet of a disabled channel
  prefetch: array[0..1] of Prefetch;
  free: array[Page] of boolean;

  -- I2
  write_valid: boolean;
  write_page: Page;
  write_offset: Offset;
  write_word: Word;
  link_valid: boolean;
  link_from: Page;
  link_to: Page;
  desc_valid: boolean;
  desc: Descriptor;

  -- I2 targets and reader
  memory: array[Page] of array[Offset] of Word;
  link: array[Page] of Page;
  queue: array[Slot] of Descriptor;
  queue_count: 0..QUEUE_DEPTH;
  reader: Reader;

  -- checker state
  outstanding: array[Chan] of 0..5;
  freed_last: PageCount;  -- pages freed at the last edge
  draining: boolean;

-- HELPERS
function FreeCount(): PageCount;
var n: PageCount;
begin
  n := 0;
  for p: Page do
    if free[p] then n := n + 1; end;
  end;
  return n;
end;

function PagesOf(words: Length): PageCount;
begin
  return (words + PAGE_WORDS - 1) / PAGE_WORDS;
end;

function NextPage(p: Page): Page;
begin
  if link_valid & link_from = p then return link_to; end;
  return link[p];
end;

function FailVerdict(c: Chan): Verdict;
begin
  if mark[c] then return MARKED; end;
  return DISCARDED;
end;

procedure ClearContext(var x: Context; state: ContextState);
begin
  x.state := state;
  undefine x.head;
  undefine x.tail;
  undefine x.offset;
  undefine x.words;
  undefine x.over;
  undefine x.rank;
end;

-- The oldest packet of a channel has left, so every later one moves up a place.
procedure Retire(c: Chan; var next_ctx: array[Chan] of Context; var next_desc: Descriptor;
                 next_desc_valid: boolean; var next_pending: array[Chan] of Descriptor;
                 next_pending_valid: array[Chan] of boolean; var next_word: Word; next_write: boolean);
begin
  outstanding[c] := outstanding[c] - 1;
  if desc_valid & desc.chan = c then desc.rank := desc.rank - 1; end;
  if next_ctx[c].state = CTX_OPEN then next_ctx[c].rank := next_ctx[c].rank - 1; end;
  if next_pending_valid[c] then next_pending[c].rank := next_pending[c].rank - 1; end;
  if next_desc_valid & next_desc.chan = c then next_desc.rank := next_desc.rank - 1; end;
  if next_write & next_word.chan = c then next_word.rank := next_word.rank - 1; end;
  for s: Slot do
    if s < queue_count & queue[s].chan = c then queue[s].rank := queue[s].rank - 1; end;
  end;
  for p: Page do
    for o: Offset do
      if !isundefined(memory[p][o].chan) & memory[p][o].chan = c then
        memory[p][o].rank := memory[p][o].rank - 1;
      end;
    end;
  end;
end;

-- CLOCK
procedure Cycle(valid: boolean; chan: Chan; sop: boolean; eop: boolean; ready: boolean;
                toggle: boolean; var progress: boolean);
  var
    next_ctx: array[Chan] of Context;
    next_pending: array[Chan] of boolean;
    next_pending_desc: array[Chan] of Descriptor;
    next_free: array[Page] of boolean;
    next_prefetch: array[0..1] of Prefetch;
    new_write: boolean;
    new_page: Page;
    new_offset: Offset;
    new_word: Word;
    new_link: boolean;
    new_from: Page;
    new_to: Page;
    new_desc_valid: boolean;
    new_desc: Descriptor;
    granted: boolean;
    grant: Page;
    queue_room: boolean;
    w: Chan;
    x: Context;
    freed: PageCount;
    pick_valid: boolean;
    pick: Page;
    read_valid: boolean;
    read_page: Page;
    read_offset: Offset;
    finished: boolean;
    dequeued: boolean;
    served: boolean;
  begin
    dequeued := false;
    served := false;
    next_ctx := ctx;
    next_pending := pending;
    next_pending_desc := pending_desc;
    next_free := free;
    next_prefetch := prefetch;
    new_write := false;
    new_link := false;
    new_desc_valid := false;
    undefine new_page;
    undefine new_offset;
    undefine new_word;
    undefine new_from;
    undefine new_to;
    undefine new_desc;
    granted := false;
    undefine grant;
    freed := 0;
    read_valid := false;
    undefine read_page;
    undefine read_offset;
    finished := false;

    -- The queue may also be written by the descriptor now in I2. The reader's dequeue is
    -- left out of the count, so that the decision needs no path from the reader.
    queue_room := queue_count + (desc_valid ? 1 : 0) < QUEUE_DEPTH;

    -- I2 WRITES
    if write_valid then
      memory[write_page][write_offset] := write_word;
    end;
    if link_valid then
      link[link_from] := link_to;
    end;

    -- I1 WORD
    -- The rule's inputs stand for the word held in I0.
    if valid then
      w := chan;
      x := ctx[w];

      if sop then
        if x.state = CTX_OPEN then
          new_desc_valid := true;
          new_desc.head := x.head;
          new_desc.words := x.words;
          new_desc.chan := w;
          new_desc.rank := x.rank;
          new_desc.verdict := close_request[w] ? DISCARDED : FailVerdict(w);
          close_request[w] := false;
          ClearContext(next_ctx[w], eop ? CTX_IDLE : CTX_DROP);
        elsif !enabled[w] | pending[w] | !prefetch[0].valid then
          assert pending[w] | !enabled[w] | FreeCount() = freed_last "page in the bitmap but none prefetched";
          ClearContext(next_ctx[w], eop ? CTX_IDLE : CTX_DROP);
        else
          granted := true;
          grant := prefetch[0].page;
          next_ctx[w].state := CTX_OPEN;
          next_ctx[w].head := grant;
          next_ctx[w].tail := grant;
          next_ctx[w].offset := 1;
          next_ctx[w].words := 1;
          next_ctx[w].over := false;
          next_ctx[w].rank := outstanding[w];
          outstanding[w] := outstanding[w] + 1;
          new_write := true;
          new_page := grant;
          new_offset := 0;
          new_word.chan := w;
          new_word.rank := next_ctx[w].rank;
          new_word.index := 0;
          if eop then
            new_desc_valid := true;
            new_desc.head := grant;
            new_desc.words := 1;
            new_desc.chan := w;
            new_desc.rank := next_ctx[w].rank;
            new_desc.verdict := GOOD;
            ClearContext(next_ctx[w], CTX_IDLE);
          end;
        end;

      elsif x.state = CTX_DROP then
        if eop then ClearContext(next_ctx[w], CTX_IDLE); end;

      elsif x.state = CTX_OPEN then
        if close_request[w] | (x.words >= MAX_WORDS & !mark[w])
           | (x.offset = PAGE_WORDS & !prefetch[0].valid) then
          if x.offset = PAGE_WORDS & !prefetch[0].valid & !close_request[w] & !(x.words >= MAX_WORDS & !mark[w]) then
            assert FreeCount() = freed_last "page in the bitmap but none prefetched";
          end;
          new_desc_valid := true;
          new_desc.head := x.head;
          new_desc.words := x.words;
          new_desc.chan := w;
          new_desc.rank := x.rank;
          new_desc.verdict := DISCARDED;
          ClearContext(next_ctx[w], (eop | close_request[w]) ? CTX_IDLE : CTX_DROP);
          close_request[w] := false;
        else
          if x.offset = PAGE_WORDS then
            granted := true;
            grant := prefetch[0].page;
            new_link := true;
            new_from := x.tail;
            new_to := grant;
            next_ctx[w].tail := grant;
            next_ctx[w].offset := 0;
          end;
          new_write := true;
          new_page := next_ctx[w].tail;
          new_offset := next_ctx[w].offset;
          new_word.chan := w;
          new_word.rank := x.rank;
          new_word.index := x.words;
          next_ctx[w].offset := next_ctx[w].offset + 1;
          next_ctx[w].words := x.words + 1;
          if x.words >= MAX_WORDS then next_ctx[w].over := true; end;
          if eop then
            new_desc_valid := true;
            new_desc.head := x.head;
            new_desc.words := x.words + 1;
            new_desc.chan := w;
            new_desc.rank := x.rank;
            new_desc.verdict := next_ctx[w].over ? FailVerdict(w) : GOOD;
            ClearContext(next_ctx[w], CTX_IDLE);
          end;
        end;
      end;
    end;

    -- DISABLE CLOSE
    if !new_desc_valid then
      for c: Chan do
        if !new_desc_valid & close_request[c] & !(valid & chan = c) then
          new_desc_valid := true;
          new_desc.head := ctx[c].head;
          new_desc.words := ctx[c].words;
          new_desc.chan := c;
          new_desc.rank := ctx[c].rank;
          new_desc.verdict := DISCARDED;
          ClearContext(next_ctx[c], CTX_IDLE);
          close_request[c] := false;
          served := true;
        end;
      end;
    end;

    -- QUEUE OR PENDING
    if new_desc_valid & !queue_room then
      assert !pending[new_desc.chan] "second pending descriptor";
      next_pending[new_desc.chan] := true;
      next_pending_desc[new_desc.chan] := new_desc;
      new_desc_valid := false;
      undefine new_desc;
    elsif !new_desc_valid & queue_room then
      for c: Chan do
        if !new_desc_valid & pending[c] then
          new_desc_valid := true;
          new_desc := pending_desc[c];
          served := true;
          next_pending[c] := false;
          undefine next_pending_desc[c];
        end;
      end;
    end;

    -- READER
    if !reader.busy & queue_count > 0 then
      dequeued := true;
      reader.busy := true;
      reader.desc := queue[0];
      reader.page := queue[0].head;
      reader.offset := 0;
      reader.index := 0;
      for s: Slot do
        if s + 1 < queue_count then queue[s] := queue[s + 1]; end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      assert reader.desc.rank = 0 "packets of a channel out of order";
    end;

    if reader.busy & (ready | reader.desc.verdict = DISCARDED) then
      if reader.desc.verdict = DISCARDED then
        finished := reader.index + PAGE_WORDS >= reader.desc.words;
        assert !free[reader.page] & !next_free[reader.page] "page freed twice";
        assert memory[reader.page][0].chan = reader.desc.chan "discarded page of another packet";
        next_free[reader.page] := true;
        freed := freed + 1;
        for o: Offset do
          undefine memory[reader.page][o];
        end;
        if finished then
          Retire(reader.desc.chan, next_ctx, new_desc, new_desc_valid, next_pending_desc, next_pending, new_word, new_write);
        else
          reader.page := NextPage(reader.page);
          reader.index := reader.index + PAGE_WORDS;
        end;
      else
        read_valid := true;
        read_page := reader.page;
        read_offset := reader.offset;
        assert !(write_valid & write_page = read_page & write_offset = read_offset)
          "read and write of one word in one cycle";
        assert !isundefined(memory[read_page][read_offset].chan)
          & memory[read_page][read_offset].chan = reader.desc.chan
          & memory[read_page][read_offset].rank = 0
          & memory[read_page][read_offset].index = reader.index
          "word out of order or of another packet";
        undefine memory[read_page][read_offset];
        finished := reader.index + 1 = reader.desc.words;
        if finished | reader.offset + 1 = PAGE_WORDS then
          assert !free[reader.page] & !next_free[reader.page] "page freed twice";
          next_free[reader.page] := true;
          freed := freed + 1;
          for o: Offset do
            undefine memory[reader.page][o];
          end;
        end;
        if finished then
          Retire(reader.desc.chan, next_ctx, new_desc, new_desc_valid, next_pending_desc, next_pending, new_word, new_write);
        elsif reader.offset + 1 = PAGE_WORDS then
          reader.page := NextPage(reader.page);
          reader.offset := 0;
          reader.index := reader.index + 1;
        else
          reader.offset := reader.offset + 1;
          reader.index := reader.index + 1;
        end;
      end;
      if finished then
        reader.busy := false;
        undefine reader.desc;
        undefine reader.page;
        undefine reader.offset;
        undefine reader.index;
      end;
    end;

    -- ALLOCATOR
    if granted then
      assert free[grant] "grant of a page that is not free";
      next_free[grant] := false;
      next_prefetch[0] := prefetch[1];
      next_prefetch[1].valid := false;
      undefine next_prefetch[1].page;
    end;

    pick_valid := false;
    undefine pick;
    for p: Page do
      if !pick_valid & free[p]
         & !(prefetch[0].valid & prefetch[0].page = p)
         & !(prefetch[1].valid & prefetch[1].page = p) then
        pick_valid := true;
        pick := p;
      end;
    end;
    if pick_valid then
      if !next_prefetch[0].valid then
        next_prefetch[0].valid := true;
        next_prefetch[0].page := pick;
      elsif !next_prefetch[1].valid then
        next_prefetch[1].valid := true;
        next_prefetch[1].page := pick;
      end;
    end;

    -- QUEUE WRITE
    -- The descriptor in I2 is written on the same edge as its last word and link entry.
    if desc_valid then
      assert queue_count < QUEUE_DEPTH "queue overflow";
      queue[queue_count] := desc;
      queue_count := queue_count + 1;
    end;

    -- CONFIGURATION
    if toggle then
      if enabled[0] then
        enabled[0] := false;
        if next_ctx[0].state = CTX_OPEN then close_request[0] := true; end;
      else
        enabled[0] := true;
      end;
    end;

    -- EDGE
    progress := freed > 0 | read_valid | desc_valid | dequeued | served
      | exists c: Chan do next_ctx[c].state != ctx[c].state end;
    ctx := next_ctx;
    pending := next_pending;
    pending_desc := next_pending_desc;
    free := next_free;
    prefetch := next_prefetch;
    freed_last := freed;

    write_valid := new_write;
    if new_write then
      write_page := new_page;
      write_offset := new_offset;
      write_word := new_word;
    else
      undefine write_page;
      undefine write_offset;
      undefine write_word;
    end;
    link_valid := new_link;
    if new_link then
      link_from := new_from;
      link_to := new_to;
    else
      undefine link_from;
      undefine link_to;
    end;
    desc_valid := new_desc_valid;
    if new_desc_valid then
      desc := new_desc;
    else
      undefine desc;
    end;
  end;

function Drained(): boolean;
begin
  return queue_count = 0 & !reader.busy & !desc_valid & FreeCount() = PAGES
    & forall c: Chan do ctx[c].state = CTX_IDLE & !pending[c] & !close_request[c] end;
end;

ruleset valid: boolean; chan: Chan; sop: boolean; eop: boolean; ready: boolean; toggle: boolean do
  rule "cycle"
    !draining
    & (valid | (chan = 0 & !sop & !eop))
    & (!toggle | !enabled[0] | ctx[0].state = CTX_OPEN)
  ==>
  var progress: boolean;
  begin
    Cycle(valid, chan, sop, eop, ready, toggle, progress);
  end;
end;

-- DRAIN
-- From any state the source may stop, closing each open packet with a lone EOP word, while
-- the NP side takes every word. Every such cycle must make progress until the port is empty.
-- This shows that no state is stuck, without a liveness search over the whole state graph.
rule "start drain"
  !draining & !Drained()
==>
begin
  draining := true;
end;

rule "drain cycle"
  draining & !Drained()
==>
var progress: boolean;
    valid: boolean;
    chan: Chan;
begin
  valid := false;
  chan := 0;
  for c: Chan do
    if !valid & ctx[c].state != CTX_IDLE then
      valid := true;
      chan := c;
    end;
  end;
  Cycle(valid, chan, false, valid, true, false, progress);
  assert progress "drain cycle without progress";
end;

rule "drain done"
  draining & Drained()
==>
begin
  draining := false;
end;

-- START
startstate
begin
  mark[0] := false;
  mark[1] := true;
  for c: Chan do
    enabled[c] := true;
    ClearContext(ctx[c], CTX_IDLE);
    pending[c] := false;
    undefine pending_desc[c];
    close_request[c] := false;
    outstanding[c] := 0;
  end;
  -- The first refill lands while I0 holds the first word, so I1 never starts with an empty queue.
  for k: 0..1 do
    prefetch[k].valid := true;
    prefetch[k].page := k;
  end;
  for p: Page do
    free[p] := true;
    undefine link[p];
    for o: Offset do
      undefine memory[p][o];
    end;
  end;
  write_valid := false;
  undefine write_page;
  undefine write_offset;
  undefine write_word;
  link_valid := false;
  undefine link_from;
  undefine link_to;
  desc_valid := false;
  undefine desc;
  for s: Slot do
    undefine queue[s];
  end;
  queue_count := 0;
  reader.busy := false;
  undefine reader.desc;
  undefine reader.page;
  undefine reader.offset;
  undefine reader.index;
  freed_last := 0;
  draining := false;
end;

-- OWNERSHIP
procedure Walk(var seen: array[Page] of 0..PAGES; head: Page; pages: PageCount);
var q: Page;
begin
  q := head;
  for i: 0..PAGES-1 do
    if i < pages then
      seen[q] := seen[q] + 1;
      if i + 1 < pages then q := NextPage(q); end;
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
    if ctx[c].state = CTX_OPEN then Walk(seen, ctx[c].head, PagesOf(ctx[c].words)); end;
    if pending[c] then Walk(seen, pending_desc[c].head, PagesOf(pending_desc[c].words)); end;
  end;
  if desc_valid then Walk(seen, desc.head, PagesOf(desc.words)); end;
  for s: Slot do
    if s < queue_count then Walk(seen, queue[s].head, PagesOf(queue[s].words)); end;
  end;
  if reader.busy then
    Walk(seen, reader.page, PagesOf(reader.desc.words) - reader.index / PAGE_WORDS);
  end;
  for p: Page do
    if seen[p] != 1 then return false; end;
  end;
  return true;
end;

invariant "every page free or in exactly one chain"
  PagesOwnedOnce();

invariant "prefetched pages are free and distinct"
  (prefetch[0].valid -> free[prefetch[0].page])
  & (prefetch[1].valid -> free[prefetch[1].page] & prefetch[0].valid
     & prefetch[0].page != prefetch[1].page);

invariant "pending channel has no open packet"
  forall c: Chan do pending[c] -> ctx[c].state != CTX_OPEN end;
