Protocol models
===============

The page and descriptor protocol of the partition is checked with two Murphi
models before the input stage, allocator and reader are written in RTL. The
message model treats every arrival, grant, free, descriptor and status change
as one atomic message and checks the protocol rules. The pipeline model runs
the input stage, allocator and reader cycle by cycle with their tables, and
checks that the planned stages implement those rules without a hazard. A
third, the credit model, checks the flow control by credits that release 2.0
is to bring, cycle by cycle, before its RTL lands. All three are run by the
model checker Rumur and its generated C verifier.

``make model`` builds and runs the three into ``$(BUILD)/model``
(``build/model`` by default) and fails if any reports an error. It is not part
of CI. The credit model's base run takes about 4 to 5 minutes on 4 threads,
and ``make model-credit-runs`` runs its other cases.

Message model
-------------

``model/message.m`` has two channels, 4 pages, a completion queue of 2
descriptors with ``QUEUE_HIGH`` at 1, and a maximum of 2 pages on both
channels. One message carries one page of data (a burst), and the source
sends packets of up to 3 pages, so a packet can pass its maximum. Channel 0
has the discard policy and channel 1 the mark policy. ``LOW`` is 1 page and
``HIGH`` 3 pages.

The design side holds the free bitmap, the link table, the page contents,
the channel contexts (idle, open, drop-to-EOP), the pending descriptors, the
queue, the reader and the admission state of each channel (IDLE, OFFERED,
OPEN, HOLD) with its reservation. The reader walks a chain one page per step
and frees each page as it is read. Pages are granted lowest first.

The source keeps, per channel, the last status it has seen. It may refresh
that view at any time, and starting a packet uses it up, so the source starts
at most one packet per status word. A HOLD ends only when the source's view
of the channel reads satisfied, which stands for ``HOLD_CYCLES`` covering the
status loop. Besides the compliant source, the model lets the source start a
packet against a satisfied status, start a packet inside its own open packet
and send past the maximum under either policy. A configuration write may
disable a channel with an open packet and enable it again.

The model leaves out:

- abort, DIP-4 errors and the minimum length, which only change the verdict
  at EOP and are covered by the interrupting SOP and by over-length packets;
- channels at or above ``CHANNELS``, the calendar, DIP-2 and the delay of the
  status loop, which is abstracted to the refresh of the source's view;
- the one-in-four-cycles pacing of offers, since every message is atomic;
- words inside a page, and the statistics path with ``stats_near_full``;
- configuration writes other than disabling and enabling a channel.

Pipeline model
--------------

``model/pipeline.m`` has two channels, 3 pages of 2 words, a maximum length
of 3 words, and a completion queue of 1 descriptor. With 3 pages a queue of 2
can never fill, because the reader, the queue and the descriptor in I2 each
hold at least one page, so the queue is cut to 1 to reach the pending
descriptors. One rule is one clock cycle. Its inputs are the word in I0
(valid, channel, SOP, EOP), ``np_ready`` and a configuration write that
disables channel 0 during a packet or enables it again.

The cycle follows the plan:

- I1 reads the channel context, checks the length against the maximum,
  takes the head of the two-entry prefetch queue when the word starts a page,
  decides between queue and pending for a descriptor, and writes the context
  back in the same cycle.
- I2 writes the word into the page store and, when a page was chained, the
  previous page's link entry. A descriptor is written into the queue on the
  same edge, so the reader sees it from the next cycle.
- The prefetch queue is refilled by a find-first-set over the bitmap with the
  two queued pages masked. A bitmap bit is cleared when its page is granted
  and set when the reader issues the last read of the page.
- The reader takes the queue head when idle and issues one read per cycle
  while ``np_ready`` is high. A discarded packet frees one page per cycle.

The source is not held to the status, so pages run out often, and the pool
test of the admission is not modelled. The model leaves out the I0 register
(the rule's inputs stand for it), the skid buffer (a read issues only when
``np_ready`` is high), the statistics path, and policy and length changes.
The model starts with both prefetch entries loaded. In the design the first
refill lands on the first edge after reset, while I0 holds the first word, so
the queue is never empty for that word.

