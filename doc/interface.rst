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
to its EOP and it is counted once as a discard of its channel.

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
   * - SOP on a channel that is not booked (IDLE, see FIFO status) that
       the pool of pages or queue entries cannot hold
     - Dropped, one discard
   * - No free page later in the packet
     - Queued as discarded at once, rest dropped to EOP, one discard
   * - SOP while the channel has an open packet
     - The open packet closes as failed. The new packet is dropped to its
       EOP, one discard
   * - Channel at or above ``CHANNELS``
     - Dropped, not counted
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
64-entry completion queue, and the reader takes descriptors in that order.
The queue takes one descriptor per cycle. A new one goes first, else one
pending descriptor, chosen round-robin among the channels that hold one.

An EOP that finds the queue full leaves its descriptor pending in the
channel's context. The channel then reports satisfied and its later packets
are dropped, one discard each, until the descriptor is queued. No descriptor
is ever lost. Every booked channel holds a queue entry and every word of a
credit books one (see Admission states), so only a packet sent beyond its
credit, outside the source model, can find the queue full. A packet closed by
a disabling write in a cycle in which another descriptor is written also
waits as pending until the queue takes it, and its entry stays booked
meanwhile.

The reader streams a good or marked packet through a skid buffer that covers
its read pipeline, so ``np_ready`` low never loses a word. While ``np_valid``
is 1 and ``np_ready`` is 0, every ``np_*`` output holds its value, and while
``np_valid`` is 0 the other ``np_*`` outputs keep the last word sent. A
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

The store is shared by all channels and works store-and-forward. Flow
control follows the SPI-4.2 credit rules: a starving or hungry status word
gives the source a credit of ``MAXBURST1`` or ``MAXBURST2`` blocks on its
channel, and the source may send that many words on it. The block books every
credit it gives against the page pool and the completion queue before the
word leaves ``fs_stat``, so every word that a source sends inside its credit
finds a page and, if it starts a packet, a queue entry. The channel's own page
count only chooses between starving and hungry.

Source model
~~~~~~~~~~~~

The block reads the standard's flow-control rules as follows, and its
guarantee assumes a source that keeps them on every channel c:

- A block is one word, 16 bytes, or an EOP word of any length.
- Each starving word of c that the source receives sets its credit for c to
  ``MAXBURST1`` blocks, each hungry word to ``MAXBURST2`` blocks. The credit
  is set, not added to what is left. A satisfied word leaves the credit as it
  is, so the source may still send the credit it holds.
- Every word of c that the source sends takes one block of credit, and the
  source sends on c only with credit left. Packets may start anywhere inside
  the credit, any number of them, and the channels may interleave word by
  word.
- The status loop L is at most ``HOLD_CYCLES - 4`` cycles (40 with the reset
  value). A status word that leaves ``fs_stat`` on edge t has been applied to
  the credit of every word that reaches the PHY pins on edge t + L or later.
- After a core reset the source has no credit. ``fs_stat`` holds 2'b11 during
  the reset, which the standard treats as lost status, and a source drops its
  credit then.

The standard leaves two choices open, and we take the worst case of each.
It lets a source end a burst early or keep the credit it holds across a
satisfied word. The block never assumes that credit is returned unused, and
it never assumes that a satisfied word stops the source.

Credit bookkeeping
~~~~~~~~~~~~~~~~~~

The block counts for every channel the words that its source may still send.
The code of a slot is decided on the edge before it leaves ``fs_stat``, and a
starving or hungry code is booked on that edge. For channel c:

- ``credit(c)`` is set to the credit of the word (``MAXBURST1`` or
  ``MAXBURST2``) at each booking.
- ``window(c)`` is loaded with ``HOLD_CYCLES`` at each booking and counts
  down to 0.
- A word of c at the PHY pins while ``window(c)`` is 0 takes one from
  ``credit(c)``, down to 0. Words of c that are dropped count as well, since
  they used the source's credit.

