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

Main kept the views from the layout's own extraction and the flow as it was
after the first try.

Second try: nested clock gates
------------------------------

The first try was rebuilt from committed files on a new machine (main at
4332fb2 with ``runs/top-views-trial/flow.diff``) and gave the same layout and
the same 0.726 ns. Read from the routed tree, the whole tree sat about 0.5 ns
later than release 1.1's (partition pins at 1.29 to 1.37 ns against 0.87 to
0.92 at the tree step), and the top's own registers spread 0.414 ns once
routed against 0.289. The latest of them were the byte RAM's capture
registers, behind ``u_stats.u_byte_capture_gate``, a clock gate below the
statistics root gate. The tree builder takes such a gate as one sink and does
not count the tree behind it, so it hung the gate at the depth of the other
registers, and its own two levels and the gate's delay came on top (routed
3.062 ns against 2.563 for the earliest register of the same root gate, in a
run with strong tree buffers only). Restricting the tree to ``sg13g2_buf_4``
to ``sg13g2_buf_16`` made it shallower but spread the top's registers more
(0.499 ns, skew over both levels 0.713), so it was not kept.

The fix, in the tree step after the RAM pins, moves the clock pin of every
nested gate whose registers' mean is more than 0.10 ns after the top's
register mean up to two levels nearer its root gate, at the level that
brings that mean nearest the top's (``runs/top-views-trial/flow-nested-gates.diff``,
which holds the first try's changes as well). It moved
``u_stats.u_count_capture_gate`` (3.161 to 3.061 ns against 3.025). The
whole sign-off of both levels then ran on this layout (``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``, 28 min):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Second try
   * - s4rx_port
     - SIGNOFF PASS
     - SIGNOFF PASS (same layout)
   * - s4rx: setup / hold (sign-off)
     - +1.076 / +0.028 ns
     - +0.852 / +0.033 ns
   * - s4rx verdict
     - SIGNOFF PASS
     - every check passed but record (cell area, setup and wire length
       moved from the recorded figures)
   * - Skew over both levels / insertion (own check)
     - 0.524 / 2.657 ns
     - 0.640 / 3.369 ns
   * - Flat timing, func slow setup / hold
     - +0.955 / +0.187 ns
     - +0.851 / +0.009 ns
   * - Flat timing, fast hold (func and shift)
     - +0.028 ns
     - -0.017 ns, one scan-data pin (``u_stats.g_port[2].u_fifo.g_entry[2].data[21]``)
   * - IR sum, scan, reset, probes, rules, idle power
     - pass
     - pass (IR 0.383%, idle 10.4%)

With views that agree with sign-off, the top's clock balance holds the skew
limit again, but the flat hold check fails by 0.017 ns on one scan-data pin,
so this layout is not a candidate either. Reading the routed logs showed why
the margin that the flow sets for such paths did not act: the routed hold
repair (``ROUTED_HOLD_MARGIN`` 0.14 ns) undid both of its rounds, in this run
and in release 1.1's flow rebuilt on the same machine ("what it won weighs
less than what it lost in total slack, hold or limits"), so release 1.1's
flat hold of +0.028 ns does not come from that repair either. A third run
raised the tree step's hold margin from 0.10 to 0.15 ns: 1,191 hold buffers
against 375, hold +0.134 ns and skew 0.531 ns in the layout's own report, but
setup fell to +0.046 ns on the scan-enable paths of ``u_ahb.hrdata``, so it was
not signed off. A fourth run let the routed repair keep a round for any
gain (``-all_gains`` in the tools hook): both rounds were undone again, with
the layout's worst hold unchanged at +0.031 ns. The fix still to be made is a
routed ECO stage for the few
scan-data pins that sign-off's fast corner reads below the layout's
extraction, or a routed repair whose rounds are kept.

Third try: a routed delay cell on scan-data pins
------------------------------------------------

