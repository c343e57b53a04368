Interface specification
=======================

Algoma-S4RX receives the words of four SPI-4.2 ports, rebuilds each channel's
packets in a shared page store and sends whole packets to the NP core. Each
port is served by one copy of the partition ``s4rx_port``. The top ``s4rx``
places four of them (``u_port0`` to ``u_port3``), adds the AHB-Lite slave and
the statistics engine, and connects the PHY, FIFO status and NP ports of each
partition straight to the top's ports.

This document states what is seen at the ports and registers of both levels.
Unless a section says otherwise, every rule holds at the top ports, so the
top-level testbench can check it. ``CHANNELS`` is the number of channel
contexts per port: 8 in this design, set from the trial synthesis (8 to 24
are allowed). ``SLOTS`` is 16, or
``CHANNELS`` when it is above 16.


Ports
-----

Every signal in the core domain is sampled on the rising edge of ``core_clk``
(118 MHz, 8.474 ns). The AHB signals use ``fab_clk`` (100 MHz, asynchronous to
``core_clk``). In shift mode both clocks run at 25 MHz.

Top ``s4rx``
~~~~~~~~~~~~

N is 0 to 3. The ``phyN_*``, ``fsN_stat`` and ``npN_*`` ports have the meaning
of the partition pins of the same name below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``phyN_valid``
     - in
     - 1
     - core
     - A word is present
   * - ``phyN_data``
     - in
     - 128
     - core
     - Word data, 16 bytes
   * - ``phyN_chan``
     - in
     - 5
     - core
     - Channel of the word
   * - ``phyN_sop``, ``phyN_eop``
     - in
     - 1 each
     - core
     - First and last word of a packet
   * - ``phyN_bytes``
     - in
     - 4
     - core
     - Valid bytes of an EOP word, 0 means 16
   * - ``phyN_abort``
     - in
     - 1
     - core
     - Packet aborted by the source (EOP word only)
   * - ``phyN_dip4_err``
     - in
     - 1
     - core
     - DIP-4 error found by the PHY on this word
   * - ``fsN_stat``
     - out
     - 2
     - core
     - FIFO status stream to the PHY
   * - ``npN_valid``
     - out
     - 1
     - core
     - A packet word is offered
   * - ``npN_data``
     - out
     - 128
     - core
     - Word data
   * - ``npN_chan``
     - out
     - 5
     - core
     - Channel of the packet
   * - ``npN_sop``, ``npN_eop``
     - out
     - 1 each
     - core
     - First and last word of the packet
   * - ``npN_bytes``
     - out
     - 4
     - core
     - Valid bytes of the EOP word, 0 means 16, 0 on other words
   * - ``npN_mark``
     - out
     - 1
     - core
     - The packet failed the policer and is delivered marked
   * - ``npN_ready``
     - in
     - 1
     - core
     - The NP core takes the offered word
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - fab
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - Write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     - Transfer size, only 3'b010 (word) is allowed
   * - ``ahb_hburst``, ``ahb_hprot``
     - in
     - 3, 4
     - fab
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - Previous transfer on the bus has finished
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - This slave's transfer has finished
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 1 for ERROR
   * - ``core_clk``, ``fab_clk``
     - in
     - 1 each
     - 
     - Core and fabric clocks
   * - ``core_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - async
     - Resets of the two domains, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - shift
     - Chains 0 to 15 are the partitions' (port N uses bits 4N+3 to 4N),
       16 to 18 the top's core domain, 19 the fabric domain

Clock gating at the top
^^^^^^^^^^^^^^^^^^^^^^^

The statistics engine, each port's band stages, the core side of the AHB
crossing and the AHB slave have their clocks stopped while they have no
work. Nothing of this is visible at the ports. Every AHB transfer is taken in
the cycle it is presented, and ``ahb_hreadyout``, ``ahb_hresp``, the wait
states, the ERROR cases, the counter values and the reset timing are as this
document states them with or without the gating. ``scan_en`` at 1 clocks
every register.

Partition ``s4rx_port``
~~~~~~~~~~~~~~~~~~~~~~~

All pins use ``core_clk``. Every output comes straight from a register, except
``scan_out``, and every input is registered before use.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Reset, active low, released synchronously by the top's band stages
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan. ``scan_out`` is tied low in the RTL and driven by the chains
       stitched in the layout
   * - ``phy_valid``, ``phy_data``, ``phy_chan``, ``phy_sop``, ``phy_eop``,
       ``phy_bytes``, ``phy_abort``, ``phy_dip4_err``
     - in
     - 1, 128, 5, 1, 1, 4, 1, 1
     - PHY word and sideband, as at the top
   * - ``fs_stat``
     - out
     - 2
     - FIFO status stream
   * - ``np_valid``, ``np_data``, ``np_chan``, ``np_sop``, ``np_eop``,
       ``np_bytes``, ``np_mark``
     - out
     - 1, 128, 5, 1, 1, 4, 1
     - Packet word to the NP core, as at the top
   * - ``np_ready``
     - in
     - 1
     - The NP core takes the word
   * - ``cfg_req``
     - in
     - 1
     - One-cycle request pulse, one access outstanding at a time
   * - ``cfg_wr``
     - in
     - 1
     - 1 for a write, valid with ``cfg_req``
   * - ``cfg_addr``
     - in
     - 10
     - Word index in the port register window, valid with ``cfg_req``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data, valid with ``cfg_req``
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle pulse 1 to 4 cycles after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack``
   * - ``st_valid``
     - out
     - 1
     - One statistics event this cycle
   * - ``st_chan``
     - out
     - 5
     - Channel of the event
   * - ``st_discard``
     - out
     - 1
     - 0 for a good event, 1 for a discard event
   * - ``st_count``
     - out
     - 8
     - Packets (good event) or discards (discard event)
   * - ``st_bytes``
     - out
     - 20
     - Bytes of the good packets, 0 in a discard event
   * - ``st_credit``
     - in
     - 1
     - Adds one event credit for each cycle it is high