The port has one more counter, ``window``, loaded with ``HOLD_CYCLES`` at any
booking and counting down to 0. It covers the words that arrive under a credit
that a later word has replaced. Until ``window(c)`` has run out the block
cannot tell whether a word of c used the old credit or the new one, so it
takes no word from ``credit(c)`` meanwhile. The port's words in those cycles
are at most one per cycle and at most ``window`` in all, and after them every
channel's words are under its last credit. The words that the sources may
still send on a port are therefore at most

  exposure = window + sum of credit(c) over the channels

A channel is credited while ``credit(c)`` or ``window(c)`` is above 0.

Every word of the exposure may start a one-word packet, so the block books
one page and one queue entry for each. These bookings are all that keeps a
word from being lost, since no word arrives outside a credit.

Admission states
~~~~~~~~~~~~~~~~

Each channel has an admission state, which decides which channels may be
given credit. ``maxpages(c)`` is the channel's maximum length divided by 64
and rounded up, and at most 128.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - State
     - Pages booked
     - Queue entries booked
     - Left by
   * - IDLE
     - 0
     - 0
     - OFFERED at an offer. OPEN at an SOP that passes the pool test
   * - OFFERED
     - ``credit``
     - ``1 + credit``
     - OPEN at an SOP. HOLD after ``OFFER_CYCLES`` without an SOP, or when
       the queue reaches ``QUEUE_HIGH``
   * - OPEN
     - ``credit`` while credited, else ``maxpages`` less the pages its open
       packet holds, not below 0
     - ``1 + credit``
     - OFFERED, HOLD or IDLE when the packet closes
   * - HOLD
     - ``credit``
     - ``1 + credit``
     - OPEN at an SOP. IDLE once the channel is not credited

OFFERED, OPEN and HOLD are the booked states. A channel leaves them for IDLE
only when it is not credited, so no credit is outstanding on an IDLE channel.
The one entry of a booked state is for the descriptor of the channel's open
packet, whose SOP was taken from an earlier credit. An OPEN channel without
credit books the pages to finish its packet, so that words sent beyond the
credit (outside the source model) cannot take pages booked for credit. A
channel holding a pending descriptor books one entry for it. The port books
``window`` pages and ``window`` entries.

The pool test, which every booking below must pass, covers both resources:

- pages: the free pages, less every booking and less the bookings still in
  flight, hold the pages asked for,
- queue: the 64 entries, less the descriptors queued and being written, the
  entries booked and the bookings in flight, hold the entries asked for.

Both queue terms are taken from the registers of the cycle in which the test
is made. A channel whose close is seen in this cycle is left out of the
entries booked, because its entry is then the descriptor being written, or the
queued one of a one-word packet. In every cycle the pages held by stored
packets and the pages booked are at most 128, and the descriptors queued and
being written and the entries booked are at most 64.

Credit. The slot's channel is given the code of the table in Reported status
only if the pool test passes for the increase that its booking makes: the
rise of ``credit(c)`` to the new credit in pages and entries, and the rise of
``window`` to ``HOLD_CYCLES`` in pages and entries. The pages that an OPEN
channel without credit had booked for its packet are given back by the same
booking. If the test fails the slot reads satisfied and nothing is booked. A
credit goes before an offer or a close decided in the same cycle.

Port bound. Once the NP core has read every stored packet, the pages held
are those of the open packets, at most ``maxpages`` for each booked channel.
A new credit for any open packet must then fit, whatever credit the source
still holds on the other channels. The booked channels are therefore limited
so that

- ``HOLD_CYCLES`` plus the sum of ``maxpages + MAXBURST1`` over them is at
  most 128, and
- ``HOLD_CYCLES`` plus the sum of ``1 + MAXBURST1`` over them is at most 64.

An offer is made only if both still hold with the offered channel counted.
This bound sets how many channels can hold credit at once (section Reset
values).

Offers. A pointer visits the channels in turn. A channel is eligible when it
is IDLE, enabled, and has neither a pending descriptor nor an open packet. The
pointer stops on the first eligible channel it reaches and stays there until
that channel is offered or stops being eligible. While no channel is eligible
the pointer stays where it is. The channel is offered when the queue holds
fewer than ``QUEUE_HIGH`` descriptors, the pool test for one entry passes and
the port bound holds with the channel counted. At most one new offer is made
in any 4 cycles.

