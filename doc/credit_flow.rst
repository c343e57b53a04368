Flow control by credits
=======================

Release 2.0 is to replace the one-start rule of release 1.1 (Interface
specification, section "Source requirements") with the SPI-4.2 standard's
credits, so that a standard source can run at one word per cycle and lose
nothing. This document is the change to the plan and the specification. Its
first version was reviewed before any RTL of it was written, and its second
version was reviewed again. This third version answers the second review's
open findings and has not been reviewed yet. The findings of the reviews are
in the design review, section "Flow control by credits". A first implementation was tried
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
starving or hungry code is booked on that edge (table below). Every booking counts ``B``
words, the larger of ``MAXBURST1`` and ``MAXBURST2``, whichever of the two
codes it sends. A pass that the source reads with a wrong DIP-2 then leaves it
no more than is counted, since it holds at most the larger of two credits
that are both at most ``B`` (design review, row 51). For channel c the block
keeps:

- ``credit(c)``, the words left of the last credit, at most ``B``,
- ``replaced(c)``, the words that credits replaced by the last one may still
  bring,
- ``window(c)``, the cycles for which such words may still arrive.

At a booking, what is left of ``credit(c)`` is added to ``replaced(c)``,
which is held at most ``HOLD_CYCLES``, ``credit(c)`` is set to ``B`` and
``window(c)`` is loaded with ``HOLD_CYCLES``, or keeps what is left of it if
that is longer. ``window(c)`` then counts down
to 0, and ``replaced(c)`` is cleared on the edge on which ``window(c)``
reaches 0. Each word of c takes one from ``replaced(c)`` while that is above
0, and otherwise one from ``credit(c)``, since the block cannot tell which
credit it was sent under. Words of c that are dropped count as well, since
they used the source's credit.

The port also keeps ``window``, loaded in the same way at any booking and
counting down to 0. All replaced credits of the port together bring at most
``window`` words, one per cycle. The words that the sources of a port may
still send are therefore at most

  exposure = sum of credit(c) + the smaller of (sum of replaced(c)) and window

A channel has credit outstanding while ``credit(c)`` or ``replaced(c)`` is
above 0. Every word of the exposure may start a one-word packet, so the block
books one page and one queue entry for each. The counts move on these edges:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - d
     - A slot's code is decided from the counts and states of the cycle
       before d. A starving or hungry code is booked: the counts and windows
       hold it from edge d on
   * - d + 1
     - The code leaves ``fs_stat``. A source applies it to every word that
       it puts on the pins from edge d + 1 + L on
   * - e
     - A word is sampled at the PHY pins
   * - e + 1
     - The word is taken from ``replaced(c)`` or ``credit(c)``, and the
       bookings of page and entry pass to it
   * - e + 2
     - The word takes its page, and an SOP its queue entry

These counts are upper bounds. A source that spends its credit soon after a
booking leaves ``credit(c)`` above what it really holds, and a source that
keeps a credit it does not use leaves its count standing. The block may count
more than this section does, never less: for example a sum kept as a running
register, or the rise of both terms of the smaller in place of the rise of the
smaller. Counting more costs rate, never a packet.

Words beyond the credit. A word of a channel that has no credit outstanding
is outside the source model, and it is dropped. An SOP drops its packet whole
and counts one discard. Any other such word closes the channel's open packet
as discarded. A dropped word of this kind takes no page, no entry and no
credit. Release 1.1's admission of an SOP without a booking, which tested the
pool for a whole packet, is gone.

Admission states
~~~~~~~~~~~~~~~~

Each channel has an admission state, which decides which channels may be
given credit. OFFERED, OPEN and TAPER are the booked states. Each holds one
place under the port bound below, and only a booked channel is given credit.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Meaning
     - Left by
   * - IDLE
     - No place, no credit. Reads satisfied. Its source may still hold up
       to ``2B`` words of credit from its last place, and a packet opened
       with them (a parked packet)
     - OFFERED at an offer, or OPEN if a packet is open
   * - OFFERED
     - Place held, turn running, no packet open. Credit in every slot once
       the source has opened a packet in this turn, before that only while
       ``window(c)`` is 0
     - OPEN at an SOP. TAPER after ``OFFER_CYCLES`` without a packet (the
       timer is loaded at every entry to OFFERED), at
       the end of its turn, at a disabling write, or when the queue reaches
       ``QUEUE_HIGH``
   * - OPEN
     - Place held, turn running, packet open. Credit in every slot
     - OFFERED when the packet closes. TAPER at the end of its turn or at a
       disabling write
   * - TAPER
     - Place held, turn over. No credit, except one credit at a time for
       the last packet
     - IDLE once the last packet has closed and ``window(c)`` is 0

