Top clock tree
==============

``make top-cts`` on the placed top, 8 threads, about 3 s for the stage. The tree starts at the
``core_clk`` pin in the middle of the south edge and is built with clusters of at most 8 sinks, a
skew bound of 0.25 ns and a clock slew aim of 0.20 ns at the slow corner. The tree builder takes
each partition's insertion from the ``min_clock_tree_path`` and ``max_clock_tree_path`` tables of
its timing view, so the branches to the partition pins come out about 1.7 ns (slow) shorter than
those to the top's registers. The ``fab_clk`` tree sits at the band's east end with the AHB slave.

Timing repair runs in the stage's own hook with the constraints read again behind the tree, with a
hold margin of 0.1 ns. The stage report gives the spread of ``core_clk`` over both levels: the
top's registers and RAM clock pins at their own arrival, and the partition registers at the
arrival on the partition pin plus the view's earliest and latest internal insertion at that pin's
slew.

Reset chain
-----------

The placed run had strung 45 buffers in 23 levels behind the core reset synchronizer, down to the
band stage of ``u_port3``, though its recovery checks kept over 3 ns. The hook takes out every
buffer tree deeper than 8 levels and lets repair buffer the net again for slew and load::

    _02087_ from _04050_: 23 levels, 45 buffers taken out

On the final placement the hook took out a reset tree of 22 levels and 43 buffers. The rebuilt
reset net is 14 levels and 34 buffers deep in the final layout, mostly repeaters along the 2 mm of
band, and its worst recovery slack is +4.5 ns (slow).

Estimate against extraction
---------------------------

The first tree looked balanced by the placement estimate. A trial route of the same database,
extracted with the platform's rules, put the top's registers 0.6 ns later at the slow corner while
the partition pins hardly moved:

=====================================  ==========  ==========
figure (slow corner)                   estimate    extracted
=====================================  ==========  ==========
mean arrival, top registers            2.570 ns    3.163 ns
arrival at the partition pins          0.73 ns     0.81 ns
spread over both levels                0.346 ns    1.081 ns
spread over both levels, fast corner   0.148 ns    0.419 ns
=====================================  ==========  ==========

The trunk to the top's register groups runs mostly on Metal5 along the band. A fit of extracted
wire capacitance against routed length by layer, over 1,700 nets longer than 200 um, gave:

=========  ===========  =====================  ============
layer      layer table  extracted, plain nets  clock nets
=========  ===========  =====================  ============
Metal2     0.169        0.146
Metal3     0.183        0.179
Metal4     0.166        0.150                  0.100
Metal5     0.086        0.157                  0.134
=========  ===========  =====================  ============

(fF/um). Only Metal5 is far off, by a factor of about 1.8. The clock layer estimate
(``set_wire_rc -clock -layers``) had no effect, because the layer table decides every estimate.
``flow/s4rx/wire_rc.tcl`` now sets Metal5 to 0.145 fF/um after the platform's table, and the flow
reads it in every stage. With it the estimate and the extraction of a new trial route agreed:

=====================================  ==========  ==========
figure (slow corner)                   estimate    extracted
=====================================  ==========  ==========
mean arrival, top registers            2.423 ns    2.217 ns
spread over both levels                0.369 ns    0.377 ns
spread over both levels, fast corner   0.204 ns    0.175 ns
worst hold slack, fast corner          +0.100 ns   +0.057 ns
=====================================  ==========  ==========

The same trial showed the estimate on global routes to be the poor one here. It read setup at
-0.54 ns where both the placement estimate and the extraction gave +1.0 ns, and the repair on it at
global route added 1,791 hold buffers, mostly on the NP outputs in the north strip, which then
overflowed. Timing is therefore repaired behind the tree only (``SKIP_INCREMENTAL_REPAIR = 1``).

Final tree
----------

On the final partition views the tree has 389 buffers in 11 levels on ``core_clk`` and 34 in 4
levels on ``fab_clk``, and no clock net drives more than 8 pins. The repair behind the tree added
307 hold buffers. The RAM inputs are repaired to 0.2 ns more hold slack than the rest, for the
reason given in Top routing. From ``4_cts_summary.rpt``::

    slow core_clk top registers 1694: insertion mean 2.726 ns, earliest 2.672 ns, latest 2.799 ns, skew 0.127 ns
    slow core_clk over both levels: earliest 2.461 ns, latest 2.799 ns, skew 0.338 ns
    fast core_clk over both levels: earliest 1.139 ns, latest 1.318 ns, skew 0.179 ns

=====  ======  =========  ===============================================
check  corner  slack      worst end after the tree
=====  ======  =========  ===============================================
setup  slow    +1.009 ns  byte RAM read data into ``capture_byte[28]``
setup  fast    +3.589 ns  PHY input ``u_port1/phy_valid``
hold   slow    +0.253 ns  NP output ``np3_data[126]``
hold   fast    +0.100 ns  NP output ``np2_data[49]``, at the margin
=====  ======  =========  ===============================================

The routed figures are in Top routing.

Not checked
-----------

- The partitions' internal insertion comes from their views, not from flat timing across both
  levels.
- The first figures above rest on the views of an earlier partition layout (1022.40 x 1436.40 um).
  The later run records use the final views.