Clock gating in the partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each unit of the partition has its clock stopped while it has no work, and
only the FIFO status (its calendar and offer timing) and the register that
samples ``phy_valid`` run on every cycle.
No cycle is lost. A PHY word is taken on the edge that samples ``phy_valid``,
``cfg_req`` and ``st_credit`` on the edge that samples them, and ``np_ready``
on every edge while ``np_valid`` is 1, so every latency, rate and register
timing in this document holds unchanged, the first word after any idle time
included. ``PORT_INFO`` reads the same free pages and queue occupancy. The
one change of behaviour is that the offer pointer of the FIFO status stays
where it is while no channel is eligible (see Admission states). ``scan_en``
at 1 clocks every register.


Words and packets
-----------------

A word is taken in every cycle in which ``phy_valid`` is 1. The other inputs
are ignored when it is 0. A word that is not an EOP carries 16 bytes.
``phy_bytes`` and ``phy_abort`` count only on an EOP word. ``phy_dip4_err`` on
any word of a packet marks the packet as failed with an EOP error. A word with
both SOP and EOP is a one-word packet.

The packet length is the sum of its words' bytes and has 14 bits. The store
holds 128 pages of 64 bytes (four words). A packet takes a new page at its
first word and at every fifth, ninth and so on, and the pages are chained.

Packets leave in the order their descriptors enter the completion queue.
That is the order of their EOPs, except that a descriptor that had to wait as
pending (see below) leaves after the ones queued before it. Each packet leaves
as one run of words with no word of another packet between them.

``np_data`` carries every stored word as it was received, all 128
bits of the EOP word included. Byte 0 of a word, the first on the line, is in
bits 127 to 120, so the valid bytes of an EOP word are its most significant
ones. ``np_bytes`` on the EOP word is the length mod 16, with 0 meaning 16.
``np_mark`` is 1 on every word of a marked packet.

Policer
~~~~~~~

Each channel has a minimum and a maximum length and a policy. A packet fails
when one of these holds:

- its length is below the minimum, read at EOP,
- its running length has passed the maximum at some word, where each word is
  compared with the maximum in force in the cycle it is handled,
- its EOP word has ``phy_abort`` set,
- one of its words had ``phy_dip4_err`` set,
- an SOP of its channel arrived while it was open (EOP error).

Under the discard policy a failed packet is freed with no output and counted
as a discard. Under the mark policy it is delivered with ``np_mark`` set and
counted as a good packet. The policy is read at EOP, except for the early
discard of an over-length packet.

Under the discard policy a packet whose running length passes the maximum
takes no more pages. It is queued as discarded at once and its remaining
words are dropped up to its EOP. Under the mark policy it keeps storing to
EOP and is delivered marked. Note that such a packet can take pages that the
admission scheme reserved for other channels, so a channel that may receive
over-length packets should use the discard policy.

A minimum above the maximum makes every packet of the channel fail.

Drops
~~~~~

A dropped packet gives no output and takes no page. Its words are dropped up
to its EOP and it is counted once as a discard of its channel. An SOP always
starts a new packet, judged as any SOP, also while the words of a dropped or
early-discarded packet of its channel are being dropped.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Outcome
   * - Channel disabled at its SOP
     - Dropped, one discard
   * - Channel holds a pending descriptor at its SOP
     - Dropped, one discard
   * - No free page at its SOP
     - Dropped, one discard
   * - SOP on a channel with no reservation (IDLE, see FIFO status) that
       the pool of pages or queue entries cannot hold
     - Dropped, one discard
   * - No free page later in the packet
     - Queued as discarded at once, rest dropped to EOP, one discard
   * - SOP while the channel has an open packet
     - The open packet closes as failed. The new packet is dropped to its
       EOP, one discard
   * - Channel at or above ``CHANNELS``
     - Dropped, not counted
   * - SOP on an OFFERED or HOLD channel in either of the two cycles
       after a one-word packet of that channel was taken
     - Dropped, one discard
   * - Word of a channel with no open or dropped packet and no SOP
     - Dropped, not counted

An SOP inside an open packet never completes two descriptors in one cycle,
even when it is a one-word packet. The open packet's length is that of its
words before the SOP, and under the mark policy its last word is the word
before the SOP. A packet longer than the free pool (8,192 bytes) always runs
out of pages and is discarded, so no stored packet reaches the 14-bit limit.


Completion queue and reader
---------------------------

The open packet's descriptor (head page, length, channel and verdict) lives
in its channel's context. At EOP, or at an early discard, it is written to a
32-entry completion queue, and the reader takes descriptors in that order.
The queue takes one descriptor per cycle. A new one goes first, else one
pending descriptor, chosen round-robin among the channels that hold one.

