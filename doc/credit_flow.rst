Flow control by credits
=======================

Release 2.0 is to replace the one-start rule of release 1.1 (Interface
specification, section "Source requirements") with the SPI-4.2 standard's
credits, so that a standard source loses nothing and, on a channel that
``CALENDAR`` lists in every slot with every enabled channel's minimum length
at 49 bytes or more under the discard policy (``MW`` 4), runs at one word per
cycle (design review, row 132). This document is the change to the plan and
the specification. Its first version was reviewed before any RTL of it was
written, and every version since answers the review and the trial of the one
before. This is the twenty-eighth version, which answers the review of the
twenty-seventh (design review, rows 250 to 262) and has not been reviewed yet.
Row 170 is closed by release 1.2's diagonal DIP-2, which this change keeps.
The findings of the reviews are in the design review, section "Flow control
by credits", and the trials of the first five versions and the tenth, built
outside main, in the run record "Credit bookkeeping trial". Main's RTL,
testbench and sign-off follow release 1.2 until the change lands, and the last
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
count only makes an OFFERED channel satisfied at ``HIGH`` pages.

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
- A source that holds credit for a channel with a packet open sends that
  packet's next word within a bounded time. The guarantee against loss does
  not need this, but the fairness and the waits below do (design review,
  row 162).
- The source applies each status word as it arrives. After a pass whose
  DIP-2 is wrong it holds no more than the larger of what the pass left it
  and what it held before the pass less the words that it has sent since.
- ``MAXBURST2`` is at most ``MAXBURST1``, as the standard has it, and a
  ``MAXBURST2`` written above ``MAXBURST1`` acts as ``MAXBURST1`` (design
  review, row 185). The port's ``CREDIT`` must hold the same values as the
  source.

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
starving or hungry code is booked on that edge (table below). A starving
code books ``MAXBURST1`` words and a hungry code ``MAXBURST2`` words, the
credit that it gives. Booked channels read starving, and a channel reads
hungry only in the two words with which it gives its place back (section
Admission states) and in a ring word, so
that its source keeps no more than ``MAXBURST2`` words. For channel c the
block keeps:

- ``credit(c)``, the words left of the last credit, at most the largest
  ``MAXBURST1`` written since every channel was last clean, plus
  ``MAXBURST2`` after TAPER's first hungry word,
- ``replaced(c)``, the words that credits replaced by the last one may still
  bring,
- ``window(c)``, the cycles for which such words may still arrive.

At a booking, what is left of ``credit(c)`` is added to ``replaced(c)``, which
is held at most ``HOLD_CYCLES``, ``credit(c)`` is set to the credit of the
code and ``window(c)`` is loaded with ``HOLD_CYCLES``, or keeps what is left
of it if that is longer. ``window(c)`` then counts down to 0. Each word of c
takes one from ``replaced(c)`` while that is above 0 and the port's ``window``
(below) in the cycle before the edge on which the word is taken is above 3,
and otherwise one from ``credit(c)``, since the block cannot tell which credit
it was sent under. Every ``replaced(c)`` is cleared on the edge on which
``window`` reaches 3, and each ``replaced(c)`` also on the edge on which its
own ``window(c)`` reaches 3, which a streaming channel's bookings do not put
off (design review, row 165). By then every word of a replaced credit has
arrived, and the exposure below no longer counts them, so a later word must be
taken from the count that still books its page (design review, rows 131 and
161). The last word of a replaced credit is taken on the very edge of the
clear at the longest loop, so the rule has no margin at L = ``HOLD_CYCLES`` -
4. Words of c that are dropped count as well, since they used the source's
credit.

The port also keeps ``window``, loaded in the same way at a booking that
adds a count above 0 to ``replaced(c)``, and counting down to 0. A booking
that replaces nothing adds no word that the window has to cover, so it does
not reload it (design review, row 96). The words of replaced credits are taken from the counts
by the edge ``HOLD_CYCLES`` - 3 after their booking at the latest (table
below), one per cycle, so all of them together bring at most ``window`` - 3
words. The words that the sources of a port may still send are therefore at
most

  exposure = sum of credit(c) + the smaller of (sum of replaced(c)) and
  (``window`` - 3, and at least 0)

A channel has credit outstanding while ``credit(c)`` or ``replaced(c)`` is
above 0. Every word of the exposure may start a one-word packet, so the block
books one page for each.

Queue entries are booked by the shortest packet that can take one. A
channel's minimum words ``mw(c)`` is the largest of 1, 2 and 4 that is at most
its minimum length in bytes (``CHAN_LEN[c]``, bits [13:0]) divided by 16 and
rounded up, the fewest words that a packet of that length holds, or 1 when
the channel has the mark policy, which
delivers short packets, or a minimum of 0. A packet of a discard-policy
channel that closes at the input with fewer than ``mw(c)`` words is shorter
than its minimum and is discarded as before, but it frees its one page from
the input and takes no queue entry, so every descriptor of c stands for at
least ``mw(c)`` words. A disabling close is always queued (section
Admission states).

``MW`` is the smallest ``mw(c)`` in effect over the enabled channels that are
booked or dirty, and 4 while there is none. A clean channel's source holds no
credit and a disabled channel's words are dropped, so neither can bring a
descriptor, and neither holds ``MW`` down (design review, row 117). Nor does a
dirty channel whose ``credit(c)`` and ``replaced(c)`` add to at most 1, with a
packet open or not: it can bring one descriptor at most (the open packet's, or
one word's), which ``m`` counts at any ``MW``, so an SOP on it lowers nothing
(design review, row 166). A quiet channel that has given its place back
therefore no longer holds ``MW`` at 1 for the whole port (design review, row
156). An offer, a ring word or an enabling write that would bring a channel
with a smaller ``mw(c)`` into ``MW`` lowers it, and waits by the rule below
for a written value. Each packet is judged by the ``mw(c)``, the minimum
length and the policy in effect at its SOP, which the channel's context keeps
with the packet, so no packet is judged by two values and a policy write
cannot turn a packet booked as discardable into one delivered. A written
minimum length or policy changes all three together by one rule (design
review, rows 87, 88, 93, 94, 100 and 108):

- An enabling write, one that sets the enable bit while the enable in force
  is 0, takes effect on an edge from which the channel's words, those
  sampled on that edge included, are an enabled channel's (row 257). An
  enabling write to a channel in TAPER first waits until the channel is IDLE
  (section Disabling), and then takes effect by one of the rules below. A
  ``CHAN_CTRL`` write that leaves the enable bit at 1 is not an enabling
  write, and its policy follows the rules below at once (design review,
  row 173).
  The wait for IDLE stops no offer and ends no turn (design review, rows 152
  and 158).
- A value that does not lower ``MW`` takes effect on the next edge.
- A value that lowers ``MW`` takes effect on the first edge on which the
  booked entries counted with the lower ``MW`` are at most the queue term of
  the pool test (the 48 entries less the one kept back and the descriptors
  queued and being written) and the port bound (section Admission states)
  holds at the lower ``MW`` for the channels booked and dirty on that edge
  (design review, rows 116 and 127). Until then every channel, c included, is
  still judged and booked at the old values, no channel is offered, and every
  turn ends as if a channel waited, so that the places drain and the entries
  fall. Every slot decided on the edge on which the value takes effect reads
  satisfied and books nothing, and no channel is offered on that edge, since
  their tests were made at the old ``MW`` (row 153), and a hungry word of
  TAPER that falls on it is sent in a later slot (rows 129 and 143).
  ``PORT_INFO`` bit 23 reads 1 while any lowering waits, an offer's or a ring
  word's included (design review, rows 110, 111 and 187). A waiting offer or
  ring word simply waits, and is withdrawn on the edge on which its channel
  stops being eligible or due, with bit 23 falling if nothing else waits
  (row 245); a waiting enable leaves the channel disabled until it takes
  effect. From the edge on which a lowering made by an offer or
  a ring word takes effect, the waiting channel counts in ``MW`` as if it were
  booked. The offer is made on the next edge on which an offer may be made,
  and the ring word goes out in the channel's next listed slot, also when the
  slot of the effect edge was the channel's own. The channel then counts in
  ``MW`` by its own counts, and a ring word's channel leaves the booked count
  on the edge on which its word is booked. If an offered channel stops being
  eligible first, or a ring word's channel turns active (its ring is then
  called off), is disabled or is no longer listed in ``CALENDAR``, it leaves
  ``MW`` on the next edge (design review, rows 174, 182, 201, 226 and 232). A
  lowering made by a ring word waits without ending turns or stopping offers
  for up to ``TURN_CYCLES``, since the ring only mends a credit that a line
  error took, and after that ends turns and stops offers as any lowering does,
  so that the ring is sent within about two turns, a window and the streaming
  channels' last packets, some 5,700 cycles at the reset values (rows 198, 207
  and 222).