Closes. A packet closes at its EOP, at an early discard, at an SOP that
interrupts it or at a disabling write. The channel goes back to OFFERED when
all of these hold:

- the channel is enabled and has no pending descriptor,
- the queue holds fewer than ``QUEUE_HIGH`` descriptors,
- the pool test passes for one queue entry, since the closed packet's
  descriptor takes the entry that its state had booked,
- no channel waits at the pointer for an offer that the port bound cannot
  hold.

Otherwise a credited channel goes to HOLD and keeps its credit booked, and a
channel that is not credited goes to IDLE. The last rule makes offers rotate.
Without it, channels that stream packets back to back would stay booked, and
a waiting channel would never be offered.

SOP without a booking. A source that keeps the source model never sends on
an IDLE channel, since an IDLE channel has no credit outstanding. Such an SOP
opens a packet only if the pool test passes for one queue entry and ``M``
pages, the bitwise OR of ``maxpages`` over the port's channels, which equals
``maxpages`` when the channels share one maximum. Otherwise the packet is
dropped whole and counted once as a discard. It is never cut short. Because
the admission of an SOP reaches the pool only one cycle later, the test also
keeps back the pages that may go in that cycle:

- ``M`` for an SOP that may be admitted in the same cycle on another channel,
- one page for a one-word packet admitted in the cycle before,
- the increase of a credit booked in that cycle.

The port bound is not tested for it, so such packets can hold back the credit
of other channels' open packets until the NP core has read them.

SOP right after its channel's EOP. The close is seen by the admission logic
one cycle after the EOP, so an SOP of that channel in the next cycle is judged
in advance. On a credited channel it is taken, since the channel stays
booked through the close. On a channel that is not credited it is judged as
on an IDLE channel. Two or more cycles after the EOP the channel's new state
decides.

An SOP in the same cycle as a withdrawal (offer timeout or the queue reaching
``QUEUE_HIGH``) goes first, so the packet moves the channel to OPEN. A
disabled channel gets no offer and no credit, and reads satisfied. It stays
booked until its credit has run out, so the source may send the rest of its
credit after the channel is enabled again.

Fairness. The pointer never passes an eligible channel. While it waits, no
other channel is offered and every close goes to HOLD or IDLE, so the other
booked channels only lapse: an unused offer after ``OFFER_CYCLES``, and a
channel in HOLD once its source has sent its credit and ``window(c)`` has run
out. A source that holds credit on a channel and sends nothing keeps that
channel booked, and the pointer waits for it.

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
   * - Any, when the pool test for the credit fails
     - Satisfied

An open packet is therefore satisfied only while the pool cannot book its
next credit. The port bound makes that booking fit once the stored packets
have been read, so its packet can always finish.

Framing and encoding
~~~~~~~~~~~~~~~~~~~~

``fs_stat`` sends one word per cycle in passes of ``SLOTS + 2`` words: the
framing word 2'b11, then ``SLOTS`` status words in which slot s reports
channel ``CALENDAR[s]``, then the DIP-2 word. Status words are 2'b00 for
starving, 2'b01 for hungry and 2'b10 for satisfied. DIP-2 bit 1 is the
inverted XOR of bit 1 of the pass's ``SLOTS`` status words, and bit 0 the
inverted XOR of their bit 0. A status word reports its channel's state of at
most three cycles earlier. While the partition is in reset ``fs_stat`` holds
2'b11, and the first word after reset is a framing word.

Guarantee
~~~~~~~~~

A source that keeps the source model loses no good packet, at any packet
length from 16 bytes, under any NP back-pressure and any mix of channels, and
nothing deadlocks: a packet once open completes once the NP core reads.

- Every word it sends is inside a booked credit, so it finds a page, and a
  queue entry if it starts a packet.
- Its channels are booked while it holds credit on them, so every one of its
  descriptors finds an entry at its close, and none goes pending.
