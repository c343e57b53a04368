Idle power
==========

The target is standard-cell power with every port idle at most 15% of the
workload's, at the slow corner on the routed top with extracted parasitics
(Specification, "Idle power"). ``make check-idle-power`` measures it; ``make
power-breakdown`` splits the idle run's cell power by unit and kind of cell,
and the partition's clock buffers, gates and registers by whether a clock gate
stands above them. The breakdowns below are per copy of the partition, from
the idle run; the ratios are for the whole top.

Starting point
--------------

On the routed design of commit e254aa1 (the previous session's whole sign-off
runs) the check gave 18.791 mW idle against 49.686 mW under the workload,
37.8%. The idle power was registers clocked on every cycle and the clock tree
that feeds them; the logic itself switched little (0.57 mW over the whole top).
In each partition (from the same netlists, with an ad-hoc split that
``scripts/power_breakdown.py`` now makes):

======================================  ========  =========
item                                    cells     mW
======================================  ========  =========
registers without a gate above them     1,035     2.29
clock buffers without a gate above      192       1.79
of the registers: FIFO status           477       1.12
of the registers: allocator             158       0.33
of the registers: reader                122       0.25
everything behind a gate                --        under 0.05
======================================  ========  =========

A register that is clocked costs about 2.1 uW here whether its data moves or
not, so the cure is to stop the clock, not the data. The FIFO status wrote its
copies of the channel maxima, page counts, reservations and partial sums on
every cycle, and the allocator its 128-bit page bitmap, although with every
port idle none of them changes.

First round (committed)
-----------------------

- Synthesis turns every register enable shared by eight bits or more into an
  sg13g2_slgcp_1 gate, except for registers already behind a gate of the RTL
  (commit 2ee79fa). The layout's scan swap puts the gates' test enables on
  ``scan_en`` (commit ffd28e3). With four bits as the least, 158 gates came
  out and global routing of the partition was one track short at the
  south-east corner of bank 0; eight bits gave 95 gates for 677 bits, with
  21 bits fewer gated, and routed.
- The FIFO status writes its maxima when the configured length changes, and
  its page counts, reservations and partial sums only where the value
  differs; the allocator writes its bitmap on a refill or a free (commit
  071f66d). Each left-out write would have written the value already held.

The partition's RTL bench and coverage passed on it, and its whole sign-off
run passed every check but ``record`` (the power figure moved from 24.04 to
20.94 mW), in ``build/signoff/port_cg1``. ``make check-idle-power`` on the
rebuilt levels gave 11.571 mW idle against 43.321 mW, **26.7%**. Per
partition, 358 registers and 114 clock buffers stayed free-running
(1.17 mW in those buffers).

Second round (tried, not committed)
-----------------------------------

A further round wrote more registers only where they change or on their
events: the FIFO status's open flags, the input stage's control registers
and channel flags, the reader's free, issue and read pipeline registers, the
delta counters' input stage and the allocator's count, and hung the port
registers' 35 gates and the delta counters' eight behind one root gate each.
Synthesis then gated 856 bits with 121 gates. The measured result was
9.470 mW idle against 44.135 mW, **21.5%**, with 193 free-running registers
and 70 free-running clock buffers per partition (1.0 mW in those buffers).

The RTL change is kept as a patch beside this record
(``idle-power-gating-2.diff``, against commit 70c1a65, for ``patch -p1``). It
is not committed, for two reasons found on the way:

- Global routing of the partition was one to four Metal2 tracks short at the
  south-east corner of bank 0 in every variant tried: the round as a whole,
  the port registers' root gate taken out, the input stage's changes taken
  out, the FIFO status and allocator changes alone, a ten-row placement
  blockage below the corner with a six-row one above it, full Metal2
  capacity in a box round the corner (which moved the shortage to
  neighbouring gcells), and Metal2 kept at 75% of its tracks everywhere in
  place of 70%. The router stops once no edge is short of real tracks, and
  leaves the last track over the reduced capacity in place. Holding the 296 context registers to the south band
  under the SRAM column, as the plan places them, made it fail outright: 763
  nets had to cross the edge of channel B against 269 tracks. About 90 nets
  cross the corner's five gcells: 33 bits
  of the PHY word on their way to the write registers in the channel mouths,
  the trees of the contexts' clock gates, whose registers are spread from the
  south band to the north band, and repair buffers. The committed round is
  itself within a track of the same limit.
- Writing a register without a reset only where its value changes never
  loads it: the comparison with an unknown start value is unknown, in the RTL
  (an ``if`` on x takes no branch) and at the gates. Tried on the link
  write's address and data, it left the gate-level workload run with unknown
  NP words (1,851 bench failures); that part was taken out before the 21.5%
  figure.

What is left to 15%
-------------------

At 21.5% the idle run still spends about 1.0 mW per partition in the
free-running clock tree, which reaches some 150 clock gates spread over the
whole partition, 0.2 mW in those gates' clock pins, and 0.45 mW in the
FIFO status, whose calendar, timers and offer rotation run by design with
every port idle. The top's own clock buffers take 0.6 to 0.8 mW. Reaching
6.6 mW (15% of the workload) needs root gates that keep the gated groups of
each unit off the free-running tree, contexts whose registers sit together,
and a floorplan with more room at the corner of bank 0. The target stays
open in ``signoff/pending``.
