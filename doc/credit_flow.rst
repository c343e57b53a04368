Flow control by credits
=======================

Release 2.0 is to replace the one-start rule of release 1.1 (Interface
specification, section "Source requirements") with the SPI-4.2 standard's
credits, so that a standard source can run at one word per cycle and lose
nothing. This document is the change to the plan and the specification. Its
first version was reviewed before any RTL of it was written, and this version
was reviewed again. The findings of both reviews are in the design review,
section "Flow control by credits". A first implementation was tried
outside main (run record "Credit bookkeeping trial"). Main's RTL, testbench
and sign-off still follow release 1.1 until the change lands, and the last
section says what keeps it from landing.

FIFO status with credits
------------------------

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
  is, so the source may still send the credit it holds, at any later time.
- Every word of c that the source sends takes one block of credit, and the
  source sends on c only with credit left. Packets may start anywhere inside
  the credit, any number of them, and the channels may interleave word by
  word.
- The status loop L is at most ``HOLD_CYCLES - 4`` cycles (40 with the reset
  value). A status word that leaves ``fs_stat`` on edge t has been applied to
  the credit of every word that reaches the PHY pins on edge t + L or later.
- After a core reset the source has no credit. ``fs_stat`` holds 2'b11 during
  the reset, which the standard treats as lost status, and a source drops its
  credit once it has seen 2'b11 for a whole pass (``SLOTS + 2`` cycles).
- The source applies each status word as it arrives. After a pass whose
  DIP-2 is wrong it holds no more than the larger of what the pass left it
  and what it held before the pass.
- ``MAXBURST2`` is at most ``MAXBURST1``, as the standard has it. The block's
  bounds use the larger of the two, so a larger ``MAXBURST2`` loses nothing
  but costs booked channels.

The standard leaves two choices open, and we take the worst case of each. It
lets a source end a burst early and keep the credit it holds across a
satisfied word, so the block never assumes that credit is returned unused or
that a satisfied word stops the source. Nor does it say when inside the loop a
status word takes effect, so the block never knows which of two credits a word
was sent under.

Credit bookkeeping
~~~~~~~~~~~~~~~~~~

The block counts for every channel the words that its source may still send.
The code of a slot is decided on the edge before it leaves ``fs_stat``, and a
starving or hungry code is booked on that edge. For channel c it keeps:

- ``credit(c)``, the words left of the last credit,
- ``replaced(c)``, the words that credits replaced by the last one may still
  bring,
- ``window(c)``, the cycles for which such words may still arrive.

At a booking, what is left of ``credit(c)`` is added to ``replaced(c)``,
``credit(c)`` is set to the word's credit and ``window(c)`` is loaded with
``HOLD_CYCLES`` (a longer window still running is kept), and on every edge
``replaced(c)`` is cut to ``window(c)``. The rise of the exposure that a
booking makes is netted: a credit smaller than what is left lowers
``credit(c)``. ``window(c)`` then
counts down to 0. Each word of c takes one from ``replaced(c)`` while that is
above 0, and otherwise one from ``credit(c)``, since the block cannot tell
which credit it was sent under. The link brings at most one word per cycle, so
``replaced(c)`` is never above ``window(c)``, and it is 0 once the window has
run out. Words of c that are dropped count as well, since they used the
source's credit.

The port also keeps ``window``, loaded with ``HOLD_CYCLES`` at any booking and
counting down to 0. All replaced credits of the port together bring at most
``window`` words, one per cycle. The words that the sources of a port may
still send are therefore at most

  exposure = sum of credit(c) + the smaller of (sum of replaced(c)) and window

A channel has credit outstanding while ``credit(c)`` or ``replaced(c)`` is
above 0. Every word of the exposure may start a one-word packet, so the block
books one page and one queue entry for each. A word is counted at the PHY pins
one edge before it takes its page, its entry and its credit, and it is booked
for that edge as well.

The block's count is an upper bound. A source that spends its credit soon
after a booking leaves ``credit(c)`` above what it really holds, and only its
later words bring the count down. The admission states below therefore never
wait for a count to reach 0.

Admission states
~~~~~~~~~~~~~~~~