Deadlock freedom is checked without a liveness search, which took far longer
than five minutes on this state space. From any state the model may enter a
drain in which the source only closes its open packets with lone EOP words
and ``np_ready`` stays high. Every drain cycle must make progress (a context
closes, a descriptor moves, a word is read or a page is freed) until the port
is empty. Since a drain adds no work, this bounds it.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Property
     - Message
     - Pipeline
   * - Every page is free or in exactly one chain (open packet, pending or
       queued descriptor, descriptor in I2, reader)
     - yes
     - yes
   * - No page is freed twice or granted while not free
     - yes
     - yes
   * - A channel's page count equals the pages of its open and queued packets
     - yes
     - no
   * - Every word read belongs to the packet being read, at its position
     - page
     - word
   * - Packets of a channel leave in arrival order, each accepted packet once
     - yes
     - yes
   * - Every SOP is either accepted or dropped, never both
     - yes
     - no
   * - Free pages never fall below the sum of the reservations
     - yes
     - no
   * - No packet is dropped or cut short for lack of a page, unless a marked
       packet has passed its maximum
     - yes
     - no
   * - A packet finds the prefetch queue empty only when every free page was
       freed at the previous edge
     - no
     - yes
   * - A read and a write never meet on one word in one cycle
     - no
     - yes
   * - The queue never overflows, and a pending channel has no open packet
     - yes
     - yes
   * - Every state can drain to an empty port
     - liveness
     - drain

Results
-------

These figures are from one ``make model`` run with 4 threads, Rumur 2025.02.02
and the verifier compiled with ``-O2 -mcx16``. The whole target took 6 min 14 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 4,472,614
     - 36,243,528
     - 140 s
     - no error
   * - pipeline
     - 8,101,656
     - 119,724,840
     - 224 s
     - no error

To show that the checks can fail, each model was run once with a rule
broken on purpose. Each break was caught:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Model
     - Broken rule
     - Caught by
   * - message
     - A closing channel goes to HOLD without the pool test
     - reservations never exceed the free pages (after 8 states)
   * - message
     - An SOP is accepted while its channel has a pending descriptor
     - second pending descriptor
   * - pipeline
     - The reader frees a page at every read
     - every page free or in exactly one chain
   * - pipeline
     - A descriptor is queued from I1, one edge before its last word is written
     - read and write of one word in one cycle
   * - pipeline
     - The queue-or-pending test leaves out the descriptor in I2
     - queue overflow
   * - pipeline
     - An SOP is accepted while its channel has a pending descriptor
     - pending channel has no open packet

Counterexamples
---------------

Stale hungry status after a close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first message run, then with 5 pages and the admission rules as the
interface specification states them, cut short a packet from a compliant
source. The trace needs one channel and a stalled reader:

#. Channel 0 is offered. The source sees hungry and starts a 2-page packet.
   While the packet is open the channel reads hungry, and the source sees it.
#. The packet closes and reaches ``QUEUE_HIGH``, so the channel goes to
   HOLD with a reservation of ``maxpages`` that no pool test has checked.
#. The source starts the next packet on the hungry status it saw during the
   open packet. This is compliant, and HOLD accepts it.
#. Steps 1 to 3 repeat. The third packet finds no page at its second burst.

The OPEN status offers one more packet after the open one, and at real size
the status loop is longer than a short packet, so a channel that streams back
to back never reads satisfied. The queue and pool limits are bypassed, and
HOLD reserves pages the pool may not have. We changed the rules as listed
under decisions 1 and 2. The model then passed, including the source that
ignores its status. With the rule broken back, the reservation check fails
after 8 states.

Directed test for the page and queue overflow run of the testbench: enable
channel 0 alone with the maximum at 1,518 bytes (24 pages), hold
``np_ready`` low, and let the PHY model send 1,518-byte packets back to back
on channel 0 as its status allows. Five packets take 120 pages, and the
sixth, started on the hungry status of the fifth, must be dropped whole and
counted once as a discard, never cut short. When ``np_ready`` rises the five
leave intact and in order. A second pass with 64-byte packets must fill the
queue, drop every later packet whole with one count each, and then deliver
every queued and pending packet in order.

First word after reset
~~~~~~~~~~~~~~~~~~~~~~

The first pipeline run started with an empty prefetch queue and took a word
into I1 in the first cycle. An SOP then found no page although every page
was free. The plan avoids this only because I0 delays the first word by one
cycle while the first refill loads a page. We made it a rule (decision 10).

Directed test for the reset run: release the core reset, send a one-word
packet on channel 0 in the first cycle and one on channel 1 in the next.
Both must be delivered and neither counted as a discard.