Turns. An offer loads the channel's turn timer with ``TURN_CYCLES``, and the
timer counts down to 0. The turn ends when the timer is 0 and another channel
waits at the pointer, eligible but not offered because the port bound cannot
hold it. While no channel waits the turn goes on, so a channel that is alone
on its port, or the only one listed in ``CALENDAR``, keeps its place and its
rate for good (design review, row 50). A source that starts each packet on
the leftover of its last credit cannot keep a place past its turn either
(row 52).

TAPER. A channel in TAPER gets no credit while ``window(c)`` still runs from
the credits of its turn. On the edge on which ``window(c)`` first reaches 0 in
TAPER, every credit of the turn has reached the source, which then holds at
most ``B`` words, and the packet open on the channel at that edge, if any, is
its last packet. A channel has at most one packet open, since an SOP inside
an open packet closes it. The last packet is given credit one booking at a
time: the slot reads hungry, and ``B`` words are booked, when the pool test
passes and either ``credit(c)`` and ``replaced(c)`` are both 0 or
``window(c)`` is 0. Once the last packet has closed, or at once if none was
open, the channel gets no more credit, and it goes to IDLE on the first edge
on which ``window(c)`` is 0. A packet that the source opens in TAPER after
the last packet gets no credit of its own. If it is still open when the
channel goes to IDLE, it is parked.

What a channel leaves behind. When the last packet closes, the source holds
at most ``2B`` words of credit: ``B`` of the last booking and at most ``B``
that it replaced, since a booking for the last packet follows either a count
of 0 or a window that has run out. Without a last packet it holds at most
``B``. The words that it sends after its channel has gone to IDLE, and the
pages of a packet that they open, are therefore at most ``2B``, counted one
page per word. An IDLE channel that may still hold credit or has a packet
open is called dirty: ``credit(c)`` or ``replaced(c)`` is above 0, or a packet
is open. An IDLE channel becomes dirty only by leaving a place, and clean
again once its counts are 0 and no packet is open.

Bookings. Besides the exposure, each open packet books the queue entry its
descriptor takes at the close, parked packets included. In every cycle the
pages held by stored packets and the pages booked are at most 128, and the
descriptors queued and being written and the entries booked are at most 64.

The pool test, which every booking must pass, covers both resources:

- pages: the free pages, less every booking, hold the pages asked for,
- queue: the 64 entries, less the descriptors queued and being written and
  the entries booked, hold the entries asked for.

The test counts every booking made on an earlier edge and every word taken
on an earlier edge. The queue terms are taken from the registers of the cycle
in which the test is made. A close writes its descriptor in the cycle in which its packet stops
being open, so the entry is counted once.

Credit. The slot's channel is given the code of the table in Reported status
only if it is booked and the pool test passes for the rise of the exposure
that its booking makes: the rise of ``credit(c)`` to ``B``, plus the smaller
term after the booking less the smaller term before it. On a quiet port, with
no credit left anywhere, both terms are 0 before and after, and the rise is
``B``. If the test
fails the slot reads satisfied and nothing is booked.

Port bound. Once the NP core has read every stored packet and the windows
have run out, a booked channel holds at most an open packet of ``M`` pages
and ``B`` words of credit, and a dirty channel at most ``2B`` pages and words
together and ``B + 1`` queue entries. ``M`` is the largest ``maxpages``
over the port's enabled channels, ``maxpages(c)`` being the channel's maximum
length divided by 64 and rounded up. Only enabled channels count as dirty,
because a disabling write closes the channel's open packet and its later
words are dropped before they take a page or an entry. A new credit of ``B`` for any booked channel must then fit. With
k booked and D dirty channels this needs

- pages: k x (``M`` + ``B``) + D x 2 x ``B`` + ``B``, at most 128,
- entries: (k + D) x (1 + ``B``) + ``B``, at most 64.

An offer is made only if both hold with the offered channel counted as
booked and no longer as dirty. A channel that leaves its place turns a booked
term into a dirty one, which is smaller, so the bound goes on holding, and a
dirty channel that is offered again is already inside it. Clean channels do
not count, so a port whose sources have used few of its channels books more
of them at once.

Settings. The pointer waits for good if the port bound cannot hold even one
booked channel beside every other enabled channel dirty. With E enabled
channels the settings must therefore meet