An EOP that finds the queue full leaves its descriptor pending in the
channel's context. The channel then reports satisfied and its later packets
are dropped, one discard each, until the descriptor is queued. No descriptor
is ever lost. Because every admitted packet holds a queue entry (see
Admission states), only a packet started against the source requirements
can find the queue full. A packet closed by a disabling write in a cycle in
which another descriptor is written also waits as pending until the queue
takes it, and its entry stays counted as reserved meanwhile.

The reader streams a good or marked packet through a skid buffer that covers
its read pipeline, so ``np_ready`` low never loses a word. While ``np_valid``
is 1 and ``np_ready`` is 0, every ``np_*`` output holds its value, and while
``np_valid`` is 0 the other ``np_*`` outputs keep the last word sent. A core
reset clears ``np_chan``, ``np_sop``, ``np_eop``, ``np_bytes`` and ``np_mark``
to 0, and ``np_data`` is then free until the first word. A
discarded packet frees one page per cycle with no output. A page is freed once
its last read is issued. The reader does not start a descriptor whose
channel's statistics deltas are near full (see Statistics) and waits for it
in queue order.

Latency and rate, with ``np_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Descriptor visible to the reader
     - No earlier than the edge that writes its last word and link entry
   * - Dequeue to first ``np_valid``
     - At most 6 cycles
   * - EOP word sampled at the pins to its packet's first ``np_valid``,
       reader idle and queue empty
     - At most 9 cycles
   * - Between two packets read back to back
     - No idle cycle
   * - Discarded packet
     - One cycle per page, no output


FIFO status
-----------

The store is shared by all channels and works store-and-forward, so the
status admits packets against the pool. The channel's own page count only
sets starving or hungry.

Admission states
~~~~~~~~~~~~~~~~

``maxpages(c)`` is the channel's maximum length divided by 64 and rounded up,
and at most 128. Each channel has an admission state and a reservation of
pages and of one completion queue entry. Every packet needs one queue entry
for its descriptor, whatever its length, so the queue is reserved like the
pages and a short packet behind a stalled NP core finds its entry as a long
one finds its pages.

The pool test below always covers both resources:

- pages: the free pages, less every channel's page reservation and less the
  page reservations still in flight, hold the pages asked for,
- queue: the 32 entries, less the entries committed and the entries in
  flight, hold one more entry.

Both queue terms are taken from the registers of the cycle in which the test
is made. The entries committed are

  committed = Q + D + R

where Q is the number of descriptors in the queue, D is 1 while a descriptor
is being written into it, and R is the number of channels that are OFFERED,
OPEN or HOLD or hold a pending descriptor. A channel whose close is seen in
this cycle is left out of R, because its entry is then the descriptor being
written, or the queued one of a one-word packet. The entries in flight are
one each for:

- an SOP without a reservation that may be admitted in this cycle,
- an SOP without a reservation admitted in the cycle before,
- a close in this cycle that may go back to OFFERED,
- an offer that may be made in this cycle.

An SOP judged without a reservation also keeps back one entry for a close in
the next cycle that goes back to OFFERED on its promise. Every offer, close
back to OFFERED, promise and SOP without a reservation therefore finds a free
entry, and committed never exceeds 32.

.. list-table::
   :header-rows: 1
   :widths: 12 22 16 50

   * - State
     - Pages reserved
     - Queue entries
     - Left by
   * - IDLE
     - 0
     - 0
     - OFFERED at an offer. OPEN at an SOP that passes the pool test
   * - OFFERED
     - ``maxpages``
     - 1
     - OPEN at an SOP. HOLD after ``OFFER_CYCLES`` cycles without an SOP, or
       when the queue reaches ``QUEUE_HIGH``
   * - OPEN
     - ``maxpages`` less the pages its open packet holds, not below 0
     - 1
     - OFFERED or IDLE when the packet closes
   * - HOLD
     - ``maxpages``
     - 1
     - OPEN at an SOP, IDLE after ``HOLD_CYCLES`` cycles

OFFERED lasts ``OFFER_CYCLES`` cycles and HOLD lasts ``HOLD_CYCLES`` cycles,
counted from the edge that enters the state, and a value of 0 gives one
cycle. HOLD is entered only from OFFERED, so every reservation was granted
by a pool test. An OPEN channel's entry is the one its descriptor takes at the close.
Queued descriptors, the descriptor being written and reserved entries
together never exceed 32, so a packet admitted through the pool test always
finds a queue entry at its EOP.

Offers. A pointer visits the channels in turn. A channel is eligible when it
is IDLE, enabled, and has neither a pending descriptor nor an open packet. The
pointer stops on the first eligible channel it reaches and stays there until
that channel is offered or stops being eligible. While no channel is eligible
the pointer stays where it is. The channel is offered when the queue holds
fewer than ``QUEUE_HIGH`` descriptors and the pool test for ``maxpages(c)``
pages and one entry passes. At most one new offer is made in any 4 cycles.

Closes. A packet closes at its EOP, at an early discard, at an SOP that
interrupts it or at a disabling write. The channel goes back to OFFERED when
all of these hold, and to IDLE otherwise:

- the channel is enabled and has no pending descriptor,
- the queue holds fewer than ``QUEUE_HIGH`` descriptors,
- the pool test passes for the closed packet's pages and one more, which
  restores a full reservation while the closed packet waits to be read, and
  for one queue entry, since the closed packet's descriptor takes the entry
  that its reservation held,
- no channel waits at the pointer for an offer that the pool cannot hold.

The last rule makes offers rotate. Without it, channels that stream packets
back to back would take every page that is freed, and a waiting channel
would never be offered.

SOP without a reservation. An SOP on an IDLE channel opens a packet only if
the pool test passes for the reservation it needs, else the packet is dropped
whole and counted once as a discard. It is never cut short. The test asks for
one queue entry and ``M`` pages, the bitwise OR of ``maxpages`` over the
port's channels, which equals ``maxpages`` when the channels share one
maximum. Because the admission of an SOP reaches the pool only one cycle
later, the test also keeps back the pages that may go in that cycle:

- ``M`` for an SOP that may be admitted in the same cycle on another channel,
- one page for a one-word packet admitted in the cycle before,
- ``maxpages`` of the channel at the pointer, when an offer can be made in
  that cycle,
- the pages of a close in that cycle, and the pages of the largest open
  packet plus one for a close that may go back to OFFERED in the next cycle.

An SOP without a reservation is therefore always dropped when the free pages
less every reservation are below ``maxpages(c)``, or when no queue entry is
left beyond the queued descriptors and the reserved entries. It is always
admitted when the pages are at least ``2 M + W + P + 2``, where ``W`` is
``maxpages`` of the channel at the pointer and ``P`` the pages of the largest
open packet, and at least 4 entries are left. Both outcomes are possible in
between.

SOP right after its channel's EOP. The close of a packet of two or more
words is seen by the admission logic one cycle after the EOP, so an SOP of
that channel in the next cycle is judged in advance. If the close can go back
to OFFERED by the rules above, with the pool test for the packet's pages and
one more and for one queue entry, the SOP is taken on that offer and the
close does go to OFFERED. Otherwise the SOP is judged as
on an IDLE channel. Two or more cycles after the EOP the channel's new state
decides.

SOP right after a one-word packet. A one-word packet's close is seen two
cycles after it, and until then the packet has used its channel's
reservation. An SOP of that channel in either of those cycles is therefore
never taken on a reservation. On an OFFERED or HOLD channel it is dropped
whole and counted once as a discard, and on an IDLE channel it is judged as
an SOP without a reservation. A source that keeps the rules below never
sends one.

An SOP in the same cycle as a withdrawal (offer timeout, hold timeout or the
queue reaching ``QUEUE_HIGH``) goes first, so the packet moves the channel
to OPEN. A disabled channel gets no offer, and a reservation it holds lapses
with its offer and hold timers.

Fairness. The pointer never passes an eligible channel. While it waits, no
other channel is offered and every close goes to IDLE, so the other
reservations only lapse: an unused offer within ``OFFER_CYCLES +
HOLD_CYCLES + 8`` cycles, an open packet's at its close, and the pages and
queue entries of queued packets as they are read. With these bounds:

- a channel that stays eligible while the pool holds every reservation is
  offered within ``4 * CHANNELS`` cycles,
- on a port without traffic, a channel that stays eligible is offered within
  ``CHANNELS * (OFFER_CYCLES + HOLD_CYCLES + 8)`` cycles (2,624 with the
  reset values at ``CHANNELS`` = 8),
- with traffic, the wait for each channel ahead of it grows by the time its
  open packets take to close and its queued pages take to be read.

Reported status
~~~~~~~~~~~~~~~

The page count of a channel is the number of pages held by its open and
queued packets. It counts up at each grant and down at each free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Channel
     - Status
   * - At or above ``CHANNELS``, disabled, pending descriptor, IDLE or HOLD
     - Satisfied
   * - OPEN
     - Starving if the page count is below ``LOW``, else hungry
   * - OFFERED
     - Starving below ``LOW``, hungry below ``HIGH``, else satisfied

A channel with an open packet is therefore never satisfied on its own count,
and its packet can always finish.

Framing and encoding
~~~~~~~~~~~~~~~~~~~~

``fs_stat`` sends one word per cycle in passes of ``SLOTS + 2`` words: the
framing word 2'b11, then ``SLOTS`` status words in which slot s reports
channel ``CALENDAR[s]``, then the DIP-2 word. Status words are 2'b00 for
starving, 2'b01 for hungry and 2'b10 for satisfied. A status word reports its
channel's state of at most three cycles earlier.

DIP-2 is the odd diagonal parity of the pass's status words w(1) to w(N),
in the order sent, with N = ``SLOTS``. With r(x) the word x with its two bits
exchanged,

  DIP-2 = ~( r\ :sup:`N-1`\ (w(1)) ^ r\ :sup:`N-2`\ (w(2)) ^ ... ^ r(w(N-1)) ^ w(N) )

so DIP-2 bit 1 covers bit 1 of w(N), w(N-2) and so on and bit 0 of w(N-1),
w(N-3) and so on, and DIP-2 bit 0 the other bits. The framing word is not
covered. While the partition is in reset ``fs_stat`` holds
2'b11, and the first word after reset is a framing word.

Source requirements
~~~~~~~~~~~~~~~~~~~

A source loses no good packet, at any packet length and under any NP
back-pressure, and nothing deadlocks, when it keeps these rules on every
channel c:

