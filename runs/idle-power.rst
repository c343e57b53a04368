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

Third attempt: root clock gates by unit (committed)
---------------------------------------------------

Every unit of both levels now sits behind a root clock gate whose enable is
a registered term of the unit's own pending work (the plan, section "Clock
gating"). The six root gates of the partition are fixed in the rows over its
clock pin, and with every port idle the free-running tree reaches only
them, ``i0_valid`` and the FIFO status. At the top the statistics engine,
each band, the core side of the crossing and the AHB slave have one each,
moved to the middle of the registers they clock. The FIFO status runs by
design at idle, and its pointer now moves only while a channel is eligible.
Synthesis infers enable gates below the root gates too (158 gates for
1,088 bits in the partition). The change was reviewed before its RTL was
written (the design review, rows 25 to 35).

``make check-idle-power`` on the layouts of commit ba401ea gave 4.469 mW
idle against 42.725 mW under the workload, **10.5%** (limit 15%). In the
release run (run record "Release 1.0") it gave 4.501 against 43.085 mW,
**10.4%**, on the final layouts, and in the release run of release 1.1, whose
top keeps its clock cells out of the RAM strips, 4.441 against 42.701 mW,
**10.4%**. The first figures:

.. code-block:: text

   run       window (ns)          clock toggles                annotated cells (mW) sequential    combin.      clock
   workload  13410.1 to 53178.6   core_clk 9387, fab_clk 7954  99.7%         42.725     20.544      9.259     12.922
   idle      5336.3 to 30764.9    core_clk 6002, fab_clk 5085  99.7%          4.469      1.847      0.305      2.317
   idle over workload of s4rx: 10.5% of standard-cell power, limit 15%
   IDLE POWER PASS

``make power-breakdown`` of the idle run, per copy of the partition and for
the top's own cells, before (the end-to-end run of commit 14bb6d1) and
after:

================================================  ==========  ==========
item                                              before      after
================================================  ==========  ==========
partition, all cells                              2.618 mW    0.998 mW
partition, clock buffers with no gate above       114 cells,  33 cells,
                                                  1.17 mW     0.33 mW
partition, clock gates on the free tree           153 cells,  60 cells,
                                                  0.24 mW     0.11 mW
partition, registers with no gate above           358 cells   108 cells,
                                                              0.26 mW
partition, FIFO status registers                  0.47 mW     0.43 mW
top, own cells                                    1.130 mW    0.508 mW
top, clock buffers                                425 cells,  462 cells,
                                                  0.73 mW     0.39 mW
whole top, idle against workload                  26.7%       10.5%
================================================  ==========  ==========

The workload's own power fell too (43.32 to 42.73 mW, and the partition's
sign-off figure from 20.94 to 14.81 mW), because the units also stop while
a busy port has nothing for them. What still runs at idle is the FIFO
status (calendar, framing, DIP-2 and the admission registers, 108 free
registers and 60 of the gates that synthesis put on its registers), the
short free tree up to the root gates, and the top's trunk to the partition
pins and its root gates.

The corner of bank 0
~~~~~~~~~~~~~~~~~~~~

The second round had not routed because of the south-east corner of bank 0.
The cause was the input registers' region: the placer keeps every other
cell out of a region, and the region over the whole band east of the SRAM
column left that band 13% full, so the logic between the south band and
the east column (the input stage's channel multiplexers, the port
registers' per-channel fields and their clock trees) crowded into the rows
under the bank's corner. The region now covers only the 13 rows under the
pins (commit b8b8791). The table gives the global route's use of the corner's
tightest gcell edges, counted from the route guides, against the capacity
that the router reported for them; before is the committed design of commit
14bb6d1, after the root-gated design of commit ba401ea:

==============================  ========  ============  ============
gcell edge (um)                 capacity  before        after
==============================  ========  ============  ============
horizontal at (684.0, 187.2)    26        26 (0 left)   16 (10 left)
horizontal at (684.0, 201.6)    21        19 (2 left)   17 (4 left)
vertical at (691.2, 201.6)      25        24 (1 left)   21 (4 left)
vertical at (698.4, 201.6)      25        23 (2 left)   18 (7 left)
==============================  ========  ============  ============

The router's tightest area moved from the corner, (662.4, 172.8) um at 113%
of what detailed routing can fill, to (720.0, 662.4) um at 102%, with 0.1%
of the die over 100% in place of 0.6%. Global routing of the partition ends
with no overflow after 4 extra rounds, in place of 17, and at full capacity
there is no adjustment left that hides a shortage.

The top's RAM strips
~~~~~~~~~~~~~~~~~~~~

At the top the root gates moved the statistics engine's placement enough
that global routing was 26 to 48 tracks short at the west mouth of the strip
above the byte RAM. The band nets that pass a statistics RAM from end to
end (332 nets) now run on Metal4 and Metal5 over the RAM, Metal2 keeps all
its tracks and the RAM straps stand twice as far apart (the plan, section
"Floorplan", Top). Global routing of the top then ends with no overflow and
its tightest area at 122%. The detailed router reports the die as hard to
route (wires on tracks fitted to pins, vias and straps) and takes about a
minute more than before.

Not checked or still weak
~~~~~~~~~~~~~~~~~~~~~~~~~

- The figure comes from the layout flow's parasitics, as before, not from
  the sign-off runs' extraction.
- The gated registers still cost 0.19 mW per partition at idle (clock pins
  of closed gates' registers and leakage); they were not broken down further.
- The idle run holds every port idle for its whole window; partly idle
  traffic was not measured.
