Own checks on the routed partition
==================================

*Superseded.* This record is kept for how the checks were built and first
seen to fail. The current figures of every own check are in the run record
"End-to-end sign-off".

The sign-off command judges each level on its own. Four checks of ours cover what it leaves out:
the manufacturability rules, flat timing across both levels, skew and insertion over every
``core_clk`` sink of both levels, and the static IR drop summed over the levels. They are make
targets in ``scripts/checks.mk`` and write their reports to ``build/checks``.

===================== =======================================================================
target                measures
===================== =======================================================================
``check-rules``       clock layers, padding, reserved Metal5 tracks and TopMetal2 (with TM2.bR
                      on the GDS), on each level's final DEF and GDS
``check-flat-timing`` setup and hold of the top with the four partition copies, func and
                      shift, slow and fast corners, the top's constraints
``check-clock-tree``  skew and insertion of ``core_clk`` at the slow corner, from the flat
                      session
``check-ir-sum``      partition drop plus top drop per rail, from the two sign-off reports
===================== =======================================================================

Each check fails when its figure is over the limit, and also when an input or report is missing,
a sign-off run was made on another layout (its report lists the DEF by hash) or a line cannot be
read. The top is placed but not routed yet, so every top figure below is from the placed DEF and
every check that needs the top fails for now.

Rules on the partition
----------------------

We ran ``make check-rules-port`` on ``build/s4rx_port/s4rx_port.final.def`` (the final stage's
DEF, the one the sign-off command reads) and ``6_final.gds`` of the same run.

A leaf net is a clock net that drives register or SRAM clock pins and nothing that passes the
clock on. Every other clock net is above the leaves: the nets into clock gates, buffers and
inverters, and at the top the nets into a partition's clock pin. Pin access is lower metal that
lies wholly within 1.5 um of one of the net's own pins. The partition has 761 leaf nets and 389
above them, and none of these also drives a register::

    layer           leaf um     above um   of it access
    Metal2          19939.2       1692.4          573.7
    Metal3          19022.3       2194.1          414.0
    Metal4          19067.9      27014.1            0.0
    Metal5          21390.0      35688.4            0.0

=============== ======= ======================================================================
rule            result  figure
=============== ======= ======================================================================
clock layers    FAIL    2898.7 um on Metal1 to Metal3 beyond pin access, on 265 of 389 nets
padding         FAIL    1 crowded side among 4,893 scan flops (no ``sg13g2_mux4_1`` in the
                        partition)
reserved tracks pass    856 tracks, 26,998 Metal5 shapes, none on or within spacing of a track
TopMetal2       pass    no shape in the database, none on layer 134 of the GDS, no TM2.bR pair
=============== ======= ======================================================================

The clock layer failure is the router's handling of clock gates. It holds a clock net to Metal4
and Metal5 only where the net reaches no register clock pin, and it counts a clock gate's pin
as a register's. Of the 2898.7 um, 1120.2 um lies on 29 of the 46 nets into clock gates, and the
largest pieces are on those nets (``clknet_leaf_5__00610_`` 140.1 um). The rest lies on buffer
nets of the tree, mostly in short runs just beyond the 1.5 um reach. With a reach of 10 um,
877.2 um would remain. The final stage's own report (``6_clock_layers.rpt``) counts a piece by its
centre within 10 um and gives 241 um, so the figure depends strongly on how pin access is
drawn. The rule itself is not met either way.

The padding failure is ``u_regs.hold_q[7]``, whose east side abuts ``ANTENNA_8``
(``sg13g2_antennanp``). The router's antenna repair put the diode there after placement, which is
why the floorplan check on the placed DEF passed. The repair must keep the padding, or a diode
must be moved by an ECO.

Flat timing and clock tree, interim
-----------------------------------