- A packet left open when the credit runs out waits for new credit. Once the
  stored packets have been read, the port bound leaves room for that credit
  whatever the source holds on the other channels.

The loop bound follows from the bookkeeping. A credit booked on edge d leaves
``fs_stat`` on edge d + 1, and is applied to every word at the pins from edge
d + 1 + L on. A word at the pins on edge e is counted on edge e + 1, and
``window(c)`` is 0 in that cycle only if e is at least d + ``HOLD_CYCLES``.
Every word taken from ``credit(c)`` was therefore sent under the last credit
when L is at most ``HOLD_CYCLES - 1``. The rule keeps 3 cycles of margin.

Outside the guarantee:

- A source that sends beyond its credit. Its words on an IDLE channel are
  judged as SOPs without a booking, and a packet that the pool or the queue
  cannot hold is dropped whole and counted once as a discard. Its words
  beyond the credit of a booked channel can take pages booked for others.
- A packet that passes its maximum under the mark policy, and a raised
  maximum on a booked channel. Their words stay inside the credit, but the
  port bound counted the old maximum, so other open packets may wait for
  credit until such a packet has been read. Maximum lengths should be
  changed while the channel is disabled and not booked.
- Raising ``MAXBURST1`` while channels are booked. Every credit is tested
  with the value in force, so no word is lost, but the port bound of the
  channels already booked was checked with the old value. Raise it while
  the port is idle.
- Packets of a disabled channel. A disabling write closes the channel's open
  packet, and its later words are dropped.

Reset values of the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bookings, not the thresholds, keep the pool and the queue from running
out. We chose the reset values as follows.

- ``HOLD_CYCLES`` = 44 covers a status loop of 40 cycles. ``window`` then
  books 44 pages and 44 queue entries while any credit is recent, and the
  queue has 64 entries so that 20 are left for stored packets and credits.
- ``MAXBURST1`` = 8 blocks (128 bytes). With the reset maximum of 1,518
  bytes (``maxpages`` 24) the port bound admits two booked channels:
  44 + 2 x (24 + 8) = 108 pages and 44 + 2 x (1 + 8) = 62 entries. One
  channel can stream while another closes, so the link is not idle while
  offers rotate. A larger value leaves one.
- ``MAXBURST2`` = 4 blocks (64 bytes). The gap between two status words of
  a channel listed in every slot is at most 3 cycles (the DIP-2 and framing
  words), so a credit of 4 keeps such a channel at one word per cycle. An
  open packet past ``LOW`` pages reads hungry, so this is the credit that
  carries long packets.
- ``HIGH`` = 8 pages is the pool's share per channel (128 / 16). An offered
  channel whose earlier packets still hold that much is satisfied, so a
  channel read slowly does not take the offers of the others.
- ``LOW`` = 2 pages. A channel holding less than that is starving and gets
  the larger credit.
- ``OFFER_CYCLES`` = 256 lets the source serve the other channels before it
  starts the offered packet.
- ``QUEUE_HIGH`` = 64 sets no limit of its own. The queue entries are
  booked, so the queue cannot overflow whatever the packet length, and a
  lower value only stops offers earlier (for example to bound the delay of
  packets behind a slow NP core).

The worst case for the queue is the shortest packet. With ``np_ready`` low
and every channel sending 16-byte packets, each word is a packet with one
page and one entry. Credits stop when the queued descriptors, the descriptor
being written and the entries booked would pass 64, and every slot then reads
satisfied. The source sends the credit it holds, every word of it finds its
booked entry, and nothing is dropped. When ``np_ready`` rises the reader
empties the queue and credits resume.

