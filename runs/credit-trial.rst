Credit bookkeeping trial
========================

A first implementation of the document "Flow control by credits" was built
outside main to learn what the change costs and how it behaves. Its RTL is
``runs/credit-trial/rtl.diff`` against commit 2c3a639: the FIFO status with
``credit(c)``, ``replaced(c)``, ``window(c)``, the port window, the page and
entry bookings, the credit test and the port bound, a 64-entry completion
queue, the ``CREDIT`` register and the I0 word's channel brought to the FIFO
status. Main's RTL stays that of release 1.1.

Synthesis
---------

The partition was synthesized by the project's script (``make
build/s4rx_port/synth/s4rx_port.v`` with the diff applied), and the FIFO
status also alone, in a wrapper that sets ``CHANNELS`` to 8.

==================  ===========  =====
cells               release 1.1  trial
==================  ===========  =====
partition, all      16,811       24,741
partition, flops    4,912        6,001
partition, gates    390          417
FIFO status, all    3,886        8,844
FIFO status, flops  471          648
==================  ===========  =====

The FIFO status grew by 4,958 cells, in the sums of the credit and replaced
counts, the per-channel count updates, the bound's products and the slot
channel's multiplexers. The queue's 32 more entries of 28 bits and its wider
read multiplexer make most of the rest.

Floorplan
---------

``make check-floorplan`` with the diff applied, on the locked outline:

::

  flops 6001, cell area with scan flops 570876 um2, macro area 602601 um2
  die 1030.56 x 1436.40 um, aspect 1.394 (the netlist alone would give 1124.16 x 1572.48 um)
  starting utilization 66.7%
  utilization                  FAIL  71.2% of the core less macros, 74.7% of the rows
  region south_band            FAIL  76.0% of 159525 um2 of rows
  region east_column           FAIL  77.8% of 329038 um2 of rows
  region north_band            FAIL  79.7% of 257062 um2 of rows

Release 1.1 starts at 50.6% and places at 54.3%. The outline that the trial's
netlist would derive at 50% is 1,767,700 um2, over the locked 1,480,300 um2,
so the RTL cannot land in this floorplan as it is. The other checks of the
report pass.

Behaviour
---------

``runs/credit-trial/tb_credit.sv`` drives one partition with a source that
keeps the change's source model: it applies each status word L - 1 cycles
after it leaves ``fs_stat``, sets the credit to ``MAXBURST1`` or
``MAXBURST2``, keeps it across satisfied words and sends one word per cycle
round-robin over the channels with credit. ``CALENDAR[s]`` is s mod n for n
channels, the unused channels are disabled, and 17,800 cycles of traffic are
counted. It is a scratch bench, not the project's testbench, and checks only
the rate, the discards and the packets delivered per channel.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 28

   * - Traffic (L = 40 unless stated)
     - Words per cycle
     - Discards
     - Packets per channel
   * - 1 channel, 16 bytes
     - 1.000
     - 0
     - 17,799
   * - 1 channel, 64 bytes
     - 1.000
     - 0
     - 4,449
   * - 1 channel, 1,504 bytes
     - 1.000
     - 0
     - 189
   * - 1 channel, 16 bytes, np_ready low for the first half
     - 0.446
     - 0
     - 7,935
   * - 8 channels, 16 bytes
     - 0.868
     - 0
     - 1,850 to 1,998
   * - 8 channels, 64 bytes, maximum 1,518
     - 0.866
     - 0
     - 2,360 and 1,490 on two, 0 or 1 on six
   * - 8 channels, 1,504 bytes
     - 0.887
     - 0
     - 84 and 83 on two, 0 on six
   * - 8 channels, 1,504 bytes, CREDIT 4/4
     - 0.963
     - 0
     - 80, 69 and 32 on three, 0 on five
   * - 8 channels, 448 bytes, maximum 448
     - 0.600
     - 0
     - 17 to 71
   * - 8 channels, 448 bytes, maximum 448, CREDIT 6/6
     - 0.901
     - 0
     - 5 to 179
   * - The same at L = 10 with HOLD_CYCLES 14
     - 1.000
     - 0
     - 79 on each

No run lost a packet. One channel keeps one word per cycle at every length.
With several channels two limits show, as the design review found (rows 38
and 39): at the reset maximum the port bound books two or three channels and
a source that always has a next packet keeps them, and at a 40-cycle loop
the credits and the window of several booked channels fill the 64 entries
before the link is full. A 10-cycle loop leaves room for eight channels.

Second variant: turns and parked packets
----------------------------------------

``runs/credit-trial/rtl-turns.diff``, on top of the first, tries the fixes
that the second review suggested for its rows 50 to 52: a booked channel
keeps its place for a turn of ``OFFER_CYCLES`` and is withdrawn only at a
close after its turn while another channel waits, every credit is counted at
the larger MaxBurst and HOLD sends no hungry word, a channel that no slot
lists is not offered, a packet that the source opens in HOLD waits there
without credit and stays open when the channel goes to IDLE, and the port
bound counts the pages of such packets. With the reset ``CREDIT`` of 8 and 4
the bound, now at 8 words for every channel, holds no channel at 1,518 bytes
and nothing is sent, so every run below writes 4 and 4.

.. list-table::
   :header-rows: 1
   :widths: 46 14 12 28

   * - Traffic (L = 40, CREDIT 4/4)
     - Words per cycle
     - Discards
     - Packets per channel
   * - 1 channel, 64 bytes
     - 1.000
     - 0
     - 4,449
   * - 1 channel, 1,504 bytes
     - 1.000
     - 0
     - 189
   * - 1 channel, 16 bytes, np_ready low for the first half
     - 0.448
     - 0
     - 7,967
   * - 8 channels, 16 bytes
     - 0.959
     - 0
     - 1,478 to 2,646
   * - 8 channels, 64 bytes
     - 0.792
     - 0
     - 373 to 563
   * - 8 channels, 1,504 bytes
     - 0.062
     - 0
     - 1 or 2 on each
   * - 8 channels, 448 bytes, maximum 448
     - 0.973
     - 0
     - 63 to 134
   * - 8 channels, 64 bytes, np_ready low for the first half
     - 0.364
     - 0
     - 172 to 226