Until the top is routed, ``check-flat-timing`` times the placed top (netlist and placement
estimates from ``build/s4rx/s4rx.placed.def``) with the partition's routed netlist and parasitics
from its sign-off run of the physical groups (``build/signoff/port_phys``, ``layout/final.v`` and
``parasitics/*.spef``), each copy read with ``read_spef -path``. Every session then fails on
purpose. The top's ``core_clk`` is still one net from the port, so the figures only show that
the session runs and that paths cross the partition pins:

=========== ============= ============= ============= =============
session     setup WNS ns  setup TNS ns  hold WNS ns   hold TNS ns
=========== ============= ============= ============= =============
func slow   -2.931        -723.7        -5.361        -3173.1
func fast   +0.558        0.0           -4.145        -2012.3
shift slow  -6.303        -6.3          -5.361        -10328.0
shift fast  -3.590        -3.6          -4.145        -7907.0
=========== ============= ============= ============= =============

Every loaded net was annotated and ``check_setup`` gave no warning in any session. As a check of
the method, the same session on the partition alone read +0.951 ns setup and +0.234 ns hold at
the slow corner, against +0.952 ns and +0.234 ns from the sign-off command.

``check-clock-tree`` on the same session counts 21,302 ``core_clk`` sinks, the 18 SRAMs included
(36 clock pins). Latency is taken midway between early and late arrival. The interim skew is
4.570 ns (limit 0.7) and the insertion 5.828 ns (limit 5.1), because the top has no tree yet.
The partitions' own spread is 0.25 ns each.

IR drop over both levels
------------------------

The partition's physical run gives 0.241% on VDD and 0.327% on VSS (``ir_drop_pct`` 0.327).
There is no top report with an IR result yet, so ``check-ir-sum`` fails on the missing input.

Planted faults
--------------

Each fault went into a copy outside the repository, and each was caught:

=========================================== ===================== ==========================
fault                                       check                 caught by
=========================================== ===================== ==========================
176.4 um of ``clknet_0_core_clk`` moved     ``check-rules``       clock_layers: 3075.1 um,
from Metal4 to Metal2 in the partition DEF                        the net listed first
Metal5 stripe on VDD at y = 100.8 um        ``check-rules``       reserved_tracks: 1 on a
(track 60)                                                        track
Two Metal5 stripes beside track 60, 0.1 um  ``check-rules``       reserved_tracks: 1 within
and 0.32 um from the edge of a wire on it                         spacing (the first only)
``_18306_`` (``sg13g2_a22oi_1``) moved      ``check-rules``       padding: 3 crowded sides,
against ``u_regs.rdata_q[11]``                                    both new flops named
TopMetal2 stripe on VDD in the DEF          ``check-rules``       top_metal2: 1 shape
Six TopMetal2 boxes in a GDS copy: a 6 um   ``check-rules``       top_metal2_gds: 6 shapes;
line 4 um from a 1 um line over 80 um, two                        tm2_spacing: exactly 1
narrow lines, and a wide pair over 40 um                          pair
One net (``_07423_``) taken out of the      ``check-flat-timing`` 4 unannotated loaded nets,
partition's slow SPEF                                             one per copy
Partition DEF changed after its sign-off    ``check-flat-timing`` not a finished sign-off
run                                         ``check-ir-sum``      run of that DEF
No top DEF and no top report                ``check-ir-sum``      top DEF missing
Top report with VDD at 2.9% (a copy of the  ``check-ir-sum``      VDD sum 3.141%
partition's report)
Top report without an ``ir`` check          ``check-ir-sum``      no ir result
Unreadable line in the latency list         ``check-clock-tree``  cannot read the line
=========================================== ===================== ==========================

Not checked
-----------

- The top's rules, flat timing on the routed top, the clock tree across both levels and the IR
  sum are still open. On the placed top (development only) the rule script found all 47 clock
  nets unrouted, no crowded side among 1,821 scan flops, no Metal5 shape near the 1,045
  reserved tracks and all four partitions on the reserved grid.
- The flat session reads the sign-off runs' extraction at maximum and minimum RC. The typical
  corner is not timed flat.
- TM2.bR is only tested on planted shapes, because no layout of ours draws TopMetal2.
- Metal5 in the partition abstract is not measured at the top beyond its tracks being open,
  because the abstract's wide obstruction strips would fail the wide-metal spacing that the real
  wires inside keep.
