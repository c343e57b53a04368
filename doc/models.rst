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
of CI. The credit model takes about 15 minutes on 4 threads.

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
document "Flow control by credits" in its third version, before any RTL of it
lands. It models the change's rules as they stood then: credits set by each
booking and counted at the larger MaxBurst, ``replaced(c)`` and the windows,
the exposure and the pool test, the port bound over booked and dirty
channels, turns, TAPER with its last packet, parked packets on IDLE channels,
and words beyond the credit dropped. One rule is one cycle. The source keeps
the change's source model: each status word sets its channel's credit, a
satisfied word leaves it, packets start anywhere inside it, and a word is
applied within ``LOOP`` = L + 2 cycles of its booking (one edge for
``fs_stat``, one for the word's count), so the block never knows which credit
a word was sent under. Liveness is checked by a drain: from any state the
source sends only the words of open packets, and each of them must close.

The base sizes are 2 channels, 6 pages, a queue of 5 with ``QUEUE_HIGH`` at 4,
a maximum of 2 pages (one word a page), ``MAXBURST1`` and ``MAXBURST2`` at 1,
``HOLD_CYCLES`` 4 and ``LOOP`` 2 (L = ``HOLD_CYCLES`` - 4), with SOPs inside
the source's own packet and packets one word over the maximum. There the port
bound holds one booked and one dirty channel but never two booked, so turns,
TAPER, dirty channels and parked packets are all reached, and the run fails if
any of the covers (a parked packet and its offer, a turn ending, TAPER's last
packet given credit, the bound refusing an offer, the queue at its booked
limit) is missed. Switches add line errors on the status (a pass with a wrong
DIP-2 that the source ignores, less the words it sent meanwhile), a rogue
channel that sends beyond its credit, and disabling and enabling writes.

The checks: every page is in one chain or free, only free pages are granted,
the page count of each channel follows grants and frees, the admission state
matches the context, pages and entries stay within their bookings, the queue
is never full at a close, the source never holds more than is counted, no
word inside the credit goes uncounted, every delivered packet has its own
data in order, no good packet is discarded, and the drain above. Each check
was seen to fail on a broken copy of the model (a page left free, a grant of
a page not free, the reader not lowering the count, a close that stays OPEN,
the pool test without the exposure, the queue test without open packets,
``replaced(c)`` never cleared, an early discard a word early, a lost page
index, a LIFO queue, leftover credit dropped at a booking, ``LOOP`` 5, no
queue test, TAPER without credit).

.. list-table::
   :header-rows: 1
   :widths: 22 36 16 10 16

   * - Run
     - Change from the base
     - States
     - Time
     - Result
   * - credit (``make model``)
     - none
     - 9,188,864
     - 861 s
     - No error found
   * - loop4
     - ``LOOP`` 4 (L = ``HOLD_CYCLES`` - 2), safety only
     - 6,649,930
     - 298 s
     - No error found
   * - rogue
     - a channel beyond its credit, safety only
     - 8,835,035
     - 589 s
     - No error found
   * - dip
     - line errors, ``MAXBURST1`` 2, safety only
     - 805,554
     - 32 s
     - Failed: cover "parked packet offered" not reached
   * - pages5
     - 5 pages
     - 1,986,816
     - 112 s
     - Failed: an open packet never completes
   * - config
     - disabling and enabling writes, safety only
     - 
     - over 1,500 s
     - Undecided: stopped before it ended

All runs used 4 threads. The pages5 counterexample is a finding against the
change (design review, row 107): a channel's place lapses while its source
still holds a word, so the channel is dirty; the pointer stops on the other,
clean, channel, which the port bound refuses because (``M`` + ``B``) + 2B +
``B`` is 6 pages of 5; the dirty channel's source opens a packet with its
last word, and that parked packet gets credit only at an offer that never
comes. It is the case that the settings rule of the change's fifth version
excludes, and the dip run meets it too. A switch ``PARKED_FIRST``, under
which a channel with a packet open may be offered past a refused channel
while the bound holds for it, cleared both (1,995,232 and 1,614,420 states,
no error), but parked packets can still block each other, so the change
keeps its settings rule as a limit. The model was wrong once, on loop4: a
helper invariant counted credit that the source can no longer spend, and
was narrowed.

The model leaves out core reset and channels at or above ``CHANNELS``;
calendars other than one slot per channel and register writes other than
enabling and disabling; the mark policy, abort, DIP-4 and the minimum
length, so the fourth and later versions' entry count by minimum words is
not modelled; words inside a page; the reader's rate, the pacing of offers
and the RTL's bookings in flight. The turn and offer timers may run out at
any time. It follows the third version, and the fourth to eighth versions'
changes (each code counted at its own credit, the hungry words, the claims,
inactive channels) are not in it. Liveness was not checked in the loop4,
rogue and dip runs, the config run is undecided, and 3 channels were not
tried.