- A status word of c that reads starving or hungry allows exactly one packet
  start (one SOP) on c. A packet starts only on such a word, and no word
  allows a second SOP.
- The word that allows an SOP left ``fs_stat`` at least 8 cycles after the
  EOP of every earlier packet of c was sampled at the PHY pins, so it shows
  the state that the last close led to. A word that leaves while a packet of
  c is open allows no SOP, also where ``CALENDAR`` lists c more than once.
- The status loop L, from a status word leaving ``fs_stat`` to an SOP started
  on it arriving at the PHY pins, is at most ``HOLD_CYCLES - SLOTS - 8``
  cycles (40 with the reset values).

The words of a started packet may follow at any rate and on any status. The
design does not report satisfied for an open packet of a compliant source, so
a source that also stops on satisfied loses nothing. The source's MaxBurst
settings do not affect correctness, only how the link is shared between
channels. Note that one SOP per status word limits a channel to one packet
per calendar slot, so a port that must carry one-word packets at one word per
cycle gives its channels more than one slot each in ``CALENDAR``.

The 8 cycles follow from the pipeline. An EOP sampled at the pins on edge 0
closes its context on edge 1, the close is seen by the admission logic on
edge 2 (edge 3 for a one-word packet, which is seen through its page grant),
the admission state changes on that edge, and a status word reports a state
of at most three cycles earlier. A word that leaves ``fs_stat`` on edge 6 or
later therefore shows OFFERED, which holds a reservation, or IDLE, which reads
satisfied, and the rule keeps two cycles of margin.

The loop bound follows from the worst case of HOLD. A channel enters HOLD and
waits up to ``SLOTS + 2`` cycles for its slot, and the status word may be
three cycles old. The source still acts on the older status for L cycles, the
SOP reaches the admission logic at most two cycles after the pins, and one
cycle is kept for the hold timer. The sum must stay within ``HOLD_CYCLES``.

With these rules every SOP finds its channel OFFERED or HOLD, so its
reservation of ``maxpages`` pages and one queue entry is in place. The packets
that one status loop can still bring after the status turns satisfied are
therefore bounded by the reservations, at most one per channel, and they fit
by construction. The queue bound is:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - Descriptors queued, being written and reserved, at any time
     - At most 32
   * - Descriptors that can wait in the queue while every channel holds a
       reservation
     - At least ``32 - CHANNELS - 3`` (21 at ``CHANNELS`` = 8)
   * - Packets a compliant source can have in flight after its channel's
       last reservation was granted
     - One per channel
   * - Descriptor of a compliant packet left pending
     - Never

Packets of a disabled channel are outside these rules. A disabling write
closes the channel's open packet, and an SOP of the channel in flight at the
write is dropped.

A source that breaks the first or second rule can lose a packet whole. It may,
for example, start a packet on the hungry status of an open packet after that
packet's close has moved the channel to IDLE. That SOP is judged as one
without a reservation, and a packet that the pool or the queue cannot hold is
dropped and counted once as a discard. A source that breaks the third rule
can find a HOLD lapsed in the same way.

Two cases are not covered. A packet that passes its maximum under the mark
policy, and a raised maximum on a channel that is OFFERED, OPEN or HOLD, add
pages that no offer was checked against, so another packet may run out of
pages. Maximum lengths should be changed while the channel is disabled.

Reset values of the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reservations, not the thresholds, keep the pool and the queue from
running out. We chose the reset values as follows.

- ``HIGH`` = 8 pages is the pool's share per channel (128 / 16). An offered
  channel whose earlier packets still hold that much is satisfied, so a
  channel read slowly does not take the offers of the others.
- ``LOW`` = 2 pages (128 bytes, a MaxBurst1 of 8 blocks). A channel holding
  less than that is starving.
- ``HOLD_CYCLES`` = 64 covers a status loop of 40 cycles at ``SLOTS`` = 16.
- ``OFFER_CYCLES`` = 256 lets the source serve the other 15 channels with
  bursts of up to 16 words before it starts the offered packet.
- ``QUEUE_HIGH`` = 32 sets no limit of its own. The queue entries are
  reserved, so the queue cannot overflow whatever the packet length, and a
  lower value only stops offers earlier (for example to bound the delay of
  packets behind a slow NP core).

The worst case for the queue is the shortest packet. With ``np_ready`` low,
every channel sending 16-byte packets and a maximum of at most 64 bytes (one
page), each packet takes one page and one entry, so the queue runs out long
before the 128 pages. Every close then
needs one new entry to go back to OFFERED. Once the queued descriptors, the
descriptor being written, the reserved entries and the keep-back reach 32, a
closing channel goes to IDLE and every status word of it that leaves
``fs_stat`` from 6 cycles after its EOP was sampled reads satisfied.
A compliant source starts nothing more on it, and every packet already
started holds its reservation. No packet is dropped, and the queue fills to
at most 32 descriptors. When ``np_ready`` rises the reader empties the queue,
entries return to the pool, and offers resume in pointer order. With the
reset maximum of 1,518 bytes (24 pages) the pages run out first, after fewer
than eight queued packets, and the same holds for them.