Offers now rotate: every channel is served at 16, 64 and 448 bytes, where
the first variant served two or three. At 1,504 bytes the port nearly stops,
because every withdrawn channel leaves a packet of up to a dozen pages open
on its IDLE state, and those packets fill the pool until the bound admits
almost no channel. A pointer that offered such packets first gave their
places back to the channels that had just left them (8 channels of 1,504
bytes: 0.805 words per cycle, two channels served). Allowing a withdrawal
only while no other channel is in HOLD or holds such a packet, so that at most
one is left open, brought 1,504 bytes back to 0.873 words per cycle but with
two or three channels served again (``runs/credit-trial/rtl-one-parked.diff``
on top of the second).
No variant keeps both one word per cycle and every channel served at the reset
maximum.

Testbench for the change
------------------------

The project's testbench was written for the change from its document, apart
from the RTL, and is kept as ``runs/credit-trial/bench.diff`` against commit
2c3a639 until the change lands, because main's RTL follows release 1.1. Its
PHY source is the source model's credit source and a second reading of
``fs_stat`` fails any run in which it sends a word outside its credit (seen
to fail with one block of slack given). It adds the runs one_chan_64,
one_chan_1518, reader_busy, short_stall, credit_edges and pending. It was run
on the first variant, which follows the change's first version, so its
failures there say little about the change as it now stands. The figures it
printed on that variant, in the simulator with the probes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Note
   * - ``port_gbps`` / ``port_in_gbps``
     - 8.533 / 8.561
     - Workload, 8 channels of 64 to 1,518 bytes, ``CREDIT`` 4/4, each
       channel twice in ``CALENDAR``, a source that pauses after an EOP
   * - ``one_chan_64_gbps``
     - 15.092
     -
   * - ``one_chan_1518_gbps``
     - 15.105
     -
   * - ``short_stall_gbps``
     - 12.631
     - 100 packets per channel, no drop

The runs errors, stats, reset_fab, reset_random and one_chan_1518 passed on
that variant. Among its failures, the probe found up to 67 queue entries
committed against 64 in the workload, one_chan_64 missed one word per cycle
by 5 words in 5,977 cycles on one port, and the pending run could not make a
descriptor go pending (the queue peaked at 50). None of the new checks has
yet been seen to pass on a design that follows the change.

Not run: coverage, mutants, equivalence, timing, the message model, the top
and idle power on either variant.

Third version
-------------

``runs/credit-trial/rtl-v3.diff`` (against commit 2c3a639, the earlier
variants included) follows the change's third version as committed in
2a6b304: TAPER in place of HOLD, turns of ``TURN_CYCLES`` that end only while
another channel waits, ``CREDIT`` 4 and 4 with every booking counted at the
larger value, ``replaced(c)`` cleared when its window runs out, the port bound
over booked and dirty channels, words without credit outstanding dropped, no
pending descriptor and no pool test for SOPs without a booking, and offers
only to channels that ``CALENDAR`` lists. Where the implementation counts more
than the text, it says so in the code: ``replaced(c)`` is 6 bits with 63
standing for any number, a booking loads the larger of the port window and
``HOLD_CYCLES``, the pool test takes the exposure after the booking, and the
port bound is summed over the channels one a cycle, so offers come at most one
in 8 to 16 cycles.

Two rules of the text failed as written, and the trial departs from them:

- Testing the rise of both terms of the exposure's smaller term, which the
  text allowed as a cheaper overcount, deadlocks. 8 channels of 1,504 bytes
  delivered 2 packets in 17,800 cycles: four OPEN channels held about 80
  pages with every window run out, and each booking asked for 4 + 44 + 2
  pages against 49 free. The port bound assumes that the counts are exact
  once the windows have run out. Testing the smaller term alone fixed it.
- A booked channel is not always counted above a dirty one: ``M + B`` is 5
  and ``2B`` is 8 at a 64-byte maximum. The trial counts a booked channel at
  the larger of ``M`` and ``B``, plus ``B``.