Traffic the store sustains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and the reader each move one word per cycle whatever the packet
length. A source keeps one word per cycle only while its credit covers the
loop, and the bookings of ``window`` and of every credited channel come out
of the same 128 pages and 64 entries. With the reset values:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - Result
   * - One channel in every slot, any length, ``np_ready`` high
     - One word per cycle. The port books 44 + 4 pages and 44 + 5 entries,
       which leaves 80 pages and 15 entries for stored packets
   * - Several channels, maximum 1,518 bytes
     - At most two channels are booked at once. A channel listed n times in
       a pass of ``SLOTS + 2`` cycles gets at most n credits in it, so one
       word per cycle needs the credits of the booked channels to cover the
       pass
   * - More than about 15 stored descriptors
     - Credits stop until the reader has taken descriptors, because each word
       in flight may be a packet. Short packets behind a long one cost rate
       this way, never a packet
   * - 16-byte packets, ``np_ready`` low
     - The queue fills until the bookings reach 64 entries, then every slot
       reads satisfied, with no drop

A shorter loop allows a smaller ``HOLD_CYCLES``, which leaves more pages and
entries for stored packets. The sustained workload's figures and the directed runs' rates are given with
their runs in the bench notes.


Port registers
--------------

Each port has a window of 1,024 words, reached at the partition by
``cfg_addr`` and at the top through the AHB map below. Words not listed read
0 and ignore writes, bits not listed read 0, and no access to the window is
an error. A write takes effect from the cycle after its ``cfg_ack``. Seen
from the AHB, every PHY word that arrives after the write's data phase has
ended sees the new value.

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
     - 44
     - ``HOLD_CYCLES``, the credit window
   * - 
     - 
     - [25:16] RW
     - 256
     - ``OFFER_CYCLES``
   * - 0x042
     - ``QUEUE_HIGH``
     - [6:0] RW
     - 64
     - Queue occupancy at which offers stop. Values above 64 act as 64
   * - 0x043
     - ``PORT_INFO``
     - [7:0] RO
     - 16
     - ``CHANNELS`` (the parameter's value)
   * - 
     - 
     - [15:8] RO
     - 128
     - Free pages (not granted), 0 to 128
   * - 
     - 
     - [22:16] RO
     - 0
     - Queue occupancy, 0 to 64
   * - 0x044
     - ``CREDIT``
     - [5:0] RW
     - 8
     - ``MAXBURST1``, the credit of a starving word in blocks of 16 bytes
   * - 
     - 
     - [13:8] RW
     - 4
     - ``MAXBURST2``, the credit of a hungry word. A value of 0 in either
       field gives no credit, and the word reads satisfied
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
255 or bytes > 2^20 - 1 - 16,383, so no count is lost.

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
     - Taken on a credited channel. On one that is not credited, judged as an
       SOP without a booking
   * - SOPs of two channels without a booking in consecutive cycles
     - The second is judged with the first counted as admitted
   * - A word of a channel in the cycle its credit is booked
     - The word is counted against the old credit (``window(c)`` is loaded
       on that edge, so it takes nothing from the new one)
   * - ``CREDIT`` write while channels are booked
     - Credits booked from the cycle after ``cfg_ack`` use the new values.
       Credits already booked keep theirs, and ``credit(c)`` of a channel is
       only lowered by its words. No word is lost. A raised ``MAXBURST1``
       is outside the port bound until the booked channels lapse
   * - ``STATUS_TIMING`` write while credits are booked
     - Bookings from the cycle after ``cfg_ack`` load the new
       ``HOLD_CYCLES``. Windows already running count down from the old
       value, and ``window`` is never lowered by the write. A smaller value
       shortens the loop that the next credits cover
   * - Disabling write in the middle of a credit
     - The open packet closes as discarded. The channel reads satisfied and
       gets no new credit, and its words are dropped and still taken from
       ``credit(c)``. It stays booked until the credit has run out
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
       with no credit booked and reports satisfied until offered. A source
       drops its credit while ``fs_stat`` holds 2'b11 (section Source
       model), so words from a credit given before the reset are outside the
       guarantee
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
cycles times 8.474 ns. The run states its window in the log next to the
line ``FIGURE port_gbps <value>``. The window opens after start-up, once
every channel of every port has delivered a packet, and closes before the PHY
model stops sending. One word in every cycle gives 15.105 Gb/s, and the
target of 15.1 Gb/s fails at about one idle cycle in 3,000.