Decisions for the specification
-------------------------------

These were needed to make the models pass, or were open in the plan and had
to be fixed to write the models. All twelve are applied in the RTL and stated
in the interface specification.

#. A packet that closes (EOP, early discard, interrupting SOP or disable)
   moves its channel from OPEN to OFFERED when the channel is enabled, has no
   pending descriptor, the queue is below ``QUEUE_HIGH`` and the free pages
   less every reservation are at least ``maxpages``. Otherwise the channel
   goes to IDLE with no reservation. HOLD is entered only from OFFERED.
#. An SOP on an IDLE channel is accepted only if the free pages less every
   reservation are at least ``maxpages`` of that channel. Otherwise the packet
   is dropped whole and counted once as a discard. No packet is then cut
   short for lack of pages unless a marked packet has passed its maximum. The
   RTL must include every admission still in flight in that sum, as it does
   for offers.
#. A marked packet past its maximum may take pages reserved for others, and
   another packet may then be cut short. Only this case breaks the pool
   guarantee in the message model.
#. An SOP on a channel in the drop-to-EOP state ends the dropped packet
   without a second count and is judged as a new arrival.
#. An early discard or a disable close that finds the queue full leaves its
   descriptor pending, as an EOP does. The rest of that packet is dropped to
   its EOP without a count.
#. I1 decides between queue and pending, counting the queue occupancy plus
   the descriptor in I2 and not a dequeue in the same cycle. The pending flag
   is then set by the edge that ends the EOP's I1, so the next word of that
   channel sees it.
#. Pending flags are per-channel flops with their own set and clear, outside
   the context write-back, so that draining a pending descriptor in the cycle
   that drops an SOP of the same channel is not lost.
#. One descriptor enters I2 per cycle, in this order: the descriptor of the
   word in I1, a disable close, a pending descriptor (round-robin).
#. A disable close is made by the channel's own word if one is in I1 (a
   non-SOP word is dropped, an SOP is counted as a drop), else in the first
   cycle with a free descriptor slot. The channel's next words are outside a
   packet and are dropped without a count.
#. The prefetch queue is refilled from the first edge after reset, so it
   holds a page by the time the first word leaves I0. A page whose last read issues in cycle t is set in the bitmap
   and counted free from cycle t+1, enters the prefetch queue at the end of
   t+1, can be granted in t+2 and written in t+3. A packet finds no
   prefetched page only when all free pages were freed on the previous edge.
   The pool then held no free page, so every reservation was zero and no
   reserved packet is hit.
#. A descriptor is queued on the edge that writes its last word and last
   link entry, never earlier. Together with the free timing above, no read
   and write meet on one word.
#. A HOLD must not end before the source has seen the satisfied status,
   which the bound on ``HOLD_CYCLES`` in the source requirements provides.

The first two decisions changed the admission table of the interface
specification (section FIFO status, Admission states), and its claim under
Source requirements holds only with them.

The RTL adds two rules that the models leave out, since neither has the
pointer. The pointer stops on an eligible channel until it is offered, and
while it waits a closing channel goes to IDLE even if the pool would hold its
reservation. Both only take reservations away, so the properties above are
not affected. For decision 2 the RTL counts an SOP that may be admitted in
the same cycle at the bitwise OR of the channels' maxpages, and keeps back
the offer and close that the same cycle may decide, so it drops some packets
that the model would admit. Decision 10 counts a read as issued in the cycle
it is on the SRAM inputs, which is the cycle its page is freed.

Credit model
------------

``model/credit.m`` checks the page protocol under the SPI-4.2 credits of the
document "Flow control by credits" in its tenth version, before any RTL of it
lands. One rule is one clock cycle. The block side has the credit
bookkeeping (``credit(c)``, ``replaced(c)``, ``window(c)``, the port window
and the exposure), the pool test on pages and queue entries with the entry
kept back, queue entries booked by ``MW`` with ``mw(c)`` kept with each
packet, the port bound over booked and dirty channels, one claim per port,
offers and turns, TAPER with its last packet and two hungry words, parked
packets on IDLE channels, inactive channels and their ring, and the written
minimum that waits until its entries fit and the port bound holds at the
lower ``MW``. Packets shorter than their ``mw(c)`` free their page from the
input, a disabling close is always queued, an SOP inside an open packet
closes it failed, and words beyond the credit are dropped.