Each channel has an admission state, which decides which channels may be
given credit. OFFERED, OPEN and HOLD are the booked states, and each holds one
place under the port bound below. ``maxpages(c)`` is the channel's maximum
length divided by 64 and rounded up, and at most 128.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Meaning
     - Left by
   * - IDLE
     - No place. Reads satisfied. It may still hold up to ``MAXBURST2``
       words of credit and a packet opened with them
     - OFFERED at an offer, or OPEN if a packet is open
   * - OFFERED
     - Place held, no packet open. Reads starving or hungry
     - OPEN at an SOP. HOLD after ``OFFER_CYCLES`` without a packet, or when
       the queue reaches ``QUEUE_HIGH``
   * - OPEN
     - Place held, packet open. Reads starving or hungry
     - OFFERED or HOLD when the packet closes
   * - HOLD
     - Place held, withdrawn. Reads hungry once while ``credit(c)`` is above
       ``MAXBURST2``, then satisfied
     - OPEN at an SOP. IDLE once ``window(c)`` is 0 and ``credit(c)`` is at
       most ``MAXBURST2``, and no packet is open

The hungry word of HOLD sets the source's credit to ``MAXBURST2``, whatever it
held, unless its pass has a wrong DIP-2. Every channel that leaves a place
then holds at most ``MAXBURST2`` words of credit, real or only counted, and
the port bound can count them. The second review showed that a line error on
that pass breaks this (design review, row 51), which is open.

Bookings. Besides the exposure, each open packet books the queue entry its
descriptor takes at the close, and each pending descriptor its own. A packet
opened without credit (an SOP without a booking, below) books the pages to
finish it, ``maxpages`` less the pages it holds, until its channel is given
credit. In every cycle the pages held by stored packets and the pages booked
are at most 128, and the descriptors queued and being written and the entries
booked are at most 64.

The pool test, which every booking below must pass, covers both resources:

- pages: the free pages, less every booking and less the bookings still in
  flight, hold the pages asked for,
- queue: the 64 entries, less the descriptors queued and being written and
  the entries booked, hold the entries asked for.

The queue terms are taken from the registers of the cycle in which the test
is made. A close writes its descriptor in the cycle in which its packet stops
being open, so the entry is counted once.

Credit. The slot's channel is given the code of the table in Reported status
only if the pool test passes for the rise of the exposure that its booking
makes: the rise of ``credit(c)`` to the new credit, and the rise of the
smaller term, which is the rise of ``replaced(c)`` when the sum of
``replaced`` is the smaller and the rise of ``window`` otherwise. If the test
fails the slot reads satisfied and nothing is booked.

Port bound. Once the NP core has read every stored packet and the windows
have run out, a booked channel holds at most an open packet of ``maxpages``
pages and ``MAXBURST1`` words of credit, and any other channel at most
``MAXBURST2`` words of credit and a packet of as many pages opened with them.
A new credit of ``MAXBURST1`` for any open packet must then fit. With k booked
channels out of ``CHANNELS``, this needs

- pages: the sum of ``maxpages + MAXBURST1`` over the booked channels, plus
  (``CHANNELS`` - k) x 2 x ``MAXBURST2``, plus ``MAXBURST1``, at most 128,
- entries: k x (1 + ``MAXBURST1``), plus (``CHANNELS`` - k) x (1 +
  ``MAXBURST2``), plus ``MAXBURST1``, at most 64.

An offer is made only if both hold with the offered channel counted. This
bound sets how many channels can be booked at once (section Reset values).

Offers. A pointer visits the channels in turn. A channel is eligible when it
is IDLE, enabled and has no pending descriptor. The pointer stops on the first
eligible channel it reaches and stays there until that channel is offered or
stops being eligible. While no channel is eligible the pointer stays where it
is. The channel is offered when the queue holds fewer than ``QUEUE_HIGH``
descriptors and the port bound holds with it counted. It goes to OPEN if it
has a packet open, else to OFFERED. At most one new offer is made in any 4
cycles.