- Only the minimum length of ``CHAN_LEN[c]`` and the policy and enable bits
  of ``CHAN_CTRL[c]`` wait. The maximum takes effect on the next edge. A
  later write to the same word replaces a value that still waits, and a
  read returns the value last written, so bit 23 is the only sign that it
  is not yet in force (row 128).
- The entry count and the SOPs take a new value on the same edge, from one
  register, so an SOP is never counted at one value and kept at another
  (design review, row 121).
- A packet's minimum is judged at its EOP against the length kept with it,
  so a packet that meets the written minimum is discarded only while the
  old, larger minimum still holds, which the bit above shows.

A channel with a packet open of j words and w words of credit to come can
then bring at most (j' + w) / ``MW``, rounded down, + 1 descriptors, the open
packet's included, where j' is j held at most ``MW`` - 1. The block books for
the queue

  entries = (exposure + J) / ``MW``, rounded down, + m

where J is the sum of j' over the open packets and m the number of channels
with credit outstanding or a packet open. At ``MW`` 1 every word of credit
already counts as a descriptor, so m counts only the channels with a packet
open (run record "Credit bookkeeping trial", section Fifth version). One
mark-policy channel, or one with a minimum of 16 bytes or less, sets ``MW`` to
1 for the whole port (a minimum of 17 to 48 bytes sets it to 2), and the rate
of every channel falls with it. A word taken from the counts never raises this
figure except as below, and a close at the input moves one entry from it into
the queue. An SOP that interrupts an open packet, and a disabling close, can
raise it by one for as long as the channel keeps credit outstanding, so the
pool test keeps one entry back for them (design review, rows 91 and 98). A
raised ``MW`` and a second disabling close can lift the figure above the
queue's depth in the same way, since the figure counts every channel with
credit at the port's ``MW`` while the words of a disabled channel, or the
short words of a raised minimum, can bring no descriptor. No close then misses
its entry, but every booking waits until the counts have cleared or the reader
has taken descriptors (row 130).

The counts move on these edges:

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
more than this section does while a window runs, for example a sum kept as a
running register or a replaced count that saturates, but once the windows
have run out its counts must be exactly these. The port bound below relies on
that: a trial that tested the rise of both terms of the smaller one, 48 words
for a credit of 4 on a quiet port, deadlocked (run record "Credit bookkeeping
trial", section Third version).

Words beyond the credit. A word of a channel that has no credit outstanding is
outside the source model, and it is dropped. An SOP drops its packet whole and
counts one discard, and the later words of that packet, up to its EOP, are
part of it. Any other such word closes the channel's open packet as discarded
(design review, row 139). A dropped word of this kind takes no page, no entry
and no credit. Release 1.1's admission of an SOP without a booking, which
tested the pool for a whole packet, is gone.

Admission states
~~~~~~~~~~~~~~~~

Each channel has an admission state, which decides which channels may be
given credit. OFFERED, OPEN and TAPER are the booked states. Each holds one
place under the port bound below, and only a booked channel is given credit,
except for the ring of an inactive channel (section Offers).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - State
     - Meaning
     - Left by
   * - IDLE
     - No place, no credit. Reads satisfied. Its source may still hold up
       to ``MAXBURST2`` words of credit from its last place, and a packet
       opened with what it held as it left (a parked packet)
     - OFFERED at an offer, or OPEN if a packet is open
   * - OFFERED
     - Place held, turn running, no packet open. Credit in every slot once
       the source has opened a packet in this turn, before that only while
       ``window(c)`` is 0
     - OPEN at an SOP. TAPER after ``OFFER_CYCLES`` without a packet (the
       timer is loaded at every entry to OFFERED and runs on every cycle
       from the place's first booked credit, through any stall of the NP
       core; design review, row 253), at
       the end of its turn, at a disabling write, or on any edge on which
       the queue holds ``QUEUE_HIGH`` descriptors or more
   * - OPEN
     - Place held, turn running, packet open. Credit in every slot
     - OFFERED when the packet closes. TAPER at the end of its turn or at a
       disabling write
   * - TAPER
     - Place held, turn over. No credit, except one credit at a time for
       the last packet and hungry words in two passes at the end
     - IDLE once both hungry words have been booked and ``window(c)`` is 0

Turns. An offer loads the channel's turn timer with ``TURN_CYCLES``, and the
timer counts down to 0. The turn ends when the timer is 0 and a channel waits
at the pointer, eligible and held back by the port bound, by ``QUEUE_HIGH`` or
by a lowering that a written value or an offer makes, or by a ring word's
lowering that has waited ``TURN_CYCLES`` (design review, rows 228 and 236); a
turn ends only once its own timer is 0, and the spacing of one offer in 4
cycles holds no channel back for this rule (design review, rows 186 and 199).
While a lowering made by a written value or an offer waits, and once a ring
word's lowering has waited ``TURN_CYCLES``, every turn whose timer is 0 ends
whether or not a channel is at the pointer (row 239).
While no channel waits the turn goes on, so a channel that is alone on its
port, the only one listed in ``CALENDAR`` or the only one whose source sends
keeps its place and its rate for good (design review, rows 50, 77 and 84). A
source that starts each packet on the leftover of its last credit cannot keep
a place past its turn either (row 52).

TAPER. A channel in TAPER gets no credit while ``window(c)`` still runs from
the credits of its turn. On the edge on which ``window(c)`` first reaches 0 in
TAPER, or at once if it is 0 when the channel enters TAPER, every credit of
the turn has reached the source, which then holds at most ``MAXBURST1`` words,
and the packet open on the channel at that edge, if any, is its last packet. A
channel has at most one packet open, since an SOP inside an open packet closes
it. The last packet is given credit one booking at a time: the slot reads
starving when the pool test passes and either ``credit(c)`` and
``replaced(c)`` are both 0 or ``window(c)`` is 0. Once the last packet has
closed, or at once if none was open, the channel reads hungry in its first
slot whose pool test passes in each of two passes, and satisfied in every
other slot. The first hungry word replaces nothing: it adds ``MAXBURST2`` to
what is left of ``credit(c)``, so a source that spends what it holds and then
the new credit is counted, and so is one that missed the word on a wrong
DIP-2, however late the second comes. ``credit(c)`` can therefore reach
``MAXBURST1`` + ``MAXBURST2`` in TAPER. The second hungry word is booked as
any code is (design review, rows 142 and 148). The channel goes to IDLE on the
first edge after the second hungry booking on which ``window(c)`` is 0, when
both hungry words have reached the source. Two passes keep a wrong DIP-2 on
one of them from leaving the source more than ``MAXBURST2`` (design review,
row 85). A channel that no slot of ``CALENDAR`` lists cannot be sent the
words, and goes to IDLE once its window is 0; ``CALENDAR`` writes are outside
the guarantee, and its source may keep up to ``MAXBURST1``. A packet that the
source opens in TAPER after the last packet gets no credit of its own. If it
is still open when the channel goes to IDLE, it is parked.

What a channel leaves behind. When the last packet closes, the source holds
at most ``2 x MAXBURST1`` words of credit: one credit of the last booking and
at most one that it replaced, since a booking for the last packet follows
either a count of 0 or a window that has run out. Each hungry word then sets
its credit to ``MAXBURST2``. The words that it sends after the last packet's
close are therefore at most ``W`` = 2 x ``MAXBURST1`` + 2 x ``MAXBURST2``,
and once its channel is IDLE it holds at most ``MAXBURST2``. A parked packet,
opened with some of those words, holds at most ``W`` / 4 pages, rounded up.
An IDLE channel that may still hold credit or has a packet open is called
dirty: ``credit(c)`` or ``replaced(c)`` is above 0, or a packet is open. An
IDLE channel becomes dirty only by leaving a place, and clean again once its
counts are 0 and no packet is open.

Line errors on both passes that carry the hungry words can leave the source
its larger credit while ``MAXBURST2`` is counted. Its words beyond the count
are then dropped, and that channel alone loses packets, which are counted
(section Guarantee, Outside the guarantee; design review, row 231). A source
that drops a pass with a wrong DIP-2 whole may also be left with no credit at
all; its channel, inactive, then rings again after the next hungry word of
Offers.

Bookings. The queue entries above cover every open packet's descriptor,
parked packets included. In every cycle the pages held by stored packets and
the pages booked are at most 128, and the descriptors queued and being written
and those that open packets and outstanding credit can still bring, each
channel at its own ``mw(c)``, are at most 48. The booked figure itself can
pass 47 by one for each interrupting SOP or disabling close whose channel
keeps credit, until that channel's counts fall, and after a raised ``MW``
(design review, row 178).

The pool test, which every booking must pass, covers both resources:

- pages: the free pages, less every booking, hold the pages asked for,
- queue: the 48 entries, less the one kept back, the descriptors queued and
  being written and the entries booked, hold the entries asked for.

The test counts every booking made on an earlier edge and every word taken on
an earlier edge. A word taken on an edge still holds its page, and an SOP its
entry, in the test of the next cycle, until it takes them (design review, row
160). A word taken on the edge of a booking, of any channel and from either
count, is counted in that booking's test as holding a page and an entry beside
the exposure, because a reload of the port window, a clear of a replaced count
or the word's own open packet on that edge need not lower the figures by that
word (design review, rows 213, 220, 227, 234 and 237). One channel streaming
at ``MW`` 4 then books 14 entries and leaves 81 pages for stored packets at
most, and at ``MW`` 1 a stream of 16-byte packets leaves no entry for a stored
descriptor, so its top-ups wait for the reader. The queue terms are taken from
the registers of the cycle in which the test is made. A close writes its
descriptor in the cycle in which its packet stops being open, so the entry is
counted once.

Credit. The slot's channel is given the code of the table in Reported status
only if it is booked, or due a ring word (section Offers), and the pool test
passes (design review, row 256) for the rise of the exposure that its booking
makes: the rise of ``credit(c)`` that the booking makes (to the code's credit,
or by ``MAXBURST2`` for TAPER's first hungry word), plus the smaller term
after the booking less the smaller term before it (design review, row 175). On
a quiet port, with no credit left anywhere, both terms are 0 before and after,
and the rise is the code's credit. Entries are tested for the rise of the
booked entries in the same way. If the test fails the slot reads satisfied and
nothing is booked.

Claims. A booking that tops up a credit asks for little, and one for a channel
whose count is 0 asks for the whole credit, so streaming channels could take
every freed page before a channel that waits for its first or last credit. A
port holds one claim at a time. A booked channel whose refused booking is the
first credit of its turn, a last packet's credit or one of TAPER's hungry
words, or asks for a whole credit because ``credit(c)`` and ``replaced(c)``
are both 0, takes the claim when none is held, whatever is left of a kept
``MAXBURST2`` (design review, rows 176 and 218). Only one slot is decided on
an edge, so the claim goes to the first such channel in slot order (design
review, rows 118 and 155). The claim covers its rise: a first credit of a
turn, a last packet's credit, a hungry word, or an open packet whose credit
has run out. Streaming channels that top up their credit do not claim. The
rise is recomputed on every edge as the one that the booking would make then,
and until the channel is booked, or leaves its place, the pool test of every
other channel counts that rise as booked (design review, rows 112 and 113).
The test compares signed figures, so a booking that asks for nothing still
fails while the pool is short of the claim (design review, row 89).

Port bound. Once the NP core has read every stored packet and the windows have
run out, a booked channel holds at most an open packet of ``M`` pages and
``MAXBURST1`` words of credit, and a dirty channel at most a parked packet and
``MAXBURST2`` words of credit. ``M`` is the largest ``maxpages`` over the
port's channels, ``maxpages(c)`` being the channel's maximum length divided by
64 and rounded up. A disabled channel counts as well: its words take no page,
but it keeps its counts and its state when it is enabled again. A dirty
channel is counted at ``Pd`` = ``W`` / 4 rounded up + ``MAXBURST2`` pages, and
a booked channel at ``Pb``, the largest of ``M`` + ``MAXBURST1``, the smaller
of ``M`` and ``MAXBURST1`` / 2 rounded up, plus ``MAXBURST1`` + ``MAXBURST2``
(TAPER's first hungry word beside a packet opened after the last one), and
``Pd`` (design review, row 157). While ``MAXBURST2`` is at most ``MAXBURST1``,
``Pd`` is never the largest of the three (row 217). The bound takes
``MAXBURST1`` and ``MAXBURST2`` as the largest values written since every
channel was last clean, so a lowered ``CREDIT`` does not shrink what the dirty
channels were left with (design review, row 125).

A new credit of ``MAXBURST1`` for any booked channel must then fit. With k
booked and D dirty channels, and the entries counted as the bookings count
them with every open packet at ``MW`` - 1 words, this needs

- pages: k x ``Pb`` + D x ``Pd`` + ``MAXBURST1``, at most 128,
- entries: (k x (``MAXBURST1`` + ``MAXBURST2`` + ``MW`` - 1) + D x
  (``MAXBURST2`` + ``MW`` - 1) + ``MAXBURST1``) / ``MW``, rounded down, + k +
  D, at most the queue's depth less the one entry kept back.

An offer is made only if both hold, with the offered channel counted as
booked and no longer as dirty. A channel that leaves its place turns a booked
term into a dirty one, which is not larger, so the bound goes on holding, and
a dirty channel that is offered again is already inside it. Clean channels
do not count, so a port whose sources have used few of its channels books
more of them at once.

Settings. The pointer waits for good if the port bound cannot hold even one
booked channel beside every other channel dirty. With C = ``CHANNELS`` the
settings must therefore meet the bound with k = 1 and D = C - 1, the entries
against the queue's depth less the one kept back (design review, row 126). The
queue holds 48 entries, or 2 x C + 9 when that is more, which meets it at the
reset values for every ``CHANNELS`` at ``MW`` 1: (5 + (C - 1) x 1 + 4) + C = 2
x C + 8 entries. At the reset values and a maximum of 1,518 bytes ``Pd`` is 4
pages and ``Pb`` 28, and the pages allow 25 channels (28 + 24 x 4 + 4 = 128).
Settings outside this range lose no packet, but a channel can then wait for
good.

Offers. A pointer visits the channels in turn, in increasing channel number,
one channel a cycle, wrapping at ``CHANNELS``, and resets to channel 0 (design
review, rows 194 and 249). A
channel is eligible when it is IDLE, enabled, listed in at least one slot of
``CALENDAR`` and active. A channel is active unless it was offered, booked a
credit in that place, and its source sent no word there. It is active again
once a word of it arrives: its source keeps the ``MAXBURST2`` of TAPER's
hungry words, which it can send as soon as it has traffic, so a quiet channel
is not offered again and again, and its bookings do not keep the windows
running (run record "Credit bookkeeping trial", section Testbench on the third
version). Reset and an enabling write make a channel active. A source may have
lost those words to a wrong DIP-2, so an enabled inactive channel is sent one
hungry word in its first listed slot after every 32 passes that it has spent
inactive, counted for each channel from its last ring word's booking or from
the edge on which it went to IDLE inactive (design review, rows 216 and 241),
so a lost ring word costs it at most about 600 cycles at the reset values
(design review, row 114), or the wait above when the ring lowers ``MW`` (row
223). The word is booked like any other and, if the pool test fails, is sent
in the next pass instead. It is the one credit that a channel without a place
is given, and it gives the channel a word to ring with again (design review,
rows 95 and 104). A ring word to a quiet channel whose minimum is 16 bytes or
less brings it back into ``MW`` for the window, so it lowers ``MW`` by the
rule of Credit bookkeeping about every 600 cycles. The ring waits, and once it
has waited ``TURN_CYCLES`` the streaming channels give their places back for
it: channels that carry no traffic should stay disabled (design review, rows
172 and 207). The pointer stops on the first eligible channel it reaches and
stays there until that channel is offered or stops being eligible. While no
channel is eligible the pointer stays where it is. The channel is offered when
the queue holds fewer than ``QUEUE_HIGH`` descriptors and the port bound holds
with it counted. It goes to OPEN if it has a packet open, else to OFFERED, and
its turn starts. At most one new offer is made in any 4 cycles.

Closes. A packet closes at its EOP, at an early discard, at an SOP that
interrupts it or at a disabling write, and a one-word packet closes at once.
As in release 1.1, an SOP inside an open packet closes that packet as failed
and opens none: the new packet is dropped to its EOP with one discard, and its
words are still taken from the counts. A closed packet of a discard-policy
channel shorter than its ``mw(c)`` words is freed at the input like any short
close (design review, row 255). An OPEN channel then goes to OFFERED and keeps
its turn. An OFFERED channel whose source opens a packet goes to OPEN. An SOP
in the same cycle as a move to TAPER goes first.

Packets on an IDLE channel. A source may send the credit it still holds on an
IDLE channel, at most ``MAXBURST2`` words, and open a packet with it. The
channel stays IDLE and dirty, and the packet waits for the channel's next
offer.

Disabling. A disabling write closes the channel's open packet as discarded and
moves a booked channel to TAPER with no last packet. An enabling write to a
channel in TAPER waits until the channel is IDLE, with ``PORT_INFO`` bit 24 at
1 (design review, row 200), so its source cannot open a packet with the
credits still in flight, and a parked packet is opened only with the
``MAXBURST2`` that the channel keeps (design review, rows 138 and 144). Its
descriptor is queued however short the packet, as in release 1.1, since ``m``
still counts its entry, and the reader frees its pages, so the input never
frees a page for it (design review, row 119). The queue takes two descriptors
a cycle, so that this close and one from the input can meet, the input's
descriptor first. A word of the channel sampled on the edge on which the write
takes effect, the one that ends the ``cfg_ack`` cycle, or later, an SOP
included, is handled as a word of a disabled channel (design review, row 184).
A word sampled before that edge acts before the write, even if it is still in
the input's pipeline, and the write's close is made once every such word has
taken its page (design review, row 250). An EOP so sampled completes its
packet, which is judged and queued as usual. An SOP that interrupts an open
packet closes that packet as failed, with its one descriptor, and opens none,
so the write finds nothing open; any other SOP's packet is open when the write
takes effect, and the write closes it as discarded like any open packet (rows
238, 240 and 243). A disabled channel gets no offer and no credit and reads
satisfied, except for TAPER's hungry words, so that its source holds no more
than ``MAXBURST2`` if the channel is enabled again. Its later words are
dropped and still taken from its counts.

Fairness. The pointer never passes an eligible channel. While it waits, no
other channel is offered, and every booked channel's turn ends once its timer
has run out. A place is then given back within ``HOLD_CYCLES`` and the time
that the last packet takes at ``MAXBURST1`` words a loop, at most ``M`` x 4
/ ``MAXBURST1`` loops, and two passes and ``HOLD_CYCLES`` for the hungry
words. Its claim
keeps streaming channels from taking the pages that its credits need. A
source that never sends the rest of its last packet keeps the place, as it
would keep any booked channel's, and is outside the source model. Within the
settings above every enabled channel that ``CALENDAR`` lists is therefore
offered in turn, and a parked
packet gets its credit at its channel's next offer.

Reported status
~~~~~~~~~~~~~~~

The page count of a channel is the number of pages held by its open and
queued packets. It counts up at each grant and down at each free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Channel
     - Status
   * - At or above ``CHANNELS``
     - Satisfied
   * - IDLE
     - Satisfied, except the hungry ring of an enabled inactive channel
       (section Offers)
   * - Disabled
     - Satisfied, except TAPER's hungry words
   * - OPEN
     - Starving
   * - OFFERED
     - Starving below ``HIGH`` pages, else satisfied. Before the source has
       opened a packet in the turn, starving only while ``window(c)`` is 0
   * - TAPER
     - Starving when the last packet is given credit, hungry in one slot of
       each of two passes at the end (above), else satisfied
   * - Any, when the pool test for the credit fails
     - Satisfied

Booked channels read starving whatever their page count, except an OFFERED
channel that holds ``HIGH`` pages or more, which reads satisfied. A hungry
word would cut the source's credit to ``MAXBURST2``. ``LOW`` no longer sets a
status and its field is kept only as a register. An open packet is satisfied
only while the pool cannot book its next credit, and the port bound makes that
credit fit once the stored packets have been read.

Framing and encoding
~~~~~~~~~~~~~~~~~~~~

``fs_stat`` sends one word per cycle in passes of ``SLOTS + 2`` words: the
framing word 2'b11, then ``SLOTS`` status words in which slot s reports
channel ``CALENDAR[s]``, then the DIP-2 word. Status words are 2'b00 for
starving, 2'b01 for hungry and 2'b10 for satisfied. DIP-2 is the diagonal
parity of the Interface specification, section Framing and encoding. A status
word is decided on the edge before it leaves ``fs_stat``, from the state of
the cycle before that edge. While the partition is in reset ``fs_stat`` holds
2'b11, and the first word after reset is a framing word. The reset ``CALENDAR``
lists channel s in slot s, so with ``CHANNELS`` = 8 slots 8 to 15 name no
channel and read satisfied, and each channel has one slot of a pass of 18
cycles until ``CALENDAR`` is written.

Guarantee
~~~~~~~~~

A source that keeps the source model loses no good packet, at any packet
length from 16 bytes, under any NP back-pressure and any mix of channels, and
nothing deadlocks: a packet once open completes once the NP core reads and the
source sends it.

- Every word it sends is inside a booked credit, so it finds a page, and a
  queue entry if it starts a packet. Words beyond the credit are dropped
  before they take either, and words taken from a replaced count never
  outrun the window term, at one word a cycle, since every replaced count is
  cleared as the term ends. So no source, keeping the model or not, can take
  a page or an entry that was booked for another (design review, row 231).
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
from the counts by edge d + L + 1. The port's ``window`` reaches 3 on edge
d + ``HOLD_CYCLES`` - 3 at the earliest, which is no earlier than d + L + 1
when L is at most ``HOLD_CYCLES - 4``, so every replaced word has been taken
when ``replaced(c)`` is cleared, and every word taken from ``credit(c)``
after that was sent under the last credit. The source model's ``HOLD_CYCLES
- 4`` is exactly this bound, and it also makes TAPER's first window end
after the last credit of the turn has reached the source.

Outside the guarantee:

- A source that sends beyond its credit. Its words on a channel without
  credit outstanding are dropped (section Credit bookkeeping). Its words
  beyond its credit on a channel whose count is still above 0 are taken
  from its counts and take pages and entries booked for that channel, so
  they can hold back its credit but never take what was booked for another.
  The credit model's rogue run, which found otherwise (design review, row
  214), follows the tenth version, before the replaced counts were cleared
  as the window term ends (row 231).
- A raised maximum on a booked channel. Its words stay inside the credit and
  find their pages, but the port bound counted the old ``M``, so other open
  packets may wait for credit until such a packet has been read. A packet that
  passes its maximum under the mark policy is closed as failed on the word
  that would take its page beyond ``maxpages(c)``, delivered marked with the
  pages that it holds, and its later words up to its EOP are dropped as part
  of it, so it never holds more than the bound counts (design review, row
  197). The cut packet counts as open for OPEN and the credit of a booked
  channel until its EOP, so that its channel gives credit for the dropped
  tail as for any open packet (row 219), but it is never TAPER's last
  packet: in TAPER it gets no credit, so the place comes back within the
  bound that ``M`` sets, and the rest of the tail waits for later offers
  (row 229). Its descriptor was queued at the cut, so its tail queues
  nothing: its EOP, an SOP in it, a disabling write or a word beyond the
  credit ends the tail with no second descriptor, and an interrupting SOP is
  dropped with its packet as usual (rows 221 and 230). Maximum
  lengths should be changed while the channel is disabled and IDLE.
- Raising ``MAXBURST1`` or ``MAXBURST2`` while channels are booked or dirty.
  Every credit is counted with the value in force, so no word is lost, but
  the port bound of the channels already booked was checked with the old
  values. Raise them while every channel is clean (``PORT_INFO`` bit 25
  at 0). A source that keeps its last ``MAXBURST2`` keeps its channel dirty
  for good, so in practice a raise needs a core reset with the PHY's own
  (design review, row 179). A lowered value stays inside the guarantee,
  since the bound keeps the larger one until every channel is clean.
- Packets of a disabled channel. A disabling write closes the channel's open
  packet, and its later words are dropped.
- A wrong DIP-2 on a pass that books a lowered ``MAXBURST1`` or
  ``MAXBURST2`` for a channel whose source still holds more: the source may
  keep the old credit, which the counts drop once the window has run out,
  and that channel alone may lose packets (design review, rows 149 and
  231).
- A line error that turns a status word into a larger credit than the block
  sent, for example a satisfied word read as starving. The pass's DIP-2 is
  then wrong, but a source that applies each word as it arrives has already
  used the credit, and words beyond the count are dropped and counted as
  discards. A source that waited for the DIP-2 word before it applied a pass
  would be safe from this, but with credits set, not added, it could send no
  more than ``MAXBURST1`` words per channel in a pass. A wrong DIP-2 on both
  passes that carry TAPER's hungry words is of the same kind: the source may
  keep up to ``MAXBURST1`` words while ``MAXBURST2`` are counted. In both
  cases only the channel whose status was hit loses packets (row 231).
- Settings outside the range given in Admission states, and a ``CREDIT`` or
  ``HOLD_CYCLES`` lowered in the block before the source (see Where requests
  meet).

Reset values of the thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bookings, not the thresholds, keep the pool and the queue from running
out. We chose the reset values as follows.

- ``HOLD_CYCLES`` = 44 covers a status loop of 40 cycles. While a channel is
  given credit in every slot, its replaced credits and the port window book
  up to 41 pages, and 41 queue entries when ``MW`` is 1.
- ``MAXBURST1`` = 4 blocks (64 bytes). The gap between two status words of a
  channel listed in every slot is at most 3 cycles (the DIP-2 and framing
  words), so a credit of 4 keeps such a channel at one word per cycle. A
  larger value costs every booked channel pages and entries in the port
  bound and every dirty channel pages through ``W``.
- ``MAXBURST2`` = 1 block, what a channel's source keeps after it has given
  its place back. It sets the dirty channels' counts, which the streaming
  channels' credits share the queue with (design review, row 55).
- The queue holds 48 entries, and 2 x ``CHANNELS`` + 9 above 19 channels
  (section Admission states, Settings). One channel streaming at a 40-cycle
  loop books 45 words of exposure, which costs (45 + 3) / 4 + 1 = 13 entries
  when ``MW`` is 4 (every enabled channel's minimum length at least 49
  bytes), 24 when it is 2 and 46 when it is 1, and one more with the word
  of a booking's edge (section Bookings): 14, 25 and 47. With a minimum of 16
  bytes or less one channel's top-ups therefore wait whenever a descriptor
  is stored, and the bench gives the figure (design review, row 235).
- With the reset maximum of 1,518 bytes (``M`` = 24) and 8 channels in use,
  all dirty or booked, the port bound admits three booked channels: 3 x 28 +
  5 x 4 + 4 = 108 pages, and (3 x 5 + 5 x 1 + 4) + 8 = 32 entries when
  ``MW`` is 1. With a maximum of 448 bytes (``M`` = 7) it admits all 8 at
  ``MW`` 4 (8 x 11 + 4 = 92 pages, (8 x 8 + 4) / 4 + 8 = 25 entries) and six
  at ``MW`` 1 ((6 x 5 + 2 x 1 + 4) + 8 = 44 entries). The settings rule of
  Admission states holds for up to 25 channels at the reset values by the
  pages, and for up to 19 by the 48 entries at ``MW`` 1.
- ``TURN_CYCLES`` = 2,048. The end of a turn costs the place up to
  ``HOLD_CYCLES``, the last packet, which at 1,518 bytes and ``MAXBURST1``
  words a loop takes up to 24 loops of 45 to 62 cycles, and two passes and a
  window for the hungry words, at most 44 + 24 x 62 + 18 + 18 + 44 = 1,612
  cycles (design review, rows 145 and 151). A turn of 2,048 cycles
  keeps that cost to at most about 44% of the place's time at the reset
  maximum, and every listed channel of 8 is offered within about 8 / 3 turns
  and tapers.
- ``HIGH`` = 8 pages is the pool's share per channel (128 / 16). An offered
  channel whose earlier packets still hold that much is satisfied, so a
  channel read slowly does not take the credit of the others.
- ``OFFER_CYCLES`` = 256 lets the source serve the other channels before it
  starts the offered packet.
- ``QUEUE_HIGH`` at the queue's depth (48) sets no limit of its own, and a
  value of 0 acts as 1, so that a parked packet is always offered once the
  reader has emptied the queue (design review, row 154). The queue
  entries are booked, so the queue cannot overflow whatever the packet length,
  and a lower value only stops offers earlier (for example to bound the delay
  of packets behind a slow NP core).

The worst case for the queue is the shortest packet. With ``np_ready`` low and
every channel sending 16-byte packets, each word is a packet with one page and
one entry. Credits stop when the queued descriptors, the descriptor being
written and the entries booked would pass 47, one being kept back, and every
slot then reads satisfied. The source sends the credit it holds, every word of
it finds its booked entry, and nothing is dropped. When ``np_ready`` rises the
reader empties the queue and credits resume.

Traffic the store sustains
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and the reader each move one word per cycle whatever the packet
length. A source keeps one word per cycle only while the credits booked for it
cover the loop, and the exposure comes out of the same 128 pages and 48
entries as the stored packets. The rows below are worked from the rules with
the reset values; the rates that the bench measures are given with its runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Traffic
     - Result
   * - One channel listed in every slot, packets of at least 64 bytes and
       every enabled channel's minimum length 49 bytes or more under the
       discard policy (``MW`` 4),
       ``np_ready`` high
     - One word per cycle. The exposure is at most 45 words (``MAXBURST1``
       + ``HOLD_CYCLES`` - 3), which with the words in flight of section
       Bookings leaves 81 pages, and 14 entries with the open packet's and
       the word of a booking's edge, which leave 33 for stored packets beside
       the one kept back
   * - The same with a minimum length of 17 to 48 bytes (``MW`` 2)
     - (45 + 1) / 2 + 1 + 1 = 25 entries, which leave 22 for stored
       descriptors (design review, rows 150 and 235)
   * - The same with a minimum length of 16 bytes or less, or the mark
       policy, on an enabled channel (``MW`` 1)
     - The exposure's 45 entries, the open packet's and the word of a
       booking's edge leave none for stored descriptors. Once one is stored
       the channel's credits fall short of the loop, and since each booking
       moves a stale count into ``replaced(c)``, it can settle far below one
       word per cycle (0.19 in the fifth version's review model, without the
       window's 3 cycles; design review, row 86)
   * - The same after traffic on 8 channels whose sources closed every
       packet and kept their last credits: once every channel reads IDLE,
       all eight are disabled, ``CALENDAR`` is rewritten and channel 0 is
       enabled again (design review, row 202)
     - At ``MW`` 4 the seven dirty channels count at most 7 words, which
       cost (45 + 7 + 3) / 4 + 8 + 1 = 22 entries against 14, and leave 25
       for stored descriptors. The channel keeps one word per cycle while the
       reader keeps up (design review, rows 163 and 180)
   * - Several channels, maximum 1,518 bytes
     - At most three booked channels once every channel has been used (four
       while at least one is still clean, 4 x 28 + 3 x 4 + 4 = 128 pages;
       design review, rows 168 and 177), and with ``CHANNELS`` = 16 only two once
       all 16 have been used, since each is then dirty. A channel listed n
       times in a pass of ``SLOTS + 2`` cycles is given at most n credits in
       it, so three booked channels listed twice each get at most 3 x 2 x 4 =
       24 words per 18-cycle pass, and two, while the third tapers, 16 (0.89
       words per cycle). With the reset ``CALENDAR``, which lists each of the
       8 channels once, three get at most 12 words per pass (0.67) and two 8
       (0.44). These are bounds: a place tapers for about 50 to 1,612 cycles
       after each turn of 2,048, and while three channels stream their open
       packets, the exposure and the packet being read can need more than the
       128 pages, so credits stall (design review, row 90). Channels that
       carry no traffic should stay disabled, so that they are never offered
       and stay clean
   * - Stored descriptors while channels stream
     - Credits stop until the reader has taken descriptors, because words
       in flight may start packets. Short packets behind a long one cost
       rate this way, never a packet
   * - 16-byte packets, ``np_ready`` low
     - The queue fills until the bookings reach 47 entries, one being kept
       back, then every slot
       reads satisfied, with no drop

The rows are worked from the rules as bounds, and the bench gives the
measured rates. A shorter loop allows a smaller ``HOLD_CYCLES``, which
leaves more pages and entries for stored packets.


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
   * - 0x000 + c
     - ``CHAN_CTRL[c]``
     - [0] RW
     - 0
     - Enable, now 0 after reset so that no credit is given before
       ``CREDIT`` is set (was 1)
   * - 
     - 
     - [9:8] RO
     - 0
     - Admission state: 0 IDLE, 1 OFFERED, 2 OPEN, 3 TAPER
   * - 
     - 
     - [10] RO
     - 0
     - 1 while the channel is dirty (design review, row 179)
   * - 0x041
     - ``STATUS_TIMING``
     - [9:0] RW
     - 44
     - ``HOLD_CYCLES``, the credit window (was 64, the hold after a
       withdrawal)
   * - 0x042
     - ``QUEUE_HIGH``
     - [5:0] RW
     - depth
     - Queue occupancy at which offers stop. A value at or above the
       queue's depth never stops them. Resets to the queue's depth, 48 or
       2 x ``CHANNELS`` + 9 above 19 channels (reset was 32)
   * - 0x043
     - ``PORT_INFO``
     - [21:16] RO
     - 0
     - Queue occupancy, 0 to the queue's depth (was 0 to 32)
   * - 
     - 
     - [23] RO
     - 0
     - 1 while a lowering of ``MW`` waits, whether a written minimum
       length, policy or enable or an offer or ring word made it
   * - 
     - 
     - [24] RO
     - 0
     - 1 while an enabling write waits for its channel to reach IDLE
   * - 
     - 
     - [25] RO
     - 0
     - 1 while any channel is booked or dirty
   * - 0x044
     - ``CREDIT``
     - [5:0] RW
     - 4
     - ``MAXBURST1``, the credit of a starving word in blocks of 16 bytes.
       A value of 0 acts as 1
   * - 
     - 
     - [13:8] RW
     - 1
     - ``MAXBURST2``, the credit of a hungry word, which the block sends
       only as a channel gives its place back and to ring an inactive
       channel. A value of 0 acts as 1
   * - 
     - 
     - [27:16] RW
     - 2048
     - ``TURN_CYCLES``, the turn of a booked channel while another waits.
       A value of 0 ends a turn as soon as another channel waits

The chip's PHY is to be set to the same ``MAXBURST1`` and ``MAXBURST2`` as
the port's ``CREDIT``.

Every write takes effect on the edge after ``cfg_ack`` except one that lowers
``MW`` (a minimum length, a policy or an enable, section Credit bookkeeping)
and an enabling write to a channel in TAPER, which first waits until the
channel is IDLE, at most a window, two passes and a window (124 cycles at the
reset values) after a disabling write while the pool test passes, so up to
3,784 cycles in all while the NP core reads and no claim is held; while the
pool test fails the hungry words wait with it (design review, rows 169 and
171). Such a value waits until its entries fit and the port bound holds at the
new ``MW``, and ``PORT_INFO`` bit 23 reads 1 until then. While the NP core
reads, the wait is at most a turn, a window, a last packet of ``M`` pages at
one credit a loop, and two passes and a window for the hungry words: 2,048 +
44 + 24 x 62 + 18 + 18 + 44 = 3,660 cycles at the reset values and a
1,518-byte maximum (design review, row 134). While the NP core does not read,
the wait lasts until it does. Packets are judged at the old values during the
wait, so software that lowers a minimum should poll the bit before it relies
on the new value (design review, row 120). A packet already open keeps the
minimum of its SOP whether or not the value waited, so software should also
let the channel's open packet close (row 254).

Completion queue
----------------

The queue holds 48 descriptors, or 2 x ``CHANNELS`` + 9 above 19 channels.
Every open packet books its entry, the
exposure books the entries that its words can bring, packets of a
discard-policy channel shorter than their ``mw(c)`` words free their page
from the input without an entry, and words
beyond the credit are dropped before they take one, so a close always finds
its entry. The input frees at most one page a cycle this way, beside the
reader's frees, and the short packet is counted as a discard as before. The pending descriptor of
release 1.1, which the bench no longer reached, is removed: a channel no
longer reads satisfied or drops packets for a descriptor that waits. A close
that found the queue full, which the bookings rule out, would drop its packet
and count a discard, and the bench fails any run in which that happens.

Where requests meet
-------------------

This document replaces these parts of the Interface specification (design
review, rows 181, 195, 196 and 206):

- the sections Admission states, Reported status, Source requirements, Reset
  values of the thresholds and Traffic the store sustains,
- in Completion queue and reader, the paragraphs on the queue's depth, its
  write ports and pending descriptors; the reader's rules and latencies
  stay,
- in Where requests meet, the rows on pending descriptors, on SOPs without a
  reservation, on an SOP and a withdrawal of the channel's offer, on SOPs
  after an EOP, on a configuration write with an open packet and on a
  disabling write with an EOP near it, whose either-outcome rules give way
  to the fixed order of section Disabling (rows below; design review, rows
  240 and 243),
- every Drops row but those of a channel disabled at its SOP (dropped, one
  discard), of a channel at or above ``CHANNELS`` and of a word with no open
  or dropped packet and no SOP, which stay (dropped, not counted; design
  review, row 210),
- the Drops paragraph's sentence that a packet longer than the free pool
  runs out of pages and is discarded: every word is booked, so a maximum
  length whose ``maxpages`` breaks the settings rule of Admission states is
  outside the guarantee and can hold the pool until its channel is disabled
  (design review, row 225),
- in Words and packets, the order of the EOPs, which becomes the order of
  the closes (a marked packet cut at its maximum is queued at its cut), and
  the clause on descriptors that wait as pending (row 212),
- the FIFO status introduction's sentence on the page count, and the timing
  of Framing and encoding (a word is decided on the edge before it leaves
  ``fs_stat``),
- in Port registers, the sentence that every write is seen from the cycle
  after ``cfg_ack`` (section Register changes gives the waits),
- in Policer, the rules that the policy and the minimum length are read at
  EOP and the note on over-length marked packets: a packet is judged by the
  policy and minimum length in force on the edge on which its SOP is taken
  from the counts, which are kept with it (row 246)
  (design review, row 133); the sentence that a marked packet keeps storing
  to EOP, since it is cut at its maximum (section Guarantee); and the early
  discard's descriptor, which is queued as discarded only when the packet
  holds at least its ``mw(c)`` words and is otherwise freed at the input as a
  short packet (row 209); the tail of an early discard, like a cut marked
  packet's, counts as open for OPEN and the credit of a booked channel until
  its EOP, and is never TAPER's last packet (row 247); in the entry count
  such a tail is an open packet with ``j'`` 0 whose descriptor is already
  queued, so ``m`` does not count it (row 261),
- in Resets, the minimum length of a core reset, which becomes that of
  section Resets below (row 208).

The counts, windows and timers of this document sit in the FIFO status,
which clocks on every cycle, so they run while no word arrives. The rows
below add to those of the Interface specification that stay.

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
   * - A booking on the edge on which the port window, or the channel's
       ``window(c)``, reaches 3
     - The clear removes the replaced counts from before that edge only. The
       booking's own moved credit stays in ``replaced(c)`` and reloads the
       windows (design review, row 167)
   * - An SOP in the cycle in which its channel moves to TAPER
     - The SOP goes first: the channel moves to TAPER with the packet open
   * - An SOP taken from the counts on the edge on which ``window(c)``
       first reaches 0 in TAPER
     - The SOP goes first, and its packet is the last packet (design
       review, rows 189 and 205)
   * - An offer and a disabling write of the same channel on one edge
     - The write goes first, and the channel is not offered (design review,
       row 192)
   * - The turn timer reaching 0 while no channel waits
     - The turn goes on. It ends on the first edge on which a channel waits
       (section Turns), a lowering that a written value or an offer makes
       included, or on which a ring word's lowering has waited
       ``TURN_CYCLES`` (design review, rows 203 and 228)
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
     - The open packet closes as discarded, beside any close at the input in
       the same cycle, and ``cfg_ack`` follows as for any write. A booked
       channel goes to TAPER with no last packet, and an IDLE one stays IDLE
       with its parked packet closed as discarded (design review, row 204).
       The booked channel gets no credit but TAPER's two hungry words, its
       words are dropped and still taken from its counts, and it goes to IDLE
       as TAPER says, once ``window(c)`` is 0 after the second hungry word
       (design review, row 159)
   * - Minimum length, policy or enabling write while the channel has credit
       outstanding
     - The new values take effect by the rule of Credit bookkeeping: at
       once, or for a lowering of ``MW`` once its entries fit. An enabling
       write to a channel in TAPER waits until the channel is IDLE. Packets
       already open keep the values of their SOP (design review, rows 109
       and 144)

Resets
------

After a core reset every channel is IDLE, clean and disabled, and the source
has dropped its credit while ``fs_stat`` held 2'b11 for a pass. The enable
bits of ``CHAN_CTRL`` reset to 0 (release 1.1: 1), so that no credit is given
before software has set ``CREDIT`` and ``STATUS_TIMING`` to the values of the
PHY and its loop (design review, rows 75 and 188). Words sent under a credit
from before the reset could still arrive for up to the loop after it, so the
specification's minimum core reset becomes ``HOLD_CYCLES`` + ``SLOTS`` + 2
cycles of the values in force before it, 62 at the reset values (design
review, rows 57 and 92), and 1,041 cycles at power-on, where those values are
not known, unless the source is held in reset as well. Such a word that
arrives anyway, after a shorter reset, finds its channel without credit and is
dropped.

A fabric reset can drop a ``CREDIT`` write in flight (Interface
specification, section Resets), so after one software reads ``CREDIT`` back
before it changes the PHY's values to match (design review, row 258).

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
       packets of 64 to 1,518 bytes and a minimum length of 64 bytes,
       ``CALENDAR`` listing each channel in two slots (row 248), which
       bounds it by the status passes at about 0.99 words per cycle and by
       the tapers of the port bound below that (row 251), the PHY
       model a credit source that
       starts its next packet on the leftover of its credit, ``np_ready``
       high and continuous AHB counter reads. Prints ``FIGURE port_gbps``
       and ``FIGURE port_in_gbps``, and fails if a channel is not served
   * - one_chan_64, one_chan_1518
     - One channel in every calendar slot, 64-byte or 1,518-byte packets
       back to back with a minimum length of 64 bytes, the source offering one word per
       cycle, every channel enabled from reset (after the workload, the
       sequence of the traffic table's row; row 259). Prints the accepted
       rate and fails below
       one word per cycle (15.1 Gb/s) at minimums of 49 bytes and more.
       Repeated with a minimum length of 1 byte, at 16, 48 and 49 bytes, and
       after the workload's traffic (design review, rows 50, 55, 164 and 248)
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
       runs, a wrong DIP-2 on a pass that carries a hungry word replacing a
       starving credit (row 51; with a lowered ``CREDIT`` the same case is
       outside the guarantee and only recorded, row 233), a turn that ends
       in the middle of a packet,
       a parked packet completed at its next offer, a disabling write and
       each reset in the middle of a credit, at the minimum reset length
       (row 57)
   * - beyond_credit
     - A source that sends words beyond its credit on one channel while
       its counts are 0: its words are dropped and counted, and the other
       channels lose nothing. Words on a channel at or above ``CHANNELS``
       are dropped and not counted. A rogue whose stale replaced count is
       above the window term is recorded for its effect on the others
       (design review, row 214)
   * - admission
     - Ring words and their period, a claim against streaming channels, an
       enabling write that waits for IDLE, an offer and a ring word that
       lower ``MW``, TAPER's two hungry words with a wrong DIP-2 on one, a
       ``QUEUE_HIGH`` write with channels OFFERED, and the booked-channel
       counts of the port bound, each against its stated bound (design
       review, row 191)
   * - short_packets
     - Packets shorter than the minimum length of 64 bytes on every channel
       between good ones, one channel under the mark policy, and a minimum
       length lowered during traffic: each short packet of a discard-policy
       channel frees its page from the input and is counted as a discard,
       no good packet is lost, and the queue never holds more than its
       bookings

The PHY source of the bench becomes the standard's credit source and checks
every block it sends against its credit. The message model of the page
protocol (Protocol models) takes the credit source before the RTL changes.

What keeps the change from landing
----------------------------------

- The fourth version answered the trial of the third (run record "Credit
  bookkeeping trial", section Third version), in which eight channels reached
  0.756 words per cycle at 1,504 bytes, one channel after traffic on eight
  fell to 0.17 to 0.56, and the partition started at 57.4% in the locked
  outline. It books queue entries by the shortest packet that can take one, so
  the queue holds 48 entries in place of 64, lets a channel keep only
  ``MAXBURST2`` (1 at reset) after it gives its place back, and counts each
  code's own credit. Its trial (section Fourth version of that record) fits
  the floorplan regions at 54.1% starting utilization and, with a 64-byte
  minimum, keeps one channel at one word per cycle and eight at 0.848 to
  0.960. The reviews of the fourth and fifth versions (design review, rows 70
  to 92) found seven and then two serious faults. The fifth version's trial
  cost 1,049 cells more than the fourth, started at 56.3% with two regions
  over their limit, and ran slower (eight channels of 1,504 bytes at 0.788),
  and its rule for a lowered minimum discarded good packets. This sixth
  version carries the fixes of both reviews and of that trial, except rows 78
  and 90, whose rates the bench is to measure. Its review by hand (rows 93 to
  99) found three serious faults: a lowered ``MW`` that can stop every
  booking, two rules for when a new minimum takes effect, and an inactive
  channel whose source has no word left to ring with. The seventh version
  answered them with one rule for a new minimum, a ring of inactive channels
  and a port window reloaded only by bookings that replace a count. Its review
  (rows 100 to 106) found two more serious faults, a lowered minimum that
  could stop the port and an offer test that ignored the entry kept back. The
  eighth version answered them, and its review (rows 108 to 115) found two
  more: a policy write that could overfill the queue and a leftover clause
  that let a parked packet block a lowered minimum. The ninth version answered
  those by keeping the policy and the minimum with each packet. Its review
  (rows 116 to 124) found one serious fault, a lowered minimum that took
  effect outside the port bound, and six moderate ones. The tenth version
  answered them. Its review (rows 125 to 141) found four serious faults, a
  lowered ``CREDIT`` that shrank the dirty channels' share of the bound, a
  settings rule tested against the whole queue, a booking on the edge of a
  lowered ``MW`` and replaced words that took unbooked pages, and five
  moderate ones. The eleventh version answered them, and its review (rows 142
  to 147) found one more serious fault, a first hungry word whose wrong DIP-2
  lost a packet when the second came late, and two moderate ones. The twelfth
  version's fix of it undercounted a source without any line error, and its
  review (rows 148 to 155) found that and a lowered ``CREDIT`` that a wrong
  DIP-2 turns into a loss. The thirteenth version answered them, and its
  review (rows 157 to 164) found no serious fault at the reset values and six
  moderate ones, three of them rules with a reading that loses a packet. This
  fourteenth version answered them and the tenth trial's quiet channel that
  held ``MW`` at 1 (row 156). Its review (rows 165 to 169) found no serious
  fault and three moderate ones, one of which loses a packet under the reading
  that hardware would most likely take. The fifteenth version answered them.
  Its review (rows 170 to 173) found that release 1.1's DIP-2 may not be the
  standard's diagonal parity (row 170, closed by release 1.2) and three
  moderate or minor faults, which the sixteenth version
  answered. Its review, made from the viewpoint of whoever builds and tests it
  (rows 174 to 194), found one serious fault, a lowering made by an offer or a
  ring word that could stop the port, eight moderate and twelve minor ones,
  which the seventeenth version answered. Its review (rows 195 to 206) found
  no serious fault inside the guarantee and seven moderate ones, which the
  eighteenth version answered. Its review (rows 207 to 212) found one serious
  fault, a ring word that could wait for good, which the nineteenth version
  answered with the rest. The credit model of the tenth version (rows 213 to
  215) found a word of a replaced credit that took an unbooked page on the
  edge of a booking, and a rogue that could take another channel's pages; the
  twentieth version answered the first, and the second had been answered by
  the eleventh version's clearing of replaced counts (row 231). The trials of
  the seventeenth and twentieth versions found three more points (rows 216 to
  219), and the reviews of the twenty-second to twenty-fifth versions (rows
  220 to 242) found four more serious faults in the words counted on a
  booking's edge and in a cut marked packet's tail, and moderate ones, which
  the twenty-sixth version answered. The reviews of the twenty-sixth and
  twenty-seventh versions (rows 243 to 262) found no serious fault and
  thirteen moderate ones, which this twenty-eighth version answers. It has not
  been reviewed. The thirteenth to twentieth versions' trials fit every
  floorplan region (run record "Credit bookkeeping trial"), the south band 0.3
  to 1.5 points inside its limit.
- Departures from the requirements. The requirements set a 16-entry completion
  queue, channels enabled as they are now after reset, and partitions at 50%
  starting utilization. Release 1.1 already has 32 entries (design review, row
  18). With a 40-cycle loop one streaming channel's credits need 14 entries
  when every minimum is at least 49 bytes and 47 when it may be 16, and the
  settings rule needs 2 x ``CHANNELS`` + 8 with every channel dirty at ``MW``
  1, so the change needs 48 for one channel at full rate, or 2 x ``CHANNELS``
  + 9 above 19 channels. With ``CHANNELS`` = 16, all in use, and a minimum of
  16 bytes or less, one streaming channel and 15 dirty ones need 77 entries,
  so such a port does not keep one word per cycle. Its logic raises the
  partition's utilization in the locked outline: the third version's trial
  started at 57.4%, with the 64-entry queue holding 29% of the partition's
  flops. These need the requirements' owner's consent before the change lands.
- Rate. One channel alone keeps one word per cycle when every enabled
  channel's minimum length is at least 49 bytes under the discard policy
  (``MW`` 4). With several channels at the reset maximum of 1,518 bytes the
  port bound books three at once and a place that tapers carries little, so
  the sustained workload is expected below one word per cycle. The testbench
  written for the twentieth version measured ``port_gbps`` 11.888 and
  ``port_in_gbps`` 11.988 on the twentieth version's trial, in Verilator,
  against the goal of 15.1 Gb/s (run record "Credit bookkeeping trial",
  section Testbench on the twentieth version).
- Packets of 16 bytes. With a minimum of 16 bytes or less every word of
  credit books a queue entry, and one channel alone falls below one word
  per cycle in the 48-entry queue.
- The input's frees of short packets make two frees a cycle into the
  allocator's one-cycle loop beside the reader's, a timing risk that only
  the RTL can settle.

What the targets would need
---------------------------

One word per cycle for the sustained workload of eight channels interleaved
at the reset maximum of 1,518 bytes with a 40-cycle loop and every channel
booked at once would need the port bound to hold eight booked channels:
8 x (24 + 4) + 4 = 228 pages at ``MAXBURST1`` = 4, so a store of 256 pages,
eight SRAMs per partition instead of four and 34 in the block against the 18
that the requirements set. Within the store of the requirements the change
keeps its guarantee by booking fewer channels at a time and rotating them by
turns, at a rate that the bench is to measure.