The change has moved on since: the model does not have the rules of its
eleventh to twentieth versions (design review, rows 125 to 215), among them
the clear of ``replaced(c)`` as the window term ends, TAPER's first hungry
word added to what is left, the wait of an enabling write for IDLE, a dirty
channel with one word left out of ``MW``, the claims for first and last
credits and the counted word on the edge of a booking, which its own first
counterexample led to.

The source keeps the change's source model. Each starving or hungry word sets
its channel's credit, a satisfied word leaves it, packets start anywhere
inside the credit, and a status word is applied within ``LOOP`` cycles of its
booking. A cycle runs in the order of the change's edge table. The slot's code
is decided from the registers of the cycle, then the cycle's word is taken
from the counts and takes its page and entry, then the edge books the code.
A word that the source sends in the cycle after edge t is sampled at the pins
on edge t, so a credit booked on edge d reaches every word from the cycle
after edge d + L + 1 on, and ``LOOP`` = L + 1. The window term of the exposure
then keeps its margin of 3, since the last word of a replaced credit is taken
by edge d + L + 1 = d + ``HOLD_CYCLES`` - 3.

Sizes
~~~~~

A page holds one word. With ``MAXBURST1`` and ``MAXBURST2`` at 1 and ``M`` = 2
pages, a source may send ``W`` = 4 words after its last packet, and a parked
packet holds at most 2 pages, so ``Pd`` and ``Pb`` are both 3. The settings
rule of the change (one booked channel beside every other dirty) then asks
for 3 + 3 + 1 = 7 pages with 2 channels, and for 4 entries at ``MW`` 2 and 5
at ``MW`` 1 within the queue less the entry kept back. These are the smallest
sizes at which both channels can hold credit while packets are stored, and at
which the pool test refuses credit for pages and for entries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Base
     - Notes
   * - Channels, one slot each
     - 2
     - The dip run has 1
   * - Pages, one word each
     - 7
     - The pages5 run has 5
   * - Completion queue, ``QUEUE_HIGH``
     - 5, 3
     - 6 and 4 where a minimum of 1 word is in use
   * - ``M``, ``HIGH``
     - 2 pages, 2 pages
     -
   * - ``MAXBURST1``, ``MAXBURST2``
     - 1, 1
     -
   * - ``HOLD_CYCLES``, ``LOOP``
     - 4, 1
     - L = 0
   * - ``mw(c)``
     - 2 words on both channels
     - ``MW`` is 2 with no channel counted
   * - Pass
     - one word per slot
     - Framing and DIP-2 words only in the dip run

The sources send packets of 1 and 2 words. A 1-word packet is shorter than a
minimum of 2 words and is freed from the input, so the base mixes good and
short packets.

Checks
~~~~~~

- Every page is free or in exactly one chain, only free pages are granted,
  and each channel's page count and packet count follow its chains.
- The admission state matches the context, and no packet is open on a
  disabled channel.
- Every delivered packet has its own data in order, and the packets of a
  channel leave in arrival order.
- No good packet is discarded or finds no page. A good packet is one whose
  words were all inside the credit, within ``M`` and at least its ``mw(c)``.
- The completion queue is never full at a close.
- The source never holds more than is counted: per channel against
  ``credit(c)`` + ``replaced(c)``, and for the port against the exposure,
  counting older credits at one word a cycle. No word inside the credit
  finds its counts at 0.
- The words that the sources may still send fit the free pages, and the
  descriptors that they may still bring, at least ``MW`` words each besides
  the open packets, fit the free entries.
- ``replaced(c)`` is above 0 only while ``window(c)`` runs.
- A word or state that a rule does not expect stops the run with an error.
- No deadlock: from every state every open packet can complete. Where writes
  are modelled they stop once the source drains, and it then sends only the
  words of open packets, since a disabling write would otherwise close a
  stuck packet.

Rumur checks liveness only when no other error was found, and a missed cover
is an error, so every run also fails if one of its covers is not reached
(credit refused by the queue, a claim, a last packet given credit, a parked
packet and its offer, a short packet freed, the queue at its booked limit,
and per switch the ring, the dropped pass, a waiting lowering and its effect,
a waiting enable, a refused offer and a turn that ends). The pages5 run has
its covers off.