Closes. A packet of a booked channel closes at its EOP, at an early discard,
at an SOP that interrupts it or at a disabling write, and a one-word packet
closes at once. The channel goes back to OFFERED, with its offer timer
reloaded, when it is enabled, has no pending descriptor, the queue holds
fewer than ``QUEUE_HIGH`` descriptors and no channel waits at the pointer for
an offer that the port bound cannot hold. Otherwise it goes to HOLD. The last
rule makes offers rotate. Without it, channels that stream packets back to
back would keep their places, and a waiting channel would never be offered.

Packets on an IDLE channel. A source may send the credit it still holds on an
IDLE channel, at most ``MAXBURST2`` words, and open a packet with it. The
channel stays IDLE. The packet's words are booked, and it waits for an offer
to get more credit.

SOP without a booking. A source that keeps the source model sends no word on
a channel that has no credit outstanding. Such an SOP opens a packet only if
the pool test passes for one queue entry and ``M`` pages, the bitwise OR of
``maxpages`` over the port's channels, which equals ``maxpages`` when the
channels share one maximum. Otherwise the packet is dropped whole and counted
once as a discard. It is never cut short. Because the admission of an SOP
reaches the pool only one cycle later, the test also keeps back:

- ``M`` pages and one entry for an SOP that may be admitted in the same cycle
  on another channel,
- one page for a one-word packet admitted in the cycle before,
- the rise of a credit booked in that cycle, and room for the largest credit
  that the next cycle may book (``MAXBURST1`` plus ``HOLD_CYCLES``).

The port bound does not count such packets, so they can hold back the credit
of other channels' open packets until the NP core has read them.

SOP right after its channel's EOP. An SOP is taken whenever its channel has
credit outstanding, also in the cycles in which the admission logic has not
yet seen the close. Otherwise it is judged as an SOP without a booking.

An SOP in the same cycle as a withdrawal (offer timeout or the queue reaching
``QUEUE_HIGH``) goes first, so the packet moves the channel to OPEN. A channel
in HOLD also goes to OPEN at an SOP (see Fairness). A
disabled channel gets no offer and no credit and reads satisfied, except for
the one hungry word of HOLD. It keeps its place until the window has run out.

Fairness. The pointer never passes an eligible channel. While it waits, no
other channel is offered and every close goes to HOLD, so the booked channels
lapse: an unused offer after ``OFFER_CYCLES``, and a channel in HOLD
``HOLD_CYCLES`` after its last credit. A channel in HOLD that opens a packet
with the credit it still holds goes back to OPEN, since the packet must be
given credit to finish and the pool cannot park it. A source that starts its
next packet on the leftover of every credit therefore keeps its channel
booked, and offers rotate only when a booked channel's source pauses after an
EOP for the window. The port bound is what limits this: with few booked
channels (two at the reset maximum of 1,518 bytes) a source that keeps them
busy takes the whole link for them. This is no loss and no deadlock, since
every open packet still completes, but other channels get no credit until
the booked ones pause.

Reported status
~~~~~~~~~~~~~~~

The page count of a channel is the number of pages held by its open and
queued packets. It counts up at each grant and down at each free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Channel
     - Status
   * - At or above ``CHANNELS``, IDLE
     - Satisfied
   * - Disabled or pending descriptor, in OFFERED or OPEN
     - Satisfied
   * - OPEN
     - Starving if the page count is below ``LOW``, else hungry
   * - OFFERED
     - Starving below ``LOW``, hungry below ``HIGH``, else satisfied
   * - HOLD
     - Hungry while ``credit(c)`` is above ``MAXBURST2``, else satisfied
   * - Any, when the pool test for the credit fails
     - Satisfied

An open packet is therefore satisfied only while the pool cannot book its
next credit, and the port bound makes that credit fit once the stored packets
have been read.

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
- Every packet it opens is open on a channel with credit outstanding, so its
  SOP is taken, and its descriptor's entry is booked from then on. The
  completion queue is never full at its EOP and no descriptor of it goes
  pending.
- A packet left open when the credit runs out waits for new credit. Once the
  stored packets have been read and the windows have run out, the port bound
  leaves room for that credit whatever the source holds on the other
  channels, and an IDLE channel's packet gets its offer in pointer order.