The failing pin was also the worst scan-data pin on the layout's own
extraction (+0.032 ns there, against -0.017 ns at sign-off's fast corner), and
only 11 scan-data pins of 1,821 were below +0.10 ns there. The routed hook now
gives every scan-data pin of the top below ``ROUTED_SCAN_HOLD`` (0.10 ns) on
the layout's extraction a delay cell in front of it, legalizes and fills the
rows again and routes the nets of every cell that moved anew, as the clock
pin nudges do. In the run it placed 13 delay cells and routed 26 nets again,
after which two rounds of the clock pin access check routed one clock net
again with its neighbours, with no piece left. The layout's own report then
read setup +0.544 ns, hold +0.080 ns and skew over both levels 0.563 ns.

The runs of this section were made in a checkout of commit 4332fb2 with the
flow changes that commit 18d7fe0 brings to main (the same files, but for the
wording of one comment in the tree step), into a build folder of its own.
The whole sign-off of both levels ran twice on this layout: once with
``SIGNOFF_ARGS=--record``, which renewed ``runs/signoff.csv`` (37 min), and
then with the release bars (``SIGNOFF_ARGS=--release``, 33 min), which gave
SIGNOFF PASS at both levels (29 and 30 checks, the record included) and the
same figures, every own check passing and ``make signoff`` exiting 0. The
figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Third try
   * - s4rx_port
     - SIGNOFF PASS
     - SIGNOFF PASS, the same layout
   * - s4rx: setup / hold (sign-off)
     - +1.076 / +0.028 ns
     - +0.856 / +0.076 ns
   * - s4rx verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
   * - Skew over both levels / insertion (own check)
     - 0.524 / 2.657 ns
     - 0.644 / 3.379 ns
   * - Flat timing func slow, setup / hold
     - +0.955 / +0.187 ns
     - +0.855 / +0.186 ns
   * - Flat timing func fast, setup / hold
     - +3.555 / +0.028 ns
     - +3.523 / +0.035 ns
   * - Flat timing shift, slow / fast hold
     - met
     - +0.151 / +0.035 ns
   * - IR sum, worst rail
     - 0.395%
     - 0.381% (VSS)
   * - Idle power
     - 10.4%, 4.441 against 42.701 mW
     - 10.4%, 4.466 against 42.768 mW
   * - Scan, reset, probes, rules
     - pass
     - pass (20 chains, 30 outputs, clock layers 0.0 um)
   * - Top cell area / wire
     - 178,196 um2 / 1,346,320 um
     - 182,527 um2 / 1,377,380 um

What moved: the top's clock tree sits about 0.5 ns later than release 1.1's
(insertion 3.379 ns against 2.657), because the tree builder, given the new
placement, built two more levels; the skew over both levels rose by 0.12 ns
but stays under its limit. The clock aims of the tree step were kept
(partitions 0.10 ns before the top's middle, RAM clocks 0.20 ns ahead). With
views that agree with sign-off, the placement estimate reads the routed
means of both levels within 0.02 ns (top registers 3.028 against 3.043 ns,
the partitions 0.015 ns early), so no allowance for the estimate's error is
left in them, and the -0.10 ns now only centres the two windows. Setup fell
by 0.22 ns with the deeper tree. The top's own sign-off now reads the same
extraction of the partition as its hand-off models, so its figures no longer
carry the views' error.

``make handoff`` on this layout passed: the top's model is within 0.008 ns of
flat timing at every port and corner (phy inputs -0.008 ns setup at slow),
and the abstract reads back into the router with every pin routed.

From a clean clone of main at commit b558304 with an empty build folder,
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` rebuilt
both levels and signed them off in 41 min 15 s with exit 0: SIGNOFF PASS at
both levels (30 and 31 checks, the lock included), the same 13 delay cells,
and the same figures (top setup +0.856 ns, hold +0.076 ns, skew over both
levels 0.644 ns, flat func fast hold +0.035 ns, idle power 10.4%).

This flow is on main from commit 18d7fe0. The release tables of the README
stay release 1.1's until release 2.0.