Traffic the store sustains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and the reader each move one word per cycle whatever the packet
length. The length limits how many channels can be open at once. When a
packet closes and its channel is to be offered again at once, the pool must
hold the other open channels' reservations, the closed packet while it waits
to be read, and the new reservation. For n channels with equal ``maxpages``
m and q pages waiting to be read this needs (n - 1) m + q + m <= 128.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Traffic
     - m
     - Result
   * - 16 channels, packets up to 448 bytes
     - 7
     - 16 x 7 = 112 pages, leaving 16 pages (about two packets) waiting to
       be read. 512-byte packets (m = 8) would leave none
   * - 1,518-byte packets
     - 24
     - Five reservations fit (120 pages). While the reader holds one full
       packet, four channels are open and the fifth waits at the pointer
   * - 8 channels, 16-byte packets, loop of 1 cycle
     - 1
     - One start per channel in each 18-cycle pass, 0.44 words per cycle
       (6.7 Gb/s, 52 million packets per second)
   * - 8 channels, 16-byte packets, loop of 40 cycles
     - 1
     - One start per channel in 54 cycles, 0.15 words per cycle (2.2 Gb/s)
   * - 8 channels, 64-byte packets, loop of 1 cycle
     - 1
     - One start per channel in each pass would allow 1.8 words per cycle, so
       the input's one word per cycle is the limit
   * - 8 channels, 64-byte packets, loop of 40 cycles
     - 1
     - One start per channel in 54 cycles, 0.59 words per cycle (9.0 Gb/s)

The rows for short packets follow from the source requirements, with each
channel in one slot of the reset ``CALENDAR`` (a pass of 18 cycles). After an
EOP at cycle e the next SOP of the channel needs a status word that leaves at
e + 8 or later, in the channel's slot, and arrives L cycles after that word.
With L = 40 the first such slot is three passes after the one that started
the packet, so a channel starts a packet every 54 cycles. A port that must
carry short packets faster gives each channel more slots.

The sustained workload therefore sets every channel's maximum to 448 bytes.
Queue entries do not limit this traffic while the reader keeps up, since at
most ``CHANNELS`` of the 32 are reserved at any time.


Port registers
--------------

Each port has a window of 1,024 words, reached at the partition by
``cfg_addr`` and at the top through the AHB map below. Words not listed read
0 and ignore writes, bits not listed read 0, and no access to the window is
an error. At the pins, a write applies to every PHY word sampled from the
edge after the one that samples its ``cfg_req`` (one edge before ``cfg_ack``
is sampled), and to no word sampled earlier. Seen from the AHB, every PHY
word that arrives after the write's data phase has ended sees the new value,
and a PHY word that arrives before the write's address phase sees the old
value.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 8 48

   * - Word
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x000 + c
     - ``CHAN_CTRL[c]``
     - [0] RW
     - 1
     - Enable. Words with c >= ``CHANNELS`` read 0 and ignore writes
   * - 
     - 
     - [1] RW
     - 0
     - Policy: 0 discard, 1 mark
   * - 0x020 + c
     - ``CHAN_LEN[c]``
     - [13:0] RW
     - 1
     - Minimum length in bytes. c >= ``CHANNELS`` as above
   * - 
     - 
     - [29:16] RW
     - 1518
     - Maximum length in bytes
   * - 0x040
     - ``THRESH``
     - [7:0] RW
     - 2
     - ``LOW`` in pages
   * - 
     - 
     - [15:8] RW
     - 8
     - ``HIGH`` in pages
   * - 0x041
     - ``STATUS_TIMING``
     - [9:0] RW
     - 64
     - ``HOLD_CYCLES``
   * - 
     - 
     - [25:16] RW
     - 256
     - ``OFFER_CYCLES``
   * - 0x042
     - ``QUEUE_HIGH``
     - [5:0] RW
     - 32
     - Queue occupancy at which offers stop
   * - 0x043
     - ``PORT_INFO``
     - [7:0] RO
     - ``CHANNELS``
     - ``CHANNELS`` (the parameter's value)
   * - 
     - 
     - [15:8] RO
     - 128
     - Free pages (not granted), 0 to 128
   * - 
     - 
     - [21:16] RO
     - 0
     - Queue occupancy, 0 to 32
   * - 0x060 + s
     - ``CALENDAR[s]``
     - [4:0] RW
     - s
     - Channel reported in slot s. Words with s >= ``SLOTS`` read 0

At the partition, ``cfg_ack`` follows ``cfg_req`` by 1 to 4 cycles and
``cfg_rdata`` is valid with it. A new ``cfg_req`` comes only after the
previous ``cfg_ack``.


AHB slave
---------

The slave uses ``fab_clk``, byte addresses and 32-bit word transfers. A
transfer starts when ``ahb_hsel``, ``ahb_hready`` and a NONSEQ or SEQ
``ahb_htrans`` are sampled together. IDLE and BUSY transfers get OKAY with no
wait state. Bursts are served beat by beat. ERROR is the two-cycle AHB error
response.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 46

   * - Byte address
     - Register
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 32'h5334_5258. Writes are ignored (OKAY)
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] core domain in reset, [1] counter sweep running. Writes are
       ignored (OKAY)
   * - 0x0008
     - ``SCRATCH``
     - RW
     - Reset 0, cleared only by the fabric reset
   * - 0x4000 + N x 0x1000 + 4w
     - Port N word w
     - RW
     - Port register window, w < 1024
   * - 0x8000 + N x 0x400 + c x 0x20 + k x 8 + h x 4
     - Counter
     - RO
     - Counter k of port N channel c (k: 0 packets, 1 bytes, 2 discards),
       h = 0 low word, h = 1 high word