- pages: (``M`` + ``B``) + (E - 1) x 2 x ``B`` + ``B``, at most 128,
- entries: E x (1 + ``B``) + ``B``, at most 64.

Then every waiting channel is offered once the booked channels have given
their places back, whatever the sources keep. At the reset ``B`` of 4 and a
maximum of 1,518 bytes this allows 12 enabled channels. With 16 enabled
channels ``CREDIT`` must be at most 2 and 2 (26 + 15 x 4 + 2 = 88 pages,
16 x 3 + 2 = 50 entries). Settings outside this range lose no packet, but a
channel can then wait for good.

Offers. A pointer visits the channels in turn. A channel is eligible when it
is IDLE, enabled and listed in at least one slot of ``CALENDAR``. The pointer
stops on the first eligible channel it reaches and stays there until that
channel is offered or stops being eligible. While no channel is eligible the
pointer stays where it is. The channel is offered when the queue holds fewer
than ``QUEUE_HIGH`` descriptors and the port bound holds with it counted. It
goes to OPEN if it has a packet open, else to OFFERED, and its turn starts.
At most one new offer is made in any 4 cycles.

Closes. A packet closes at its EOP, at an early discard, at an SOP that
interrupts it or at a disabling write, and a one-word packet closes at once.
An OPEN channel then goes to OFFERED and keeps its turn. An OFFERED channel
whose source opens a packet goes to OPEN. An SOP in the same cycle as a move
to TAPER goes first.

Packets on an IDLE channel. A source may send the credit it still holds on an
IDLE channel, at most ``2B`` words, and open a packet with it. The channel
stays IDLE and dirty, and the packet waits for the channel's next offer.

Disabling. A disabling write closes the channel's open packet as discarded,
in a cycle in which no packet closes at the input, and moves a booked channel to TAPER with no last packet. A disabled channel
gets no offer and no credit and reads satisfied. Its later words are dropped
and still taken from its counts.

Fairness. The pointer never passes an eligible channel. While it waits, no
other channel is offered, and every booked channel's turn ends once its timer
has run out. A place is then given back within ``HOLD_CYCLES`` and the time
that the last packet takes at ``B`` words a loop, at most ``M`` x 4 / ``B``
loops. A source that never sends the rest of its last packet keeps the place,
as it would keep any booked channel's. Within the settings above every
enabled channel that ``CALENDAR`` lists is therefore offered in turn, and a
parked packet gets its credit at its channel's next offer.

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
   * - Disabled
     - Satisfied
   * - OPEN
     - Starving if the page count is below ``LOW``, else hungry
   * - OFFERED
     - Starving below ``LOW``, hungry below ``HIGH``, else satisfied
   * - TAPER
     - Hungry when the last packet is given credit (above), else satisfied
   * - Any, when the pool test for the credit fails
     - Satisfied

Every starving or hungry word books ``B`` words. With ``MAXBURST1`` equal to
``MAXBURST2`` the two codes give the same credit and differ only in what they
tell the source of the channel's pages. An open packet is satisfied only
while the pool cannot book its next credit, and the port bound makes that
credit fit once the stored packets have been read.

Framing and encoding
~~~~~~~~~~~~~~~~~~~~

``fs_stat`` sends one word per cycle in passes of ``SLOTS + 2`` words: the
framing word 2'b11, then ``SLOTS`` status words in which slot s reports
channel ``CALENDAR[s]``, then the DIP-2 word. Status words are 2'b00 for
starving, 2'b01 for hungry and 2'b10 for satisfied. DIP-2 bit 1 is the
inverted XOR of bit 1 of the pass's ``SLOTS`` status words, and bit 0 the
inverted XOR of their bit 0. A status word is decided on the edge before it
leaves ``fs_stat``, from the state of the cycle before that edge. While the partition is in reset ``fs_stat`` holds
2'b11, and the first word after reset is a framing word.

Guarantee
~~~~~~~~~

A source that keeps the source model loses no good packet, at any packet
length from 16 bytes, under any NP back-pressure and any mix of channels, and
nothing deadlocks: a packet once open completes once the NP core reads and the
source sends it.

- Every word it sends is inside a booked credit, so it finds a page, and a
  queue entry if it starts a packet. Words beyond the credit are dropped
  before they take either, so no source, keeping the model or not, can take
  a page or an entry that was booked for another.
- The completion queue is never full at a close, since every open packet
  books its entry, and no descriptor waits outside it.