Synthesis by the project's script, the partition and each unit alone with
``CHANNELS`` 8 (release 1.1's FIFO status gives 3,987 cells this way):

==================  ===============  ===============  ===============
cells (flops)       release 1.1      second variant   third version
==================  ===============  ===============  ===============
partition           16,811 (4,912)   24,882 (6,013)   18,843 (5,636)
FIFO status         3,987 (471)      9,806 (660)      5,058 (586)
completion queue    1,834 (912)      3,637 (1,811)    3,323 (1,619)
==================  ===============  ===============  ===============

The savings against the second variant came from ``replaced(c)`` at 6 bits
(451 cells), a running credit sum (116), the port bound summed one channel a
cycle in place of multipliers (223), the ``CALENDAR`` listing gathered once a
pass (214), one shared booking adder (310), and the queue's channel field at
3 bits (189) and length less one at 13 bits (125). ``replaced(c)`` at 4 bits
cost rate (8 channels at 64 bytes from 0.816 to 0.732 words per cycle), and
dropping the sum of replaced credits cost more (0.679, one channel at 1,504
bytes never served). The queue now holds 29% of the partition's flops.

``make check-floorplan`` on the locked outline (release 1.1 in brackets):

::

  starting utilization 57.4%   [50.6%]
  utilization          pass  61.9% of the core less macros, 64.9% of the rows   [54.4%]
  region south_band    FAIL  69.0% of 159525 um2 of rows   [61.4% of 202659]
  region east_column   FAIL  67.2% of 329038 um2 of rows   [58.0%]
  region north_band    FAIL  66.6% of 257062 um2 of rows   [57.9% of 213928]

The larger queue widens the north band at the south band's cost. Setup slack
after placement fell to +0.097 ns (release 1.1: +0.837 ns). The third version
therefore does not fit the locked outline either.

The scratch bench ``runs/credit-trial/tb_credit_v3.sv`` drives one partition
(``CHANNELS`` 8) from the simulator with the RTL and the kit's cell models, at
L = 40 and ``CREDIT`` 4 and 4, over 17,800 cycles. Its source starts a packet
only on a credit that arrived after its last EOP, or, with ``+chain``, on the
leftover of its credit.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Traffic
     - Words per cycle
     - Packets per channel
   * - 1 channel, 16, 64, 1,504 bytes
     - 0.889, 0.889, 0.995
     - 15,821, 3,956, 188
   * - The same, chaining source
     - 1.000, 1.000, 1.000
     - 17,799, 4,449, 189
   * - 1 channel listed, all 8 enabled
     - as alone
     - as alone
   * - 1 channel after traffic on 8, chaining, 16, 64, 1,504 bytes
     - 0.556, 0.170, 0.236
     - 6,488, 468, 25
   * - 8 channels, chaining, 16 / 64 / 448 / 1,504 bytes
     - 0.901 / 0.816 / 0.825 / 0.756
     - 1,830-3,021 / 351-716 / 33-96 / 13-24
   * - 8 channels, chaining, 448 bytes, maximum 448
     - 0.957
     - 62-124
   * - 8 channels, pausing source, 64 / 1,504 bytes
     - 0.697 / 0.604
     - 270-557 / 11-19
   * - 16 bytes, ``np_ready`` low for the first half, 1 / 8 channels
     - 0.398 / 0.416
     - 7,087 / 450-1,651
   * - 8 channels, 1,504 bytes, L = 10, ``HOLD_CYCLES`` 14
     - 0.984
     - 18-31

Every run had no discard, no lost close and no word dropped as beyond the
credit, and every channel was served. Tapers, last packets and parked
packets all occurred. One channel alone under the pausing source is held
below one word per cycle by the source itself. Eight channels of 64 and
1,504 bytes reach 12.3 and 11.4 Gb/s, under the change's bar of 12.8 Gb/s,
because the booked channels' replaced credits and the window fill the 64
entries. One channel after traffic on eight falls to 0.17 to 0.56 words per
cycle, because the seven dirty channels keep 28 words counted (design
review, row 55), much worse than the third version's text expected.

Not run on the third version: a source beyond its credit, disabling writes,
resets, DIP-2 errors, ``CREDIT`` writes under traffic, the project's
testbench, equivalence, the message model.

Fourth version
--------------

``runs/credit-trial/rtl-v4.diff`` (against commit 2c3a639, the third
version included) follows the change's fourth version as committed in
403576b: each code counts its own credit with ``CREDIT`` at 4 and 1, booked
channels read starving, TAPER ends with one hungry word (disabled channels
included), a fresh offer is credited only while its window is 0, the port
bound with the dirty term per parked packet, queue entries booked by the
port's minimum words, short packets freed from the input, and a 48-entry
queue. It departs from the text in these points: a booking loads the larger
of the port window and ``HOLD_CYCLES``; ``M`` and the minimum words change
only at the end of a scan of the channels, and offers wait for a scan over
which they held; a lowered minimum words is not guarded; short packets of
mark-policy channels are discarded as well; ``cfg_ack`` of a disabling write
waits until the channel's packet has closed. The pool test became limits on
the exposure, built in parallel, and ``replaced(c)`` is 5 bits.

Synthesis as for the third version (cell area without the SRAMs):

==================  ======================  ======================  ======================
cells (flops), um2  release 1.1             third version           fourth version
==================  ======================  ======================  ======================
partition           16,811 (4,912), 361.6k  18,843 (5,636), 409.4k  18,110 (5,258), 386.7k
FIFO status         3,987 (471), 56.8k      5,058 (586), 70.1k      5,108 (599), 71.5k
completion queue    1,834 (912), 54.8k      3,323 (1,619), 97.6k    2,561 (1,218), 73.8k
==================  ======================  ======================  ======================

The 48-entry queue saved 762 cells, the pool test as limits 1,035 cells over
the partition (and took the placed setup slack from -0.104 to +0.441 ns),
and ``replaced(c)`` at 5 bits 131 cells with no loss of rate.

``make check-floorplan`` on the locked outline:

::

  starting utilization 54.1%   [third version 57.4%; release 1.1 50.6%]
  utilization          pass  58.3% of the core less macros, 61.1% of the rows
  region south_band    pass  65.0% of 176054 um2 of rows
  region east_column   pass  62.9% of 329038 um2 of rows
  region north_band    pass  62.5% of 240533 um2 of rows

Every check of the report passes, the south band exactly at its limit, and
setup slack after placement is +0.728 ns. The starting utilization is still
above the requirements' 50%.

``runs/credit-trial/tb_credit_v4.sv`` runs at L = 40 over 17,800 cycles from
100 cycles after configuration, with a chaining source unless a row says
pausing. The change's bar of 12.8 Gb/s is 0.847 words per cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 22 20 12

   * - Traffic
     - Words per cycle
     - Packets per channel
     - Queue peak
   * - 1 channel, minimum 1 byte, 16 / 64 / 1,504 bytes
     - 0.528 / 0.288 / 0.267
     - 9,344 / 1,274 / 50
     - 1
   * - 1 channel, minimum 16 bytes at 16 bytes, 64 at 64 and 1,504
     - 0.533 / 1.000 / 1.000
     - 9,408 / 4,412 / 188
     - 1
   * - 1 channel after traffic on 8, minimum 64, at 64 / 1,504 bytes
     - 1.000 / 0.998
     -
     - 3
   * - 8 channels, minimum 64, 64 / 448 / 1,504 bytes
     - 0.960 / 0.942 / 0.848
     - 373-700 / 62-96 / 16-25
     - 3
   * - The same, pausing source
     - 0.868 / 0.935 / 0.839
     - 401-724 / 59-101 / 14-25
     - 3
   * - 8 channels, 16 bytes, minimum 16
     - 0.819
     - 510-2,688
     - 1
   * - 16 bytes, ``np_ready`` low for the first half, 1 / 8 channels
     - 0.237 / 0.370
     - 4,219 / 191-1,188
     - 47 / 48
   * - Packets under a 64-byte minimum mixed in: 1 channel 64 bytes, 8
       channels 64 and 448 bytes, 8 channels 64 bytes pausing
     - 1.000, 0.959, 0.926, 0.860
     - all served
     - 3

No run had an unexpected discard, a lost close or a word beyond the credit,
every channel was served, and the discards equalled the short packets sent.
A disabling write in the middle of a packet discarded that packet alone, and
a model of the counts in the bench matched the block at every check taken
with the windows out. With a 64-byte minimum one channel keeps one word per
cycle and eight channels reach 0.848 to 0.960 words per cycle with the
chaining source, just above the bar at 1,504 bytes, and 0.839 with the
pausing source there, just below it. With a 1-byte minimum one channel runs
at 0.27 to 0.53 words per cycle, because 48 words of exposure cannot fit in
48 entries beside an open packet, so its credits come in bursts.

Found in these runs:

- A ``CALENDAR`` write that stopped listing three channels in TAPER left
  them without a slot for their hungry word, so they kept their places for
  good and held channel 0 without credit for 11,000 cycles. Such writes are
  outside the guarantee, but the third version survived them. The change
  should let a channel that no slot lists leave TAPER without the word, or
  state the hazard.
- At 16 bytes with a 16-byte minimum, one channel was booked for 5,351
  cycles against 12,063 for another. The cause was not found.
- ``replaced(c)`` at 5 bits raised 8 channels at 1,504 bytes from 0.802 to
  0.848 words per cycle, which is not understood either.

Not run on the fourth version: DIP-2 errors, resets, ``CREDIT`` writes under
traffic, a source beyond its credit, the project's testbench, equivalence,
timing after placement, the message model. The fifth version's fixes (design
review, rows 70 to 83) are not in this RTL.

