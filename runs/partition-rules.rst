Partition manufacturability rules
=================================

The routed partition of the record Partition routing and views failed two rules of
``make check-rules-port``: clock wire above the leaves on Metal2 and Metal3, and a scan flop
without its free site. Both faults arise in the route stage, after the floorplan check has seen
the placement. We changed the route stage and the tree settings, ran the partition again on the
same netlist, and then rebuilt it from synthesis on the RTL of commit 483ded5.

Causes
------

- The router holds a clock net to Metal4 and Metal5 only when the net reaches no register clock
  pin, and it takes the clock pin of a clock gate for one. The 46 nets into the clock gates were
  therefore routed as leaves. They carried 1,120.2 um of the 2,898.7 um that the check found
  (``clknet_leaf_5__00610_`` alone 140.1 um). The rest lay on buffer nets of the tree, mostly in
  short runs just past the 1.5 um of pin access that the rule allows.
- Placement and global routing set the padding of the scan flops, but the detailed routing step
  did not. The router's antenna cure there puts its diodes in place of fill cells, and one of them
  (``ANTENNA_8``, ``sg13g2_antennanp``) went against the east side of ``u_regs.hold_q[7]``.

Before the fix, on the routed DEF::

    clock_layers       FAIL  2898.7 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 265 nets
      u_regs.hold_q\[7\]$_DFF_PN0_ beside ANTENNA_8 (sg13g2_antennanp)
    padding            FAIL  1 crowded sides among 4893 sg13g2_sdfrbpq_*, 0 sg13g2_mux4_1

Fix
---

- Before global routing, ``before_global_route.tcl`` walks the clock network from ``core_clk``
  (``clock_nets.tcl``) and holds each net above the leaves to ``CLOCK_ROUTING_LAYERS`` on its
  own. The setting stays in the database, so the repairs and detailed routing keep to it.
- After detailed routing, ``routed.tcl`` measures the same wire as the rule check: pieces on
  Metal1 to Metal3 that reach further than ``CLOCK_PIN_ACCESS`` (1.5 um) from a pin of their net.
  Such a net is routed again together with the nets that have wire within that reach of the
  piece, for at most three rounds. The step stops if a piece or a router violation is left.
- ``before_route.tcl`` sets the padding again before the fill, so the diodes of the detailed
  routing step leave one site free beside every scan flop.
- The tree is built without non-default rules (``-apply_ndr none``). With double spacing on the
  only two layers left to the trunks, the router could not keep one net to them in one of our
  trials and routed 2,283 um of ``clknet_leaf_0_core_clk`` on Metal2 and Metal3.
- A soft blockage keeps placement out of six rows below the south-east corner of bank 0, from
  10 um west of its east edge to 28.8 um east of it (``macros.tcl``). There the south band's wires
  turn north into the east column, and with the trunks on Metal4 and Metal5 global routing
  ended one track short at that corner on the netlists of the RTL in progress.
- The final stage's ``6_clock_layers.rpt`` now counts the same nets with the same reach.

The first form of the fix (layers net by net, padding, a reroute of the net alone) met both rules
on the old netlist. One net (``clknet_leaf_12_core_clk``) had 1.9 um of Metal3 past the reach
after the first route, and the reroute cleared it. On the RTL in progress the reroute of one net
alone did not clear ``clknet_leaf_3_core_clk`` in three rounds, while a reroute with its 16
neighbours did so in one. In the runs below no net needed a reroute.

We tried the final settings on four netlists: the old one, two of the RTL in progress and the
rebuilt one. All four routed without overflow or violations and met both rules. Without the
corner blockage, two of the three tried left one track of overflow. With the corner blockage and
the non-default rules kept, one of three did.

Results
-------

The flow's figures come from its own extraction with the nominal rules. "Same netlist" is the
netlist of the record Partition routing and views, run through the new flow outside the
repository. "Rebuilt" is ``make synth floorplan place cts route final views`` on commit 483ded5.