A transfer gets ERROR when any of these holds:

- its address is outside the map, which includes counter offsets with k = 3,
- ``ahb_hsize`` is not a word, or the address is not word aligned,
- it writes a counter,
- it addresses 0x4000 to 0x8FFF while ``STATUS[0]`` is 1,
- it addresses a counter while ``STATUS[1]`` is 1.

The two ``STATUS`` flags are the same flags that decide ERROR, sampled in the
transfer's address phase. Channels at or above ``CHANNELS`` have counters that
read 0.

``ID``, ``STATUS`` and ``SCRATCH`` answer with at most one wait state and
answer while the core domain is in reset. Accesses to port registers and
counters cross to the core domain by a four-phase handshake, and
``ahb_hreadyout`` stays low until the answer returns. Every access ends
within 64 ``fab_clk`` cycles, and a testbench may treat a longer one as a
hang.


Statistics
----------

Delta counters
~~~~~~~~~~~~~~

Each partition keeps three delta counters per channel: good packets (8 bits),
good bytes (20 bits) and discards (12 bits). Good and marked packets add 1 and
their length when the reader takes their descriptor. Discarded packets add 1
to discards when the reader takes their descriptor, and dropped packets add 1
when they are dropped. The two updates can come in one cycle, on one channel
or two, and both are kept.

A drain sends one event per cycle while the partition holds a credit. It
chooses round-robin among the channels with nonzero deltas, and a channel
near overflow (packets >= 128, bytes >= 2^19 or discards >= 128) goes first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Event
     - When
     - Fields
   * - Good
     - The channel has good deltas
     - ``st_discard`` 0, ``st_count`` packets, ``st_bytes`` bytes. Both
       deltas are cleared
   * - Discard
     - Only discard deltas
     - ``st_discard`` 1, ``st_count`` the smaller of discards and 255,
       ``st_bytes`` 0. That amount is subtracted

An update in the cycle that its channel's deltas are sent is kept for the
next event. The reader waits before a descriptor whose channel has packets >=
252 or bytes > 983,043 (2^20 - 1 - 4 x 16,383, room for four of the largest
packets in flight), so no count is lost.

Credits
~~~~~~~

The partition's credit count is 0 after reset. Each ``st_valid`` spends one
and each cycle with ``st_credit`` high adds one, both in one cycle leaving it
unchanged. The top gives each port 4 credits once the counter sweep ends
(the depth of its event FIFO), and one more each time it takes an event from
that port's FIFO.

Counters
~~~~~~~~

The top keeps 64-bit counters as two 32-bit rows in two RAMs. The count RAM
row is {port, channel, kind, half} with kind 0 for packets and 1 for
discards, and the byte RAM row is {port, channel, 0, half}. A good event adds
``st_count`` to the packet counter and ``st_bytes`` to the byte counter. A
discard event adds ``st_count`` to the discard counter. A carry out of a low
row is added to the high row in a later free slot, and carries go before
events.

An AHB read of a counter goes before new events. It returns the sum of every
event and carry that entered the pipeline before it. A read of the low word
holds the high word, and a read of the same counter's high word as the next
counter access returns the held value, so the two reads give one 64-bit
value. A high-word read at any other time reads the row.

Events reach the engine later than the packets they count, so during traffic
a testbench can check that successive reads of a counter do not decrease and
stay at or below its reference. Once no PHY word has arrived for 2,000 core
cycles and the NP ports have drained, every counter equals its reference.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two words of one channel in consecutive cycles
     - Both are taken in order with no idle cycle. The second sees the
       context written by the first
   * - A page freed and a page granted in one cycle
     - Both happen. ``PORT_INFO`` free pages and the channel's page count are
       unchanged by the pair. A freed page is granted again only in a later
       cycle, and not while a read of it is outstanding
   * - Two events on one counter at distance 1, 2 or 3 cycles
     - Both are added. The same holds for a carry and an event on one high
       row
   * - AHB counter read and an event on that counter
     - The read goes first. It includes every event that entered the
       pipeline before it and no later one
   * - Low word read, then an event, then the high word read
     - The high word read returns the value held at the low read
   * - Configuration write and an open packet of that channel
     - The maximum applies from the next word handled. The minimum and the
       policy apply if in force at EOP. A disabling write closes the open
       packet as discarded, and its descriptor is queued like a pending one
   * - Disabling write and the EOP of that channel's packet near it
     - The packet is either completed or discarded, and counted once
   * - SOP inside an open packet (longer packet)
     - The open packet closes as failed and is judged by its policy. The new
       packet is dropped to its EOP, one discard
   * - SOP inside an open packet (one-word packet)
     - The same. One descriptor is written in that cycle
   * - Pending descriptor and a new EOP in one cycle
     - The new EOP is queued first. The pending descriptor waits, or the new
       one becomes pending too if the queue is full
   * - Arrival drop and reader update on one channel's deltas
     - Both are added
   * - ``st_valid`` and ``st_credit`` in one cycle
     - The credit count is unchanged
   * - SOP and a withdrawal of that channel's offer in one cycle
     - The SOP goes first, the channel is OPEN
   * - SOP in the cycle after its channel's EOP
     - Taken if the close goes back to OFFERED, else judged as an SOP
       without a reservation
   * - SOP in either of the two cycles after its channel's one-word packet
     - Dropped on an OFFERED or HOLD channel, else judged as an SOP without
       a reservation
   * - SOPs of two channels without a reservation in consecutive cycles
     - The second is judged with the first counted as admitted
   * - ``CALENDAR`` write during a pass
     - Each slot of that pass reports the old or the new channel. The next
       pass uses the new map


Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and each is
synchronized in its own domain. Assertion takes effect at once. Release
takes effect on the second or third edge of the domain's clock after the pin
rises, and the partitions leave reset two ``core_clk`` edges after the top's
core logic, because their reset passes two band stages. In ``test_mode`` each
reset follows its pin directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does alone
   * - Core
     - Clears the partitions, the band stages and the statistics engine, and
       then runs the counter sweep. PHY words are dropped and not counted,
       ``np_valid`` is low, ``fs_stat`` holds 2'b11 and ``STATUS[0]`` reads 1.
       Port register and counter accesses get ERROR. An access whose
       handshake is in flight is abandoned and gets ERROR, unless its answer
       had already crossed. Port registers return to their reset values.
       ``ID``, ``STATUS`` and ``SCRATCH`` are served as usual
   * - Fabric
     - Clears the AHB slave and ``SCRATCH``. ``ahb_hreadyout`` is low until
       the slave has left reset and is high from the third ``fab_clk`` edge
       after ``fab_rst_n`` rises (the fourth if its synchronizer resolves
       late), so a transfer presented in the first cycle after the reset ends
       waits and is then taken. ``STATUS`` reads 2'b11 until the slave has
       synchronized the core's state again, at most two cycles more, and
       core-domain accesses answer ERROR meanwhile. A handshake in flight is
       abandoned on both sides. The core side finishes or drops its half, so
       a port register write in flight may or may not take effect, and it
       takes no new request until it has seen the request line low. Traffic,
       port registers and counters are not disturbed