Each check was seen to fail on a broken copy of the model. The entry copies
count the word of the same edge in the pool test, since otherwise the first
counterexample below comes first:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken rule
     - Caught by
   * - A short packet's page is not marked free at the input
     - every page free or in exactly one chain
   * - The allocator grants the first page, free or not
     - grant of a page that is not free
   * - The reader does not lower the channel's page count
     - page count per channel
   * - A short packet freed at the input stays outstanding
     - outstanding packets accounted
   * - A close leaves its channel OPEN
     - admission matches the context
   * - A disabling write leaves the packet open (config)
     - admission matches the context
   * - Every page records word index 0
     - page holds another packet's data
   * - The reader takes the newest descriptor
     - packets of a channel out of order
   * - An EOP closes its packet as discarded
     - good packet discarded
   * - A booking drops the rest of the last credit
     - source holds no more than counted
   * - The window term keeps a margin of 4 cycles
     - source holds no more than counted
   * - ``replaced(c)`` is not cleared when ``window(c)`` reaches 0
     - replaced only inside the window
   * - The booked entries leave out m (mixed, word counted)
     - descriptors the sources may bring find their entries
   * - The pool test takes the queue as 3 entries deeper (queue 4, both
       channels at 1 word, descriptor check off)
     - completion queue full at a close
   * - TAPER has no status after its second hungry word
     - no status for the admission state (an unexpected state)
   * - TAPER's last packet never gets credit (1 channel, covers off)
     - open packets complete

Some broken copies were not caught: a claim not counted by the other
channels' pool tests (3,193,014 states), no ring in the dip run, and, at 7
pages and ``MW`` 2, entries that leave out ``m`` or the open packets. A
lowering that does not wait for the port bound and a packet judged by the
channel's present ``mw(c)`` were undecided at 4 minutes with 2 channels.

Runs
~~~~

``make model`` runs the base, ``make -k model-credit-runs`` the switches
that finish, and ``make model-credit-long`` the two that did not (config and
lower). All build with 4 threads, Rumur 2025.02.02 and ``-O2 -mcx16``, and the
credit runs with scalarset schedules off, which halves their time but lets
page names change from step to step in a trace. A failing run stops at a state
count that varies between runs with 4 threads (mixed at 4,190 and 17,745,
rogue at 525,904 and 552,105). Runs were stopped at 300 s.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 10 22

   * - Run
     - Change from the base
     - States
     - Time
     - Result
   * - base
     - none (``make model``)
     - 3,124,722
     - 272 s (288 s in ``make model`` on main with three other jobs running)
     - No error found
   * - mixed
     - channel 1 at a minimum of 1 word, queue 6, ``QUEUE_HIGH`` 4
     - 17,745
     - 1 s
     - Failed: words the sources may send find their pages (first counterexample)
   * - rogue
     - channel 1 sends beyond its credit
     - 525,904
     - 25 s
     - Failed: words the sources may send find their pages (second counterexample)
   * - pages5
     - 5 pages, covers off
     - 13,160
     - 1 s
     - Failed: open packets complete (third counterexample)
   * - dip
     - 1 channel, 4 pages, queue 3, ``QUEUE_HIGH`` 1, framing and DIP-2 words, line errors, ring
     - 7,416
     - 0 s
     - No error found
   * - mixed, word counted
     - as mixed, with ``WORD_TESTED``
     - over 5,700,000
     - 300 s
     - Undecided: stopped, no error until then
   * - config
     - disabling and enabling writes to channel 0, safety only
     - over 4,470,000
     - 300 s
     - Undecided: stopped
   * - config1
     - the same with liveness, 1 channel, 4 pages, queue 3, ``QUEUE_HIGH`` 1
     - 16,250
     - 1 s
     - No error found
   * - lower
     - channel 0's minimum lowered to 1 word during traffic
     - over 4,090,000
     - 300 s
     - Undecided: stopped
   * - lower1
     - the same, 1 channel, 4 pages, queue 4, ``QUEUE_HIGH`` 2, the word of the edge counted in the pool test
     - 15,285
     - 1 s
     - No error found

The base passes the tenth version as written, at ``MW`` 2. The same rules
fail at ``MW`` 1 (mixed) and under a rogue source, and the 5-page case of row
107 still deadlocks. The config and lower runs did not finish with 2 channels,
so the writes are decided only with 1 channel, where the port bound, the
pointer and ``MW`` over two channels do not arise. The lower1 run counts the
word of the same edge in the pool test, since without it the first
counterexample comes first.