- A packet left open when the credit runs out waits for new credit. A booked
  channel's packet gets it once the stored packets have been read and the
  windows have run out, by the port bound. A parked packet gets it at its
  channel's next offer, which the port bound lets through once the booked
  channels have given their places back.

The loop bound follows from the edges of Credit bookkeeping. A credit booked
on edge d is applied to every word sampled at the pins from edge d + 1 + L
on, so a word of a credit that it replaced is sampled by edge d + L and taken
from the counts by edge d + L + 1. ``replaced(c)`` is cleared on edge d +
``HOLD_CYCLES`` at the earliest, which comes later when L is at most
``HOLD_CYCLES - 2``, and every word taken from ``credit(c)`` after that was
sent under the last credit. The source model's ``HOLD_CYCLES - 4`` keeps 2
cycles of margin. The same
margin makes TAPER's first window end after the last credit of the turn has
reached the source.

Outside the guarantee:

- A source that sends beyond its credit. Its words on a channel without
  credit outstanding are dropped (section Credit bookkeeping). Its words
  beyond its credit on a channel whose count is still above 0 take pages and
  entries booked for that channel, and they can hold back credit, never
  take what was booked for another channel.
- A packet that passes its maximum under the mark policy, and a raised
  maximum on a booked channel. Their words stay inside the credit and find
  their pages, but the port bound counted the old ``M``, so other open
  packets may wait for credit until such a packet has been read. Maximum
  lengths should be changed while the channel is disabled and IDLE.
- Raising ``MAXBURST1`` or ``MAXBURST2`` while channels are booked or dirty.
  Every credit is counted with the value in force, so no word is lost, but
  the port bound of the channels already booked was checked with the old
  values. Raise them while the port is idle.
- Packets of a disabled channel. A disabling write closes the channel's open
  packet, and its later words are dropped.
- A line error that turns a status word into a larger credit than the block
  sent, for example a satisfied word read as starving. The pass's DIP-2 is
  then wrong, but a source that applies each word as it arrives has already
  used the credit, and words beyond the count are dropped and counted as
  discards. A source that waited for the DIP-2 word before it applied a pass
  would be safe from this, but with credits set, not added, it could send no
  more than ``B`` words per channel in a pass.
- Settings outside the range given in Admission states, and a ``CREDIT`` or
  ``HOLD_CYCLES`` lowered in the block before the source (see Where requests
  meet).

Reset values of the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bookings, not the thresholds, keep the pool and the queue from running
out. We chose the reset values as follows.

- ``HOLD_CYCLES`` = 44 covers a status loop of 40 cycles. While a channel is
  given credit in every slot, its replaced credits and the port window book
  up to 44 pages and 44 queue entries, so the queue has 64 entries.
- ``MAXBURST1`` = ``MAXBURST2`` = 4 blocks (64 bytes), so ``B`` = 4. The gap
  between two status words of a channel listed in every slot is at most 3
  cycles (the DIP-2 and framing words), so a credit of 4 keeps such a channel
  at one word per cycle. Equal values make the count of every booking the
  credit that it gives, so counting the larger costs nothing. A larger ``B``
  costs each dirty channel ``2B`` pages and ``B + 1`` entries in the port
  bound.
- With the reset maximum of 1,518 bytes (``M`` = 24) and 8 channels in use,
  all dirty or booked, the port bound admits three booked channels: 3 x 28 +
  5 x 8 + 4 = 128 pages and 8 x 5 + 4 = 44 entries. With a maximum of 448
  bytes (``M`` = 7) it admits all 8 (8 x 11 + 4 = 92 pages, 44 entries). The
  settings rule of Admission states allows up to 12 enabled channels at these
  values.
- ``TURN_CYCLES`` = 2,048. The end of a turn costs the place up to
  ``HOLD_CYCLES`` and the last packet, which at 1,518 bytes and ``B`` words a
  loop takes up to 24 loops of 50 to 65 cycles. A turn of 2,048 cycles keeps
  that cost to about 40% of the place's time at the reset maximum in the
  worst case, and every listed channel of 8 is offered within about 8 / 3
  turns and tapers.
- ``HIGH`` = 8 pages is the pool's share per channel (128 / 16). An offered
  channel whose earlier packets still hold that much is satisfied, so a
  channel read slowly does not take the credit of the others.
