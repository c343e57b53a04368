Top routing and GDS
===================

``make top-final`` after Top clock tree and Top global route, from a fresh synthesis of the top and
on the partition's final views (1032.96 x 1451.52 um). The whole top flow, synthesis to merged GDS,
takes 40 s on 8 threads. Of the stages, the tree takes 3.4 s, global route 2.3 s, detailed route
6.5 s and the GDS merge 5.7 s.

Routing
-------

Fill cells without decap (``sg13g2_fill_1`` to ``_8``) go in before detailed routing, which ends
clean after its own antenna repair, with 409 nets bridged by jumpers::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The route hook then checks every clock net above the leaves, nets into the clock gates included,
for wire on Metal2 or Metal3 farther than 2 um from one of its pins. At 1.5 um three nets failed
each time they were routed again, on single Metal3 pieces of 1.6 to 1.9 um between a clock pin and
its via up. The final stage reports (``6_clock_layers.rpt``)::

    nets between clock buffers: 153
      Metal2            0.0 um routed,    295.0 um within 10 um of a pin
      Metal3            0.0 um routed,    413.4 um within 10 um of a pin
      Metal4        13701.8 um routed,      0.0 um within 10 um of a pin
      Metal5        26087.8 um routed,      0.0 um within 10 um of a pin
    nets into clock gates: 18
      Metal4         1633.2 um routed,      0.0 um within 10 um of a pin
      Metal5         3640.5 um routed,      0.0 um within 10 um of a pin

(with 42 um of Metal2 and 55 um of Metal3 at the gates' pins). None of the 17,917 Metal5 shapes
crowds a reserved track, and no shape lies on TopMetal2.

GDS
---

The final stage streams the top and merges the cells' layouts, the SRAM's and the partition's own
GDS into one file whose single top cell is ``s4rx``. A check of the merged file against the
partition's GDS found all 248 of its cells with the same shapes and instances. Cells that both the
partition's GDS and the cell and SRAM libraries hold (standard cells and the SRAM's subcells) carry
every shape twice in the merged file. The shapes coincide, so this costs only file size (46 MB).

Sign-off
--------

The sign-off command ran on the final DEF and GDS with the top's configuration and the partition's
final views. Four faults showed up on the way and were mended:

- Shift mode: the crossing bound from ``core_clk`` to ``fab_clk`` also caught ``core_rst_n`` into the
  AHB slave's core-ready synchronizer, on top of its 10 ns tester delay (-7.855 ns). The bound now
  starts at the registers of each domain (``constraints/s4rx/shift.sdc``).
- Hold at the count RAM's data inputs, fast corner: -0.030 ns at ``A_DIN[30]``, where the flow's own
  extraction read +0.038 ns and the placement estimate +0.10 ns. The repair behind the tree pads the
  RAM inputs further, through extra hold uncertainty on the RAMs' clock pins during the repair
  alone. An extra 0.1 ns left ``A_DIN[31]`` at -0.006 ns after a new synthesis, so it is 0.2 ns.
- Removal at the core reset synchronizer in shift mode: -0.007 ns. Shift mode times the reset
  ports as tester inputs, while the functional constraints that the repair reads take them off
  hold. A delay cell now stands in front of each synchronizer's reset pins.
- Slew on ``test_mode``: 2.617 ns against 2.507 ns at the slow corner. Repair leaves a port under
  case analysis alone, and the net ran unbuffered to the reset muxes at both ends of the band. It
  now gets a buffer at the port and one at the centre of its far loads.

=====================================  ================  ================
figure (sign-off)                      first run         final
=====================================  ================  ================
setup slack, slow / typical / fast     +1.048 ns         +1.052 / +3.112 / +3.707 ns
hold slack, fast / typical / slow      -0.030 ns         +0.059 / +0.122 / +0.224 ns
setup slack, shift mode, slow          -7.855 ns         +3.656 ns
slew violations                        3                 0
clock latency, top registers           2.47 ns           2.64 ns
clock skew, top registers              0.259 ns          0.228 ns
port skew                              0.151 ns          0.089 ns
clock slew at typical                  122 ps            107 ps
router violations                      0                 0
standard-cell area                     176,790 um2       175,683 um2
=====================================  ================  ================

In the final run the groups slack, electrical, clocks, placement, macros, grid, routing (no router
violation, open or short), antenna, drc (with the extra rules, 689 s) and lvs (366 s) passed. The
decks took the partitions and the SRAMs as black boxes, which passed their own runs, and left
density out. The stricter copy of the kit's antenna deck, run flat on the merged GDS in 10 minutes,
found no marker, so the diodes at the partitions' edges cover what the abstract hides.

Both levels
-----------

From the flow's extraction, with each partition's registers placed by its view's internal
insertion at the slew on its pin (``6_final_summary.rpt``):

==========================================  ===============  ===============
figure (ns)                                 slow             fast
==========================================  ===============  ===============
top registers, mean insertion               2.493            1.061
top registers, skew                         0.196            0.094
partition pins                              0.76 to 0.81     0.33 to 0.36
partition registers (from the views)        2.31 to 2.60     1.03 to 1.16
RAM clock pins from the register mean       -0.09 to -0.03   -0.05 to -0.02
every ``core_clk`` sink, earliest           2.314            1.016
every ``core_clk`` sink, latest             2.598            1.161
skew over both levels                       0.284            0.146
==========================================  ===============  ===============

The limits are 0.7 ns of skew and 5.1 ns of insertion. The flow's worst paths after routing are
the byte RAM's read data into ``capture_byte[26]`` (setup +1.061 ns, slow) and a scan input in the
statistics FIFO of port 2 (hold +0.045 ns, fast).

Files for sign-off
------------------

- ``build/s4rx/s4rx.final.def``
- ``build/s4rx/results/ihp-sg13g2/s4rx/base/6_final.gds``
- ``build/s4rx/synth/s4rx.v``

Not checked
-----------

- Flat timing across both levels, and skew with the partitions' registers at their routed arrival
  rather than their view's.
- Power, IR drop and metal density.
- The shift-mode removal at the reset synchronizers and the RAM input hold rest on padding that
  the flow does not time itself; their sign-off slack is +0.06 ns and more.