Testbench on the third version
------------------------------

``runs/credit-trial/bench-v3.diff`` (against commit 2c3a639, ``tb/`` and
``designs/*.json`` only) brings the project's testbench to the third version,
written from its text apart from the RTL: ``CREDIT`` 4 and 4 with
``TURN_CYCLES``, a source that keeps the larger credit after a wrong DIP-2
(``dip2_faults`` corrupts DIP-2 words on the wire), the model's view of the
counts and of the words dropped beyond the credit, the run beyond_credit in
place of pending, probes for at most 64 committed entries and for a close
that finds the queue full, a workload that fails any channel not served
within 8 turns, one_chan runs at 16, 48, 64 and 1,518 bytes with every
channel enabled and one after traffic on 8 channels, and credit_edges with a
wrong DIP-2, a turn that ends inside a packet with a parked packet, and a
64-cycle core reset. The sign-off command allows 12 bench runs, so ``+test``
takes a list of runs.

Each new check was seen to fail once on a bad input, in a scratch copy of the
bench: the second reading of ``fs_stat`` with one block of slack (29 to 30
words outside the credit per port), the queue-full probe with its room tied
to 0, the entry probe with a word left uncounted (65 entries), the drop view
with the verdict forced to taken, beyond_credit with the rogue channel
obeying the status, the service check with channel 7 left out of
``CALENDAR``, the DIP-2 case with one block more kept, and the parked-packet
order with ``TURN_CYCLES`` 4,095.

On the third version's trial RTL, in the four-state simulator with the
probes and in Verilator through the sign-off's design and bench checks, 11
of the 12 run lists passed and errors,beyond_credit failed in both:

::

  BENCH FAIL 113208.4 ns: port 2: 341 words queued and none sent for 6000 cycles
  P 11005 slot chan 4 state 2 wanted 01 credit_sum 16 window_term 44 exposure_after 64 entries_booked 65 fits 0

Channels 0 to 3 had finished, and their sources kept 4 words each. After
each ``OFFER_CYCLES`` they tapered, went IDLE and were offered again, and
every booking reloaded the window, so the exposure stayed at 60 and channel
4's open packet never got its credit. It happens with the rogue source
obeying the status too, and the text gives the same answer as the RTL: its
port bound assumes that the windows run out, which channels offered again and
again prevent. This is a deadlock of the third version's rules. The fifth
version's claim for a refused credit is meant to end it, and it is a case
for the review of that version. The drop checks passed: the rogue lost 257
to 357 words and no other channel lost anything.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (third version's trial, simulator)
     - Value
   * - ``port_gbps`` / ``port_in_gbps``
     - 12.466 / 12.933 (Verilator 12.524 / 12.396)
   * - one_chan at 16, 48, 64 and 1,518 bytes
     - 15.105 each
   * - one_chan_64 after traffic on 8 channels
     - 2.568
   * - short_stall
     - 12.371
   * - Longest wait of a channel in the workload
     - 9,054 cycles

The 12 run lists take 47 to 51 s in Verilator against the sign-off's budget
of 40 s (release 1.1's bench takes 24.5 s). Not done: the configuration
run's exact credit test and the idle run's rotation checks for the
exposure, a 64-cycle fabric reset in credit_edges, coverage, mutants, gate
runs and ``make check-probes``. The probes use the trial RTL's signal names.

Fifth version
-------------

``runs/credit-trial/rtl-v5.diff`` (against commit 2c3a639, the fourth
version included) follows the change's fifth version as committed in
d589c32: per-channel minimum words, one entry count (exposure + J) / ``MW`` +
m for the pool and the port bound, disabled channels in the bound, enables
reset to 0, the claim for a refused credit, turns ended only by active
channels, two descriptors a cycle into the queue. It departs from the text
in these points: a channel that no slot lists leaves TAPER without its
hungry word once its window is out (the fourth trial's ``CALENDAR``
deadlock); the pool test takes the queue, m and J one edge late with the
last booking added; the claim loads one edge late and claims its rise over
``MW`` rounded up, plus one; the offer uses a registered bound test; a
disabled channel's minimum words is 4 and short packets are judged by
``mw(c)`` whatever the policy; a short disabling close waits for a cycle
without an input drop; the 6-bit queue counts limit ``CHANNELS`` to 27.

==================  ======================  ======================  ======================
cells (flops), um2  release 1.1             fourth version          fifth version
==================  ======================  ======================  ======================
partition           16,811 (4,912), 361.6k  18,110 (5,258), 386.7k  19,159 (5,409), 402.8k
FIFO status         3,987 (471), 56.8k      5,108 (599), 71.5k      6,089 (727), 85.6k
completion queue    1,834 (912), 54.8k      2,561 (1,218), 73.8k    2,719 (1,218), 75.4k
==================  ======================  ======================  ======================

::

  starting utilization 56.3%   [fourth 54.1%; release 1.1 50.6%]
  utilization          pass  60.4% of the core less macros, 63.3% of the rows
  region south_band    FAIL  66.6% of 179231 um2 of rows
  region east_column   FAIL  65.7% of 329038 um2 of rows
  region north_band    pass  64.9% of 237356 um2 of rows

The fifth version costs 1,049 cells more than the fourth, most of them in
the FIFO status, fails two floorplan regions again, and its setup slack
after placement is +0.048 ns. The queue's second write port costs 158 cells.

``runs/credit-trial/tb_credit_v5.sv``, L = 40, ``CREDIT`` 4 and 1, chaining
source unless stated:

.. list-table::
   :header-rows: 1
   :widths: 50 22 18 10

   * - Traffic
     - Words per cycle
     - Packets per channel
     - Queue peak
   * - 1 channel, minimum 1 byte, 16 / 64 / 1,504 bytes
     - 0.259 / 0.259 / 0.213
     - 4,584 / 1,147 / 40
     - 1
   * - 1 channel, minimum 64, 64 / 1,504 bytes
     - 1.000 / 1.000
     - 4,424 / 188
     - 1
   * - 1 channel after 8, minimum 64, 64 / 1,504 bytes
     - 1.000 / 1.000
     - 2,659 / 106
     - 2
   * - 8 channels, minimum 64, 64 / 448 / 1,504 bytes
     - 0.963 / 0.936 / 0.788
     - 443-728 / 62-98 / 14-25
     - 3
   * - The same, pausing source
     - 0.879 / 0.923 / 0.773
     - 376-704 / 57-101 / 13-22
     - 3
   * - 16 bytes, ``np_ready`` low for the first half, 1 / 8 channels
     - 0.118 / 0.335
     - 2,094 / 676-858
     - 46 / 47
   * - Mixed: short packets, one mark-policy channel, a minimum lowered
       and a channel disabled during traffic, 64 / 448 bytes
     - 0.663 / 0.661
     - 324-386 / 40-67
     - 2 / 4
   * - 8 of 16 channels, reset against doubled ``CALENDAR``, 1,504 / 64
       bytes
     - 0.601 against 0.811 / 0.682 against 0.964
     - 11-28 / 311-862
     - 3
   * - 1 active channel, 15 quiet ones listed, 16 / 64 / 1,504 bytes
     - 0.177 / 0.217 / 0.185
     - 3,113 / 957 / 34
     - 1

No close was lost, no word went beyond its credit and every channel was
served. A ``CALENDAR`` rewrite during traffic ran at 1.000 words per cycle,
and a disabling close beside an input close lost nothing. Found:

- A lowered minimum never took effect, because channel 2 always held credit
  or a parked packet, so its packets of 1 to 3 words were discarded although
  the new minimum allowed them: a loss of good packets under the fifth
  version's rule, which the sixth version changes (design review, row 88).
- One channel with a 1-byte minimum fell to 0.26 words per cycle (fourth
  trial 0.53), because m counts a channel with credit and no packet open,
  which at ``MW`` 1 needs no entry.
- A mark-policy channel sets ``MW`` to 1 for the port, and eight channels
  at 64 bytes fell from 0.963 to 0.663.
- Eight channels at 1,504 bytes fell below the bar (0.788 and 0.773); the
  cause was not isolated.
- The reset ``CALENDAR`` gives a channel one slot in 18 cycles, 0.222 words
  per cycle at most.
- The bench's probe of booked plus queued entries read up to 2 over 48 at
  ``MW`` 1, because it reads m and J a cycle early; the queue peaked at 47.
- Repeated disabling writes were not checked: the bench's mode for them
  stalled after the first write.

Not run on the fifth version: DIP-2 errors, resets, ``CREDIT`` writes under
traffic, sources beyond their credit, ``CHANNELS`` 24, the project's
testbench, equivalence and the message model.

Testbench on the fifth version
------------------------------

``runs/credit-trial/bench-v5.diff`` (against commit 2c3a639, built on the
third version's bench) brings the testbench to the fifth version: ``CREDIT``
4 and 1 with each code booked at its own credit, enables reset to 0 (after
every reset the bench checks two passes for no credit, writes ``CREDIT`` from
the source's values and then enables channels), per-channel minimum words
with short packets of mark-policy channels delivered, a run that fails when a
compliant source loses a packet while the bench's count could not say
whether its word was taken, probes of booked plus queued entries at most 48
and of a full queue at an input or disabling close, short_packets rewritten,
one_chan_64 and one_chan_1518 at 64-byte minimums judged at one word per
cycle, four runs at 1-byte minimums for figures only, the workload at a
64-byte minimum with the chaining source, one_chan after the workload, and a
disabling write during back-to-back EOPs. There are still 12 run lists.

Every new check was seen to fail once on a bad input: an RTL that credits
before the channels are enabled (the fourth trial's), edited copies of the
fifth RTL (one that never leaves TAPER's hungry state, one without short
frees, one without the hungry word, one whose OPEN obeys ``HIGH``), and bench
copies that book hungry words at ``MAXBURST1``, skip the ``CREDIT`` write
after a reset, or apply a new minimum at once. Three reworked checks were not
seen to fail: the calendar check, the place-length check and the disabled
channel's single hungry word.

On the fifth trial RTL, in Verilator through the sign-off's design and bench
checks 11 of 12 lists passed (credit_edges failed), in the four-state
simulator 10 (credit_edges and errors,beyond_credit failed), and with the
probes 7 (backpressure, config and short_packets also failed). The causes,
all in the trial RTL, which was not changed:

- Its port bound was broken: channel 2 was offered while channel 1 was
  booked with 138 pages counted against 128, because the registered test
  was taken before channel 1's booking counted.
- In beyond_credit a word that the block dropped still took the credit
  booked on the same edge, so the rogue channel's next word, inside its
  count, was dropped as well. Only the rogue channel lost anything.
- Booked plus queued entries reached 49 for 1 to 17 cycles, because a
  booking in the cycle of a close is tested with the queue count of the edge
  before. No close found the queue full.

The third version's failing case (finished channels that keep their credit,
offered again and again, while another channel has a packet open) now
passes. The minimum lowered in short_packets never took effect on 2 of the 4
ports, as the fifth trial also found.

.. list-table::
   :header-rows: 1
   :widths: 44 20 18 18

   * - Figure
     - Fifth, four-state
     - Fifth, Verilator
     - Fourth
   * - ``port_gbps`` / ``port_in_gbps``
     - 13.378 / 12.589
     - 14.565 / 14.613
     - 12.000 / 13.477
   * - one_chan_64, one_chan_1518 (64-byte minimum)
     - 15.105
     - 15.105
     - 15.105
   * - one_chan at 16 / 48 / 64 / 1,518 bytes, 1-byte minimum
     - 3.913 / 3.895 / 3.896 / 3.879
     - the same
     - 7.841 / 6.570 / 4.189 / 2.807
   * - one_chan_64 / one_chan_1518 after the workload
     - 15.105 / 3.322
     - 15.105 / 3.322
     - 15.105 / 2.292
   * - short_stall
     - 11.264
     - 11.264
     - not measured

The 1,518-byte rate after the workload is the cap of the reset ``CALENDAR``
(4 words a pass). The longest wait of a channel in the workload was 4,973
cycles. The 12 lists took 32.9 s of the sign-off's 40 s budget on an idle
machine (about 37 s if credit_edges ran to its end) and 49 s with other
simulations sharing it. Not run: design review rows 71, 73, 76 and 78, a
direct check of the claim, coverage, mutants, gate-level runs and ``make
check-probes``.

Tenth version
-------------

``runs/credit-trial/rtl-v10.diff`` (against commit 1ad99de, ``rtl/`` only)
brings the fifth version's trial RTL to the change's tenth version: mw(c)
and the policy kept with each packet from its SOP, ``MW`` over the enabled
channels that are booked or dirty in one register that the entry count and
the SOP latch share, a lowered ``MW`` that waits for its entries and the port
bound with ``PORT_INFO`` bit 23, every disabling close queued through the
queue's second write port, TAPER's hungry words in two passes, the offer
timer started by the first booking, inactive channels with a ring after 32
passes, one claim per port and one entry kept back. The allocator's pick now
builds the claimed page's bit from its one-hot group and member picks, which
saved 310 cells with the two frees a cycle kept.

Synthesis is the project's script at ``CHANNELS`` 8, and the units were also
synthesized alone, so their figures do not add up to the partition's. Area
is cell area without the SRAMs.

==================  ======================  ======================
cells (flops), um2  fifth version           tenth version
==================  ======================  ======================
partition           19,159 (5,409), 402.8k  18,667 (5,441), 398.9k
FIFO status         5,950 (727), 85.0k      5,790 (735), 83.7k
completion queue    2,728 (1,218), 75.5k    2,728 (1,218), 75.5k
allocator           1,220 (158), 17.9k      910 (158), 15.1k
input               1,585 (445), 32.8k      1,520 (469), 33.2k
==================  ======================  ======================

``make place check-floorplan`` on the locked outline:

::

  utilization          pass  60.0% of the core less macros, 62.7% of the rows
  region south_band    FAIL  66.8% of 179776 um2 of rows
  region east_column   pass  64.9% of 329078 um2 of rows
  region north_band    pass  64.5% of 236810 um2 of rows

Setup slack after placement is +0.635 ns (fifth version +0.048 ns). The
status decision is 23 logic cells deep. The per-channel state and admission
updates after a grant are 30 to 31 deep and start at -0.9 ns before repair.

The south band takes its height from the flops of the input, the allocator
and the link, against those of the queue and the reader in the north band.
Placed, the bands hold other units: of the cells whose names carry their
unit, the south band holds the port registers (30.4k um2), 31.1k of the FIFO
status's 47.8k and 9.7k of the input's 30.3k, the north band the whole link
(61.7k), 48.6k of the reader and 18.4k of the queue, whose other 61.5k sit in
the east column, and 49k and 25k um2 of flattened logic that no unit names.
A trial global placement inside the macro placement, tried to size the bands
by the area each draws, gave the same 43% as the flops: the imbalance (south
66.8%, north 64.5%) appears only with timing-driven placement and repair. At
equal density both bands would be at about 65.5%, so the band height alone
does not close the region at this size; the RTL has to shrink as well.

The layout went on to the clock tree and global routing, in the same
outline and flow as release 1.1, once at the rule's 43% and once with the
south band forced to 47% of the band height (release 1.1 takes 48%):

==============================  ================  ================
tenth version                   south band 43%    south band 47%
==============================  ================  ================
south / east / north region     66.8 / 64.9 /     67.3 / 64.6 /
                                64.5%             64.2%
setup / hold after the tree     +0.958 / +0.100   +0.893 / +0.102
first routes' overflow          4,580 tracks      3,488 tracks
overflow left                   1 track           0
==============================  ================  ================

::

  violation type: Horizontal congestion
    srcs: ... net:u_status.quiet_q\[0\] net:u_status.ring_q\[3\]
    comment: capacity:20 usage:20 congestion:1
    bbox = (684.0000, 180.0000) - (691.2000, 187.2000) on Layer -

At 43% the one track left is at the south-east corner of bank 0, the same
gcell edge as the ninth version's trial, where the FIFO status's nets turn
from the south band into the east column; the flow stops there. At 47% the
route ends clean (release 1.1's first routes: 2,237 tracks), but the placer
fills the taller band to 67.3%: the FIFO status moves into it whole (45.5k
of 46.7k um2 against 31.1k at 43%). The band's density follows the logic
that the pins draw, not its height, so the region limit needs a smaller
partition, and the band rule, which counts the queue's flops as north
although they sit in the east column, gives the south band too little
height for routing once the queue grows. Neither change is in main's flow.

``runs/credit-trial/tb_credit_v10.sv``, L = 40, ``CREDIT`` 4 and 1, the
source starting its next packet on its leftover credit unless stated, 20,000
cycles a run:

.. list-table::
   :header-rows: 1
   :widths: 56 16 16 12

   * - Traffic
     - Words per cycle
     - Packets per channel
     - Queue peak
   * - 1 channel in every slot, 64 or 1,518 bytes, 64-byte minimum
     - 1.000
     - 4,424 / 186
     - 1
   * - 1 channel, 16 bytes, 16-byte minimum (``MW`` 1)
     - 0.523
     - 9,256
     - 1
   * - 8 channels, 64 to 1,518 bytes, reset ``CALENDAR`` and 1-byte minimum
     - 0.582
     - 17-32
     - 3
   * - 8 channels, 64 to 1,518 bytes, 64-byte minimum, 2 slots each
     - 0.906
     - 22-50
     - 6
   * - 8 channels, 1,504 bytes, 64-byte minimum
     - 0.829
     - 15-26
     - 2
   * - 16 bytes, ``np_ready`` low for the first half, 1 / 8 channels
     - 0.236 / 0.347
     - 4,171 / 152-1,480
     - 46 / 46
   * - 8 channels of 64 bytes with short packets, a mark-policy channel and
       a minimum lowered to 16 bytes during traffic
     - 0.717
     - 290-558
     - 2
   * - 8 channels of 64 bytes, one disabled with a packet open and enabled
       again 500 cycles later, 4 times
     - 0.966
     - 12-829
     - 6
   * - 16 channels of 64 bytes, a minimum lowered during traffic (applied
       after 1,226 cycles)
     - 0.583
     - 115-233
     - 1
   * - 1 active channel, 15 quiet ones listed once each
     - 0.214 (cap 0.222)
     - 944
     - 1
   * - 1 active channel in 15 slots, 1 quiet channel in the 16th, 64-byte /
       1-byte minimum on the quiet one
     - 1.000 / 0.346
     - 4,410 / 1,531
     - 1
   * - 8 channels of 64 bytes, one source sending without credit
     - 1.000 sent
     - 199-548
     - 3

No run lost a packet or deadlocked, no close found the queue full and the
queue held at most 48. The rogue source's 4,042 words beyond its credit were
dropped and no other channel lost anything. Found:

- With the exposure's window term at the window less 3, the run of 16-byte
  packets with ``np_ready`` low lost one packet: a close found 47 queued and
  one being written. The trial takes a word from the counts two edges after
  the pins, one edge later than the change's table of edges, so its term is
  the window less 2. The text's term holds only for a word taken on the edge
  after the pins.
- A booking on the edge on which a lowered ``MW`` takes effect was tested at
  the old ``MW`` (design review, row 129, found by the review as well). The
  trial refuses bookings on that edge.
- A quiet listed channel at a minimum of 16 bytes or less holds ``MW`` at 1
  for good once it has been offered, because it stays dirty with its hungry
  word's credit. One active channel then falls from 1.000 to 0.346 words per
  cycle (design review, row 156).
- The rogue source drives its channel's ``replaced(c)`` to the saturated
  value of 31, so after the window the trial's ``credit(c)`` stands up to 4
  above the exact count until the next words. No compliant source reached
  it.

The trial departs from the text in 21 points, each losing rate, never a good
packet: the minimum judged at the close as written, with mw(c) and the policy
kept per packet; ``PORT_INFO`` bit 23 at 1 while any lowering waits, an
offer or a ring included; bookings tested at the lower ``MW`` while a
lowering waits, and the lowering applied three edges after its test; the
enable taking effect an edge late; claims counted at ``MAXBURST1`` pages and
taken an edge after the refusal; timers in ticks of 128 cycles; one shared
32-pass ring count; the window term above; sums taken an edge late with the
last booking added; every code tested for the larger ``MAXBURST``; ``J`` at
``MW`` - 1 for every open packet; a registered port bound summed one channel
a cycle; unlisted channels leaving TAPER without hungry words; ``CHANNELS``
at most 27; the ``CREDIT`` terms one edge late. Verilator's lint is clean on
the changes, and ``signoff run signoff/s4rx_port.toml --only design`` passed
its 14 checks.

Not run on the tenth version: the project's testbench, coverage, mutants,
gate-level runs, equivalence, DIP-2 errors, resets and ``CREDIT`` writes
during traffic, an SOP inside an open packet, ``CHANNELS`` 24 and the message
model.

Thirteenth version
------------------

``runs/credit-trial/rtl-v13.diff`` (against commit 1ad99de, ``rtl/`` only)
brings the tenth version's trial to the change's thirteenth version: words
taken from ``replaced(c)`` only while the port window covers them, and every
replaced count cleared as it runs out; the bound's ``MAXBURST1`` and
``MAXBURST2`` the largest written since every channel was clean; TAPER's
first hungry word adding ``MAXBURST2`` to what is left; the bound's booked
channel at ``MAXBURST1`` + ``MAXBURST2``; an enabling write that waits for
IDLE; a queue of 2 x ``CHANNELS`` + 9 above 19 channels; ``QUEUE_HIGH`` 0
acting as 1. The trial takes a word from the counts two edges after the
pins, so its window term and its clearing threshold are the window less 2
where the text has 3 (section Tenth version). The other rules of the
eleventh to thirteenth versions were already true of the tenth trial.

The area came back from the FIFO status, counted on the unit alone: the
pointer's channel summed as booked so that the offer compares two sums
(-206 cells), each booked channel's ``Pb`` from its own maximum length
(-119), the per-channel window in 32-cycle ticks and the turn and offer
timers in 512 and 256-cycle ticks (-167, -79 and part of -177), the first
hungry word's credit formed once for the slot channel (-122), ``MW`` from two
flags (-82), and duplicate registers of the word's channel (-14 and 5 flops).

==================  ======================  ======================
cells (flops), um2  tenth version           thirteenth version
==================  ======================  ======================
partition           18,667 (5,441), 398.9k  18,106 (5,309), 388.1k
FIFO status         5,790 (735), 83.7k      5,119 (610), 73.7k
input               1,520 (469), 33.2k      1,506 (464), 33.2k
==================  ======================  ======================

::

  utilization          pass  58.5% of the core less macros, 61.1% of the rows
  region south_band    pass  64.6% of 179776 um2 of rows
  region east_column   pass  63.6% of 329078 um2 of rows
  region north_band    pass  62.8% of 236810 um2 of rows
  all checks passed

Every floorplan check passes, the south band with 0.4 points to spare. Two
builds of 18,290 and 18,106 cells (5,342 flops) still placed the band at
66.6% and 65.7%, so the margin moves with the placement. Setup slack after
placement is +0.834 ns. The status decision is 26 logic levels at +1.25 ns
before repair; the per-channel updates after a grant are 32 levels at -0.56
and -0.69 ns and the credit sum 37 at -0.88 ns before repair, which the
placement's repair closes.

``runs/credit-trial/tb_credit_v13.sv`` adds to the tenth trial's checks a
count model with the new first hungry word and clears, a check that no word
is taken from a replaced count after its clear (176 to 17,703 such words a
run, none late), bookings in step with ``fs_stat``, and a satisfied slot with
no booking or offer on the edge on which a lowered ``MW`` takes effect.
Selected rows of its 27 runs (all with zero loss):

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - Traffic
     - Words per cycle
     - Tenth
     - Queue peak
   * - 1 channel in every slot, 64, 1,518 or 48 bytes at a 64 or 48-byte
       minimum
     - 1.000
     - 1.000
     - 1
   * - 1 channel, 16 bytes (``MW`` 1)
     - 0.539
     - 0.523
     - 1
   * - 8 channels, 64 to 1,518 bytes, 64-byte minimum, 2 slots each
     - 0.834
     - 0.906
     - 6
   * - 8 channels, 1,504 bytes
     - 0.739
     - 0.829
     - 3
   * - 16 bytes, ``np_ready`` low for the first half, 8 channels
     - 0.323
     - 0.347
     - 46
   * - 1 active channel in 15 slots, a quiet one at a 1-byte minimum
     - 0.473
     - 0.346
     - 1
   * - First hungry words missed as on a wrong DIP-2, queue full, second
       word held back up to 9,494 cycles (row 142)
     - 0.057 to 0.806
     - 
     - 44
   * - Channel disabled and enabled in TAPER (enable in force 159 cycles
       later, from IDLE)
     - 0.802
     - 
     - 3
   * - ``QUEUE_HIGH`` written 0, a parked packet
     - 0.496
     - 
     - 3

The coarser timers cost rate on several channels (0.906 to 0.834 and 0.829 to
0.739): a window ends up to 63 cycles late and a turn up to 511. With 16-cycle
window ticks and 128-cycle turn ticks the same two runs gave 0.909 and 0.830,
for about 120 cells more. A quiet channel at a 1-byte minimum still holds
``MW`` at 1 for the whole run (0.473), which the fourteenth version's rule
(row 156) is to remove. The trial found the rise tested for TAPER's first
hungry word misworded in the text (row 175, found by the review as well) and
the text's threshold of 3 tied to a one-edge take. The design check of the
sign-off passed its 14 items and Verilator's lint is clean at 8, 16, 20 and
27 channels.

Not run on the thirteenth version: the project testbench, coverage, mutants,
gate-level runs, equivalence, ``CREDIT`` written in traffic (rows 125, 126
and 149), rows 127, 128 and 153, resets in traffic, an SOP inside an open
packet, and ``CHANNELS`` 24 or 27 in simulation.