- ``LOW`` = 2 pages. A channel holding less than that is starving.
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
entries as the stored packets. The rows below are worked from the rules with
the reset values; the rates that the bench measures are given with its runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - Result
   * - One channel listed in every slot, any length, ``np_ready`` high
     - One word per cycle. The exposure is at most 48 words (``B`` +
       ``HOLD_CYCLES``), which leaves 80 pages and, with the open packet's
       entry, 15 entries for stored packets
   * - The same after traffic on 8 channels whose sources keep their last
       credits
     - The seven dirty channels may count up to 28 words, and with them the
       exposure of 48 would need 76 entries of 64: the streaming channel's
       credits stop short of the loop, and it falls below one word per
       cycle (design review, row 55)
   * - Several channels, maximum 1,518 bytes
     - Three booked channels. A channel listed n times in a pass of ``SLOTS
       + 2`` cycles is given at most n credits in it, so three booked
       channels listed twice each get at most 3 x 2 x 4 = 24 words per
       18-cycle pass, and two, while the third tapers, 16 (0.89 words per
       cycle)
   * - More than about 16 stored descriptors while a channel streams
     - Credits stop until the reader has taken descriptors, because each word
       in flight may be a packet. Short packets behind a long one cost rate
       this way, never a packet
   * - 16-byte packets, ``np_ready`` low
     - The queue fills until the bookings reach 64 entries, then every slot
       reads satisfied, with no drop

A shorter loop allows a smaller ``HOLD_CYCLES``, which leaves more pages and
entries for stored packets.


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
     - 4
     - ``MAXBURST1``, the credit of a starving word in blocks of 16 bytes.
       A value of 0 acts as 1
   * - 
     - 
     - [13:8] RW
     - 4
     - ``MAXBURST2``, the credit of a hungry word. A value of 0 acts as 1
   * - 
     - 
     - [27:16] RW
     - 2048
     - ``TURN_CYCLES``, the turn of a booked channel while another waits.
       A value of 0 ends a turn as soon as another channel waits

The chip's PHY is to be set to the same ``MAXBURST1`` and ``MAXBURST2`` as
the port's ``CREDIT``.

Completion queue
----------------

The queue holds 64 descriptors. Every open packet books its entry and every
word of credit books one, and words beyond the credit are dropped before
they take one, so a close always finds its entry. The pending descriptor of
release 1.1, which the bench no longer reached, is removed: a channel no
longer reads satisfied or drops packets for a descriptor that waits. A close
that found the queue full, which the bookings rule out, would drop its packet
and count a discard, and the bench fails any run in which that happens.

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
     - Taken while the channel has credit outstanding, else dropped as a
       word beyond the credit
   * - A word of a channel in the cycle its credit is booked
     - The word is taken from the counts before the booking, and what is
       left of them becomes ``replaced(c)``
   * - An SOP in the cycle in which its channel moves to TAPER
     - The SOP goes first: the channel moves to TAPER with the packet open
   * - The turn timer reaching 0 while no channel waits
     - The turn goes on. It ends on the first edge on which a channel waits
   * - ``CREDIT`` write while channels are booked
     - Credits booked from the cycle after ``cfg_ack`` use the new values.
       Credits already booked keep theirs, and the counts are lowered only
       by words. A raised value is outside the port bound of the channels
       already booked or dirty until they are clean. A lowered value must
       reach the source before the block, and a raised value the block
       before the source, or the source may hold more than is counted. A new
       ``TURN_CYCLES`` is loaded at the next offer
   * - ``STATUS_TIMING`` write while credits are booked
     - Bookings from the cycle after ``cfg_ack`` load the new
       ``HOLD_CYCLES``, or keep what is left of a longer window, so a
       running window is never shortened by the write. A smaller value
       shortens the loop that the next credits cover, so the loop must be
       shortened first
   * - ``QUEUE_HIGH`` write while the queue holds descriptors
     - From the cycle after ``cfg_ack`` offers compare the queue with the
       new value. Channels already OFFERED go to TAPER at once if the queue
       holds at least the new value
   * - ``CALENDAR`` write while channels are booked
     - Outside the guarantee, since the source's copy of the calendar may
       change in another pass. Change ``CALENDAR`` only while the channels
       it touches are disabled and IDLE
   * - Disabling write in the middle of a credit
     - The open packet closes as discarded in the first cycle in which no
       packet closes at the input, since the queue takes one descriptor a
       cycle, and ``cfg_ack`` follows. The channel goes to TAPER
       with no last packet. It gets no new credit, its words are dropped and
       still taken from its counts, and it goes to IDLE when its window has
       run out

Resets
------