==========================================  ===============  ===============  ===============
figure                                      before           same netlist     rebuilt
==========================================  ===============  ===============  ===============
clock wire above the leaves on Metal2 and   2,898.7 um,      0.0 um           0.0 um
Metal3 beyond 1.5 um of a pin               265 nets
of it on nets into clock gates              1,120.2 um,      0.0 um           0.0 um
                                            29 of 46 nets    (42 nets)        (57 nets)
pin access on Metal2 / Metal3               573.7 / 414.0    487.9 / 506.0    517.2 / 530.6
                                            um               um               um
clock nets above the leaves                 389              382              416
crowded sides of scan flops                 1 of 4,893       0 of 4,893       0 of 4,917
setup slack, slow / fast                    +0.999 /         +0.900 /         +0.968 /
                                            +3.363 ns        +3.376 ns        +3.357 ns
hold slack, slow / fast                     +0.224 /         +0.121 /         +0.154 /
                                            +0.072 ns        +0.061 ns        +0.032 ns
register clock spread, slow                 0.262 ns         0.202 ns         0.271 ns
insertion mean, slow                        1.702 ns         1.636 ns         1.834 ns
global route overflow                       0                0                0
router violations                           0                0                0
==========================================  ===============  ===============  ===============

After the rebuild, ``make check-rules-port``::

    clock_layers       pass  0.0 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 0 nets
    padding            pass  0 crowded sides among 4917 sg13g2_sdfrbpq_*, 0 sg13g2_mux4_1
    reserved_tracks    pass  856 tracks every 1.68 um, 30483 Metal5 shapes, 0 on a track, 0 within spacing of one

``make check-floorplan`` passes on the rebuilt placement. The outline is 1029.60 x 1436.40 um,
the utilization 54.3% of the core less macros, and the east column, the fullest region, is at
63.0%.

Sign-off
--------

We ran ``signoff run signoff/s4rx_port.toml -j 6 --only logic,timing,layout,decks`` on the
rebuilt layout (``build/signoff/port_phys2``). It passed 20 groups and failed two::

    PASS  slack        42 of 42 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 114 s
    PASS  routing      6 of 6 items passed, 131 s
    ERROR power        0 of 1 items passed, 143 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL 17409.8 ns: port 3:
            packet tag 2c600004 of channel 3 left before packet tag 2ca00004 of channel 5, which completed first
    ERROR ir           0 of 1 items passed, 143 s
    PASS  lvs          10 of 10 items passed, 243 s
    PASS  drc          3 of 3 items passed, 641 s
    SIGNOFF FAIL s4rx_port (not signed off): 20 passed; failed: power, ir; not applicable: frozen; not run: lock,
    design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

======================================  ====================  ====================
sign-off figure                         before (port_phys)    rebuilt (port_phys2)
======================================  ====================  ====================
setup slack, slow / typical / fast      +0.952 / +3.042 /     +0.977 / +3.057 /
                                        +3.369 ns             +3.375 ns
hold slack, slow / fast                 +0.234 / +0.058 ns    +0.230 / +0.022 ns
clock latency, slow                     1.793 ns              1.927 ns
clock skew, slow                        0.247 ns              0.326 ns
clock slew, typical                     128.8 ps              127.0 ps
standard-cell area                      468,906 um2           479,730 um2
router violations                       0                     0
======================================  ====================  ====================

The worst hold end at the fast corner is ``u_path.u_pagebuf.wr_addr[4]`` into ``A_ADDR[4]`` of
bank 2. Power and ir need the workload's activity, and the workload run of the testbench fails on
the netlist. The netlist is equivalent to the RTL (equiv and rtl pass), and commit 483ded5 states
that 7 of the 11 testbench runs still fail on the RTL. Idle power and IR drop of the rebuilt
partition are therefore not measured.

Open points
-----------

- The corner of bank 0 stays the tightest part of the partition (116% of what detailed routing
  can fill at global route). One track decides there, so a larger RTL change can bring the
  overflow back.
- Hold at the fast corner has less room than before: +0.032 ns in the flow and +0.022 ns at
  sign-off, against +0.058 ns at the last sign-off.
- Power and IR drop are unchecked until the workload run passes.
- The reroute after detailed routing has only run on netlists routed with the non-default rules.
- The top's clock nets into the partitions' clock pins are routed by the top's own flow, which
  this change does not touch.