Counterexamples
~~~~~~~~~~~~~~~

``make -k model-credit-runs`` leaves each failing run's trace in the build
folder (``credit-mixed.log.run``, ``credit-rogue.log.run`` and
``credit-pages5.log.run``). The first two are findings against the tenth
version, the third is row 107 of the design review again.

Word of a replaced credit on a reloading edge (mixed run)
"""""""""""""""""""""""""""""""""""""""""""""""""""""""""

A word taken from ``replaced(c)`` on the edge of a booking that reloads the
port window does not lower the exposure, since the window term is set back to
``HOLD_CYCLES`` - 3 on the same edge, yet the word takes a page. The pool test
of that booking counted the word in the exposure before and after, so the
bookings then exceed the free pages by one, and the words that the sources can
really send need one page more than is free. The trace:

#. Both channels are offered, booked once, and their offers lapse with no
   word, so both are in TAPER. Each opens a 2-word packet with the credit it
   holds, which becomes its last packet, and completes it on a second credit.
   Both packets are queued and the reader stops.
#. Each channel then books its first hungry word. Channel 1 books its second
   hungry word while its source still holds its first, so one word moves to
   ``replaced(1)`` and the port window is loaded.
#. In the next cycle channel 1 sends a 1-word packet on the credit it still
   holds. The word is taken from ``replaced(1)``, and on the same edge
   channel 0 books its second hungry word, which moves channel 0's word to
   ``replaced(0)`` and loads the port window again. The pool test passed with
   3 free pages and an exposure of 3 before and after.
#. After the edge 2 pages are free, and the sources can still send 3 words:
   channel 0 one of its old credit and one of its new, channel 1 one of its
   new. With the reader stopped the third word finds no page.

The same fault shows with one channel whose own old word arrives on the edge
of its second hungry booking (lower1 without the counted word, after 3,258
states). The model's switch ``WORD_TESTED`` makes the pool test count one more
page and entry when the word of the same edge is taken from ``replaced(c)``.
The lower1 run passes with it, and the mixed run with it found no error in
5,700,000 states and was stopped at 300 s, undecided. The base passes without
it, because at ``MW`` 2 with a queue of 5 the entries refuse such bookings
first.

Bench case for short_packets, ``np_ready`` low: two channels listed next to
each other in ``CALENDAR``, the second with a minimum length of 16 bytes. Let
both taper with their last packets queued. In the pass of their hungry words,
let the source hold the first hungry credit of the second channel unsent and
send one 16-byte packet on it in the cycle whose edge books the first
channel's second hungry word, so that it arrives as that word is booked, then
send every word of credit both channels hold. Fill the pool beforehand so that
the booking is made with as many free pages as the exposure. Every packet must
be delivered, and the probe of free pages against the pages booked must hold.

Rogue words taken from replaced(c) (rogue run)
""""""""""""""""""""""""""""""""""""""""""""""

``replaced(c)`` of a booked channel whose source does not spend its credit
grows at every booking (3 words here), while the exposure counts at most
``window`` - 3 of it. Its words taken from ``replaced(c)`` in the last 3 cycles
of its window, or beyond the window term, take pages that nothing booked for
them. The trace:

#. Both channels are offered and each opens a 2-word packet, channel 1's
   first word already beyond its source's credit. Channel 1 is booked in each
   slot while its source holds what it has, so ``replaced(1)`` climbs to 3.
   Both packets complete and are queued, and the reader stops.
#. Channel 1 opens another packet on its credit, then completes it and opens
   a third with two words beyond its credit. Each is taken from
   ``replaced(1)`` or ``credit(1)``, so none is dropped, and each takes a page.
#. No page is left, while channel 0's source still holds the word that was
   booked for it, so the rogue has taken a page booked for another channel,
   which the change's section Guarantee, Outside the guarantee, rules out.

A fix to try is to take a word from ``replaced(c)`` only while ``window(c)``
is above 3, when an honest source's older words have all arrived, and from
``credit(c)`` after that, or drop it. The model does not have it.

Bench case for beyond_credit: one channel listed in every slot and offered,
its source holding its credit unsent for a window so that ``replaced(c)``
saturates, another channel holding a credit, and the pool filled to the
exposure with ``np_ready`` low. The rogue source then sends a burst beyond its
credit. The other channel's packet must lose nothing.