The loop bound follows from the bookkeeping. A credit booked on edge d leaves
``fs_stat`` on edge d + 1 and is applied to every word at the pins from edge
d + 1 + L on. A word at the pins on edge e takes its credit on edge e + 2,
from the counts of the cycle after edge e + 1, and ``replaced(c)`` is 0 then
if e + 1 is at least d + ``HOLD_CYCLES``. Every word taken from ``credit(c)``
after the window was therefore sent under the last credit when L is at most
``HOLD_CYCLES - 2``, and the words of replaced credits, which arrive by edge
d + L, are within the window. The rule keeps 2 cycles of margin.

Outside the guarantee:

- A source that sends beyond its credit. Its SOPs on a channel without credit
  are judged as SOPs without a booking, and a packet that the pool or the
  queue cannot hold is dropped whole and counted once as a discard. Its words
  beyond the credit of a channel with credit outstanding can take pages and
  entries booked for others, and a descriptor can then find the queue full
  and wait as pending.
- A packet that passes its maximum under the mark policy, and a raised
  maximum on a booked channel. Their words stay inside the credit, but the
  port bound counted the old maximum, so other open packets may wait for
  credit until such a packet has been read. Maximum lengths should be
  changed while the channel is disabled and IDLE.
- Raising ``MAXBURST1`` or ``MAXBURST2`` while channels are booked. Every
  credit is tested with the value in force, so no word is lost, but the port
  bound of the channels already booked was checked with the old values.
  Raise them while the port is idle.
- Packets of a disabled channel. A disabling write closes the channel's open
  packet, and its later words are dropped.

Reset values of the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bookings, not the thresholds, keep the pool and the queue from running
out. We chose the reset values as follows.

- ``HOLD_CYCLES`` = 44 covers a status loop of 40 cycles. While a channel is
  given credit in every slot, its replaced credits and the port window book
  up to 44 pages and 44 queue entries, so the queue has 64 entries.
- ``MAXBURST2`` = 4 blocks (64 bytes). The gap between two status words of
  a channel listed in every slot is at most 3 cycles (the DIP-2 and framing
  words), so a credit of 4 keeps such a channel at one word per cycle. An
  open packet past ``LOW`` pages reads hungry, so this is the credit that
  carries long packets, and it is also what a withdrawn channel is left with.
- ``MAXBURST1`` = 8 blocks (128 bytes), the credit of a channel that holds
  less than ``LOW`` pages. With the reset maximum of 1,518 bytes
  (``maxpages`` 24) and ``CHANNELS`` = 8 the port bound admits two booked
  channels: 2 x 32 + 6 x 8 + 8 = 120 pages and 2 x 9 + 6 x 5 + 8 = 56
  entries. With ``MAXBURST1`` = 4 it admits three: 3 x 28 + 5 x 8 + 4 = 128
  pages and 3 x 5 + 5 x 5 + 4 = 44 entries. With a maximum of 448 bytes
  (``maxpages`` 7) the reset values admit four (4 x 15 + 4 x 8 + 8 = 100
  pages, 4 x 9 + 4 x 5 + 8 = 64 entries), and ``MAXBURST1`` = 6 admits all
  eight (8 x 13 + 6 = 110 pages, 8 x 7 + 6 = 62 entries).
- A port bound that cannot hold a single channel makes no offer at all, and
  the port carries nothing. With ``MAXBURST2`` = 4, eight channels and a
  1,518-byte maximum this happens for ``MAXBURST1`` above 14, where one
  booked channel needs 1 + 15 + 7 x 5 + 15 = 66 entries.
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
length. A source keeps one word per cycle only while the credits booked for it
cover the loop, and the exposure comes out of the same 128 pages and 64
entries as the stored packets. With the reset values:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - Result
   * - One channel in every slot, any length, ``np_ready`` high
     - One word per cycle, while no other channel waits at the pointer (the
       other channels disabled). The exposure is at most 52 words
       (``MAXBURST1`` + ``HOLD_CYCLES``), which leaves 76 pages and 11
       entries for stored packets
   * - Several channels, maximum 1,518 bytes
     - At most two channels are booked at once. A channel listed n times in
       a pass of ``SLOTS + 2`` cycles gets at most n credits in it, so two
       booked channels listed twice each, mostly hungry, get at most
       2 x 2 x 4 = 16 words per 18-cycle pass (0.89 words per cycle). With
       ``MAXBURST1`` = 4 three channels are booked and get up to 24 words
       per pass
   * - More than about 11 stored descriptors while a channel streams
     - Credits stop until the reader has taken descriptors, because each word
       in flight may be a packet. Short packets behind a long one cost rate
       this way, never a packet
   * - 16-byte packets, ``np_ready`` low
     - The queue fills until the bookings reach 64 entries, then every slot
       reads satisfied, with no drop

