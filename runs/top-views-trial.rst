Top with the partition's views from the sign-off extraction
===========================================================

The top is laid out with the partition's timing views, and those are written
from the layout flow's own extraction of the routed partition. The hand-off
models take the sign-off's extraction of each corner instead. We tried the
top's layout with views from the sign-off's extraction, on release 1.1's
layouts (commit 3414e41 and the flow changes in
``runs/top-views-trial/flow.diff``, none of which is on main).

Change tried
------------

The partition's routed views read the SPEF of their corner from a run of the
sign-off's extraction alone (``signoff run signoff/s4rx_port.toml --only
parasitics``, 40 s with the views). Earlier views keep the estimate.

Views' error
------------

The largest differences of the routed views' arcs, sign-off extraction less
the layout's own, at the middle of each table, functional pins only (a
positive figure is a later arrival or a larger check):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arcs
     - Slow
     - Typical
     - Fast
   * - Clock to output (``np_*``, ``fs_stat``, ``st_*``, ``cfg_*``)
     - +0.030 to +0.124 ns
     - up to +0.038 ns
     - -0.036 to -0.016 ns
   * - Setup at inputs (``phy_*``, ``cfg_*``)
     - -0.065 to -0.032 ns
     - within 0.02 ns
     - +0.019 to +0.034 ns
   * - Hold at inputs
     - +0.032 to +0.072 ns
     - within 0.03 ns
     - -0.036 to -0.022 ns
   * - Clock tree inside (``core_clk``)
     - +0.056 to +0.065 ns
     - within 0.02 ns
     - within 0.02 ns

So the views the top is laid out with are optimistic for setup at the slow
corner by up to about 0.12 ns on the partition's outputs and 0.065 ns at its
inputs, and for hold at the fast corner by up to 0.036 ns on its outputs. The
top's sign-off reads the same views, so its own figures carry that error. The
flat timing of both levels, which reads the sign-off extraction of both, does
not, and it is the figure that counts for the margins: release 1.1 passes it
with +0.955 ns of setup and +0.028 ns of hold.

Top layout with the new views
-----------------------------

``make top-final THREADS=8`` from the floorplan:

- The first run stopped in global routing with two gcell edges over the
  statistics byte RAM's pin edge left overfull after the slew repair. The
  repair had put new buffers into the RAM's capture rows, and its new nets
  across the RAM were not held to Metal4 and Metal5 as the band's nets are.
  The flow diff closes the capture rows during that repair and holds the
  new crossing nets to Metal4 and Metal5 as well (15 more nets, 301 in all),
  after which the top routed with no overflow and 0 violations.
- The top's clock tree came out deeper: the top's register middle at the
  tree step went from 2.411 to 2.880 ns at the slow corner, and the
  partitions from 2.146-2.602 to 2.619-3.119 ns inside.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (layout flow's final report)
     - Release 1.1
     - Sign-off views
   * - Setup, slow
     - +1.108 ns
     - +0.496 ns
   * - Hold
     - +0.059 ns
     - +0.072 ns
   * - ``core_clk`` over both levels, slow
     - 1.994 to 2.542 ns, skew 0.548 ns
     - 2.686 to 3.412 ns, skew 0.726 ns
   * - ``core_clk`` over both levels, fast
     - skew 0.220 ns
     - skew 0.513 ns

The skew over both levels at the slow corner is over the 0.7 ns limit, so
this layout is not a candidate. The deeper tree was not diagnosed: the
placement differs through the timing-driven global placement, and the clock
aims of the flow were set on the old views. Not run: sign-off, flat timing
and the own checks on this layout.

Main keeps the views from the layout's own extraction and the flow as it was.
The next try is to set the clock aims from the new views and read why the
tree grew before taking the flow diff.