Parked packet behind a refused channel (pages5 run)
"""""""""""""""""""""""""""""""""""""""""""""""""""

With 5 pages the settings rule (7 pages) is not met. Channel 0 is offered, its
turn ends while channel 1 waits, and it sends its last packet and a packet on
its hungry words. Channel 1 is then offered, sends a 1-word packet, and its
turn ends while channel 0 waits. It sends a 2-word packet on its hungry words
and opens another with its last word, so it goes to IDLE with the packet
parked. The pointer waits on channel 0, which is clean and which the port
bound refuses beside the dirty channel 1 (3 + 3 + 1 pages of 5), so channel 1
is never offered and its packet never completes. The tenth version leaves the
case to its settings rule, as the design review does for row 107.

Bench case outside the settings rule: two channels whose port bound holds one
booked channel but not one booked beside one dirty, for example through the
maximum length. Let channel 1 taper with a 2-word packet opened on its last
word of credit while channel 0 is eligible. The bench expects the packet to
stay open, and the run documents the limit.

Left out
~~~~~~~~

- Core reset, channels at or above ``CHANNELS``, calendars other than one
  slot per channel, and register writes other than disabling and enabling
  one channel and lowering one channel's minimum. ``CREDIT``,
  ``STATUS_TIMING``, ``QUEUE_HIGH`` and maximum-length writes are not made.
- Pages of more than one word, minimum words of 4, abort, DIP-4 and
  statistics. A minimum length equals ``mw(c)`` words, and the mark policy is
  an ``mw(c)`` of 1.
- The pacing of offers, the reader's rate (it takes a whole packet in a step)
  and the RTL's bookings taken an edge late. The turn timer, the offer
  timer and the 32 passes of the ring are abstracted: a turn may end on any
  edge on which a channel waits, an offer lapses at any time after its first
  booking, and a ring may fall due at any time.
- In the base: the framing and DIP-2 words of a pass, the ring, SOPs inside
  the source's own packet and packets over the maximum. The ring and the
  pass words are checked only in the dip run, which has one channel, and
  the interrupting SOP and over-length packets are in no run that finished
  (the third version's model had them in its base).
- With 2 channels inside the settings rule the port bound never refuses an
  offer, so turns end only while a lowering waits (lower run) or outside the
  rule (pages5). Claims between three or more channels, the calendar of
  design review row 118 and the three booked channels of row 116 need 3
  channels, which were not run.
- Liveness in the config run, and the raise of a written minimum back to its
  old value.

Decisions for the model
~~~~~~~~~~~~~~~~~~~~~~~

These were needed to write the model and are not settled by the text of the
change:

#. The code of a slot is decided before the word of the cycle is taken from
   the counts, and that word takes its page and entry on the same edge as the
   booking, so ``LOOP`` is L + 1 and the window term keeps the margin of 3.
   The change splits the word over two edges, with the booking passed to it.
#. A parked packet is counted at the smaller of ``W`` and ``M`` pages in
   ``Pd``. The text's ``W`` / 4 assumes 4 words a page.
#. With no channel counted ``MW`` is the largest minimum words in use (2),
   the model's counterpart of the text's 4.
#. Every close at the input of a packet shorter than its ``mw(c)`` frees its
   page there, whether at its EOP, an early discard, an interrupting SOP or a
   word beyond the credit. The text names only packets that close at the
   input.
#. A lowering of ``MW`` tests the port bound against the queue less the entry
   kept back, as an offer does. The text says only that the bound holds.
#. A claim's entries are its rise recomputed on every edge for a whole
   ``MAXBURST1`` credit, its pages ``MAXBURST1``. A hungry word does not
   claim.
#. A written value that would lower ``MW`` on a channel that is clean or
   disabled takes effect at once. The lowering comes with the offer, ring or
   enable that brings the channel into ``MW``, and waits then.
#. The text's figure of pages booked and pages held (at most 128) and its
   booked entries are not checked. They are upper bounds, and a word of a new
   credit that is taken from ``replaced(c)`` after the window term has closed
   leaves a stale ``credit(c)`` and takes a page, so the figure passes the
   pool without any word being at risk (an early version of the model failed
   on it this way). The model checks what the sources may still send
   against the free pages and entries instead.
#. A stale count never clears, since counts fall only by words. A channel
   whose source spent its credit under ``replaced(c)`` therefore stays dirty
   for good, which the settings rule has to allow for.