A shorter loop allows a smaller ``HOLD_CYCLES``, which leaves more pages and
entries for stored packets. The rates of the directed runs and the sustained
workload are given with those runs in the bench notes.


Register changes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 8 48

   * - Word
     - Register
     - Bits
     - Reset
     - Meaning
   * - 0x041
     - ``STATUS_TIMING``
     - [9:0] RW
     - 44
     - ``HOLD_CYCLES``, the credit window (was 64, the hold after a
       withdrawal)
   * - 0x042
     - ``QUEUE_HIGH``
     - [6:0] RW
     - 64
     - Queue occupancy at which offers stop. A value above 64 never stops
       them (was [5:0], reset 32)
   * - 0x043
     - ``PORT_INFO``
     - [22:16] RO
     - 0
     - Queue occupancy, 0 to 64 (was [21:16], 0 to 32)
   * - 0x044
     - ``CREDIT``
     - [5:0] RW
     - 8
     - ``MAXBURST1``, the credit of a starving word in blocks of 16 bytes.
       A value of 0 acts as 1
   * - 
     - 
     - [13:8] RW
     - 4
     - ``MAXBURST2``, the credit of a hungry word. A value of 0 acts as 1

Completion queue
----------------

The queue holds 64 descriptors. An EOP that finds the queue full still leaves
its descriptor pending in the channel's context, and the channel then reports
satisfied and drops its later packets until the descriptor is queued. Every
open packet books its entry and every word of credit books one, so only a
packet sent beyond its credit, outside the source model, can find the queue
full.

Where requests meet
-------------------

These rows replace those of the Interface specification on SOPs after an EOP
and on SOPs without a booking, and add the rest.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - SOP in the cycle after its channel's EOP
     - Taken while the channel has credit outstanding, else judged as an SOP
       without a booking
   * - SOPs of two channels without a booking in consecutive cycles
     - The second is judged with the first counted as admitted
   * - A word of a channel in the cycle its credit is booked
     - The word is taken from the counts before the booking, and what is
       left of them becomes ``replaced(c)``
   * - ``CREDIT`` write while channels are booked
     - Credits booked from the cycle after ``cfg_ack`` use the new values.
       Credits already booked keep theirs, and the counts are lowered only
       by words. No word is lost. A raised value is outside the port bound
       of the channels already booked until they lapse
   * - ``STATUS_TIMING`` write while credits are booked
     - Bookings from the cycle after ``cfg_ack`` load the new
       ``HOLD_CYCLES``. Windows already running count down from their old
       value and are never lowered by the write. A smaller value shortens
       the loop that the next credits cover
   * - ``QUEUE_HIGH`` write while the queue holds descriptors
     - From the cycle after ``cfg_ack`` offers and closes compare the queue
       with the new value. Channels already OFFERED go to HOLD at once if
       the queue holds at least the new value
   * - ``CALENDAR`` write while channels are booked
     - Outside the guarantee, since the source's copy of the calendar may
       change in another pass. Change ``CALENDAR`` only while the channels
       it touches are disabled and IDLE
   * - Disabling write in the middle of a credit
     - The open packet closes as discarded and the channel goes to HOLD. It
       gets no new credit except the one hungry word of HOLD, its words are
       dropped and still taken from its counts, and it goes to IDLE when its
       window has run out

Resets
------

After a core reset every channel is IDLE with no credit counted, and the
source has dropped its credit while ``fs_stat`` held 2'b11. The minimum core
reset of 16 cycles is shorter than the 40-cycle loop, so words that the
source sent under a credit from before the reset can still arrive after it.
They are outside the guarantee and are judged as SOPs without a booking. A
core reset of at least the loop and a pass (58 cycles at the reset values)
keeps them out, and the change is to raise the specification's minimum core
reset to that length (design review, row 57).