``ahb_hreadyout`` is held low in reset, unlike the AHB-Lite recommendation,
so that no transfer is taken by a slave still held by its synchronizer.

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - In reset and after release
   * - PHY
     - Words sampled on the first four ``core_clk`` edges after
       ``core_rst_n`` rises are dropped and not counted. Words from the sixth
       edge on are taken. The fifth can go either way
   * - NP
     - ``np_valid`` is low. ``np_ready`` is ignored
   * - FIFO status
     - 2'b11 steadily, then a framing word. Every channel starts in IDLE
       and reports satisfied until offered
   * - AHB
     - Core domain accesses get ERROR while ``STATUS[0]`` is 1. The slave
       holds ``ahb_hreadyout`` low while it is in reset

Minimum length
~~~~~~~~~~~~~~

Each reset must stay low for at least 16 cycles of each clock, which is
160 ns at the functional frequencies, and both clocks must run while it is
low. During a core reset the fabric side must see the core in reset and drop
its request, so the core side does not find a stale request when it leaves
reset. During a fabric reset the core side must see the request low and drop
its acknowledge before the fabric side's synchronizers leave reset. Both take
under 5 cycles of the other clock, and 16 cycles also cover the two
synchronizer stages and the two band stages.

Counter sweep
~~~~~~~~~~~~~

When the top's core logic leaves reset, a sweep writes 0 to all 512 rows of
both statistics RAMs in 512 cycles. ``STATUS[1]`` reads 1 from the core reset
until the sweep has ended, and counter accesses get ERROR for that time. No
credit is returned before the sweep ends, so no event is lost or added to a
row not yet cleared. ``STATUS[1]`` falls within 530 ``core_clk`` cycles plus 4
``fab_clk`` cycles after ``core_rst_n`` rises.


Throughput figure
-----------------

``port_gbps`` is the output rate of the slowest port in the sustained
workload run. For each port it is 128 bits times the number of cycles with
``np_valid`` and ``np_ready`` both high, divided by the window's length in
cycles times 8.474 ns. One word in every cycle gives 15.105 Gb/s, and the
target of 15.1 Gb/s fails at about one idle cycle in 3,000. The output idles
only while no complete packet is stored, so the figure depends on the source
and on where the window opens, and the run fixes both.

- Source. Each port gets a compliant source for its ``CHANNELS`` (8)
  channels, with 45 packets a channel of 64 to 448 bytes drawn uniformly, and
  every channel's maximum set to 448 bytes. The source sends a word in every
  cycle in which a channel has credit, in 16-byte bursts taken round-robin
  over the channels with credit. Each status pass replaces every channel's
  credit, 8 words for starving (MaxBurst1), 4 for hungry (MaxBurst2) and none
  for satisfied.
- NP side. ``np_ready`` is held low for 3 x (128 - 7 x ``CHANNELS``) = 216
  cycles after start-up, so that the store fills, and is high from then on.
- Window. It opens 20 cycles after ``np_ready`` rises, or later at the first
  cycle at which every channel of every port has delivered a packet, and it
  closes at the first cycle at which a channel of any port has no packet left
  to send, and at the latest 20,020 cycles after ``np_ready`` rises. The
  run prints its window in the log next to the line ``FIGURE port_gbps
  <value>``. In release 1.2's sign-off run it was 4,798 cycles long, from
  13,316.9 to 53,975.1 ns.