After a core reset every channel is IDLE and clean, and the source has
dropped its credit while ``fs_stat`` held 2'b11 for a pass. Words sent under
a credit from before the reset could still arrive for up to the loop after
it, so the minimum core reset becomes L + ``SLOTS`` + 2 cycles, which is 58
at the reset values and a 40-cycle loop (design review, row 57). The
specification's minimum becomes 64 cycles, which covers loops up to 46. Such a word
that arrives anyway, after a shorter reset, finds its channel without credit
and is dropped.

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
       packets of 64 to 1,518 bytes, the PHY model a credit source that
       starts its next packet on the leftover of its credit, ``np_ready``
       high and continuous AHB counter reads. Prints ``FIGURE port_gbps``
       and ``FIGURE port_in_gbps``, and fails if a channel is not served
   * - one_chan_64, one_chan_1518
     - One channel in every calendar slot, 64-byte or 1,518-byte packets
       back to back, the source offering one word per cycle, every channel
       enabled. Prints the accepted rate. Repeated at 16 and 48 bytes, and
       after the workload's traffic (design review, rows 50 and 55)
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
       runs, a wrong DIP-2 on a pass that carries a smaller credit than the
       one it replaces (row 51), a turn that ends in the middle of a packet,
       a parked packet completed at its next offer, a disabling write and
       each reset in the middle of a credit, at the minimum reset length
       (row 57)
   * - beyond_credit
     - A source that sends words beyond its credit on one channel: its
       words are dropped and counted, and the other channels lose nothing

The PHY source of the bench becomes the standard's credit source and checks
every block it sends against its credit. The message model of the page
protocol (Protocol models) takes the credit source before the RTL changes.

What keeps the change from landing
----------------------------------

- This third version answers the open findings of the second review (design
  review, rows 50 to 52, 55 and 57) with turns, TAPER, counting every
  booking at ``B``, the dirty count in the port bound and the dropping of
  words beyond the credit. Its review (rows 59 to 69) found four more
  serious faults, and the text now carries the fixes of rows 59, 60, 62 and
  64 to 69. Row 61, a line error that creates a credit, is listed outside
  the guarantee. The message model of the credit source (Protocol models)
  and the bench have not yet run on the text as it stands.
- Departures from the requirements. The requirements set a 16-entry
  completion queue and partitions at 50% starting utilization. Release 1.1
  already has 32 entries (design review, row 18). With a 40-cycle loop the
  credits of one streaming channel alone need 48 entries, so the change
  needs 64, and its cost raises the partition's utilization in the locked
  outline. Both need the requirements' owner's consent before the change
  lands.
- Cost. The trial implementation of the first version (run record "Credit
  bookkeeping trial") synthesized to 24,741 cells for the partition against
  16,811 for release 1.1, 8,844 of them in the FIFO status against 3,886,
  and most of the rest in the 64-entry queue and its read multiplexer. In the
  locked outline that is a starting utilization of about 67%, against the
  50% that the requirements set and the floorplan check's 65% limit for
  every region. This version drops the pool test for SOPs without a booking,
  the pending descriptor, HOLD's hungry word and the per-channel sum in the
  port bound, and lets every sum be a running register. Whether that brings
  the partition inside the floorplan is not known until it is built.
- Rate. One channel alone keeps one word per cycle. With several channels at
  the reset maximum of 1,518 bytes the port bound books three at once, a
  place that tapers carries little, and the window's 44 entries with the
  booked and dirty channels' credits exhaust the 64 entries. The third
  review's own cycle model, which favours the design, gave 0.79 words per
  cycle (11.9 Gb/s) for 8 channels listed twice each at 1,518 bytes, 0.87
  with 96 entries, and 0.64 with each channel listed once (design review,
  row 63). That is below the change's bar of 12.8 Gb/s at 64 bytes and
  longer, and the bench has not yet measured it.

What the targets would need
---------------------------

One word per cycle for the sustained workload of eight channels interleaved
at the reset maximum of 1,518 bytes with a 40-cycle loop and every channel
booked at once would need the port bound to hold eight booked channels:
8 x (24 + 4) + 4 = 228 pages at ``B`` = 4, so a store of 256 pages, eight
SRAMs per partition instead of four and 34 in the block against the 18 that
the requirements set. While the eight stream, their credits and the window
reach 8 x 4 + 44 = 76 queue entries, so the queue would need about 96. Within
the store of the requirements the change keeps its guarantee by booking fewer
channels at a time and rotating them by turns, at a rate that the bench is to
measure.