Verification
------------

The change is to come with these bench runs, each with zero loss and every
counter checked, besides the runs of the plan rewritten for credits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Content
   * - workload
     - Four ports, 8 channels each interleaved on 16-byte bursts with
       packets of 64 to 1,518 bytes, the PHY model a credit source,
       ``np_ready`` high and continuous AHB counter reads. Prints
       ``FIGURE port_gbps`` and ``FIGURE port_in_gbps``
   * - one_chan_64, one_chan_1518
     - One channel in every calendar slot, 64-byte or 1,518-byte packets
       back to back, the source offering one word per cycle. Prints the
       accepted rate
   * - reader_busy
     - One channel sending 64-byte packets back to back while the reader is
       busy with another channel's 1,518-byte packet
   * - short_stall
     - Every channel sending 16-byte packets with ``np_ready`` low until
       every channel reads satisfied, then released. Prints the accepted
       rate
   * - credit_edges
     - A credit across an EOP and the next SOP, a satisfied word in the
       middle of a credit, ``CREDIT`` written while idle and while traffic
       runs, a disabling write and each reset in the middle of a credit

The PHY source of the bench becomes the standard's credit source and checks
every block it sends against its credit. The message model of the page
protocol (Protocol models) takes the credit source before the RTL changes.

What keeps the change from landing
----------------------------------

- Three serious findings of the second review are open (design review, rows
  50 to 52): a channel in every slot loses most of its rate while another
  channel waits at the pointer, a line error on the hungry word of HOLD
  leaves a source more credit than is counted, and two booked channels that
  chain packets on their leftover credit keep a packet opened on an IDLE
  channel from ever completing. The guarantee as stated does not hold until
  they are fixed.

- Cost. The trial implementation (run record "Credit bookkeeping trial")
  synthesized to 24,741 cells for the partition against 16,811 for release
  1.1, 8,844 of them in the FIFO status against 3,886, and most of the rest
  in the 64-entry queue and its read multiplexer. In the locked outline that
  is a starting utilization of about 67%, against the 50% that the
  requirements set and the floorplan check's 65% limit for every region.
  The bookkeeping's sums and the queue must get cheaper, or the floorplan be
  derived anew within the locked die area, before the RTL lands.
- Rate with many channels at a 40-cycle loop. Each booked channel books its
  whole credit in queue entries, and the credits of the loop add the window,
  so the 64 entries run out before the link is full once several channels
  are booked. In the trial, eight channels of 448-byte packets at a 40-cycle
  loop reached 0.60 words per cycle with the reset ``CREDIT`` and 0.90 with
  ``MAXBURST1`` = ``MAXBURST2`` = 6, every packet delivered. The same traffic
  at a 10-cycle loop with ``HOLD_CYCLES`` = 14 reached 1.000 words per cycle
  with every channel served. One channel in every slot reached 1.000 words
  per cycle at the 40-cycle loop at 16, 64 and 1,504 bytes. The sustained
  workload at the reset maximum of 1,518 bytes cannot reach one word per cycle
  with every channel served, since the port bound books two channels.
- Fairness. A source that starts its next packet on the leftover of every
  credit keeps its channels booked (section Admission states, Fairness).
  With two booked channels that starves the other six of credit, which the
  workload's measuring window, opened once every channel has delivered a
  packet, does not allow.

What the targets would need
---------------------------

The change's own targets, one word per cycle for the sustained workload of
eight channels interleaved at the reset maximum of 1,518 bytes with a
40-cycle loop and every channel served, need every channel booked at once.
The port bound for eight booked channels at ``MAXBURST1`` = ``MAXBURST2`` =
4 is 8 x (24 + 4) + 4 = 228 pages, so the store would need 256 pages, eight
SRAMs per partition instead of four and 34 in the block against the 18 that
the requirements set. While the eight stream, their credits and the window
reach 8 x 4 + 44 = 76 queue entries, so the queue would need about 96. Within
the store of the requirements the change can keep its guarantee, but not
that rate on that traffic.

