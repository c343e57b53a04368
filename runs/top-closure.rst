Top closure with root gates
===========================

With root clock gates by unit (run record "Idle power", third attempt) the
top's own registers moved behind gates, and three things broke that had held
before: global routing at the statistics RAMs, the clock skew over both
levels and hold on the band's scan paths. This record gives the cause and the
fix of each, in the order they were found. Figures are from the top's
``make top-final`` runs and, where named, from sign-off's extraction
(``signoff run signoff/s4rx.toml --only parasitics`` into a folder of its own,
read by ``make check-clock-tree check-flat-timing``).

Routing at the statistics RAMs
------------------------------

The strip between a statistics RAM's pin edge and the partition above it is
91 um tall and can be entered only at its ends. Its west mouth carries the
byte RAM's own nets (about 110) and every band net that passes the RAM (about
90, mostly the configuration buses between the core access and the bands).
Before root gating the top routed with its tightest area there at 120% and a
track in hand. With the root gates every variant with those nets on Metal3
was short:

====================================================  ============================
variant                                               global route
====================================================  ============================
first root-gated top, Metal2 at 80%                   136 to 139%, 26 to 40 tracks short
routing blockage under the RAMs                       153%, 91 tracks short
placement density 0.40                                137%, 33 tracks short
Metal2 at 100%                                        142%, routed only with the
                                                      router's off-track last resort
RAM straps at twice the pitch                         140%, 48 tracks short
band nets across a RAM on Metal4 and Metal5 only      122%, no overflow
====================================================  ============================

The last line is the fix (commit 35a41e1): the 332 band nets that pass a RAM
from end to end without reaching it run on Metal4 and Metal5 over it, and
slew and load are repaired on the global routes for them, since they run
longer than the placement estimate. The RAM straps stay at twice the pitch
and Metal2 at full capacity. The detailed router then reports the die as
hard to route and takes 2 to 11 minutes in place of a few seconds.

Skew over both levels
---------------------

The tree builder balances the top's root gates against the partitions' clock
pins, but not the trees below the gates. The registers behind them came out
0.35 ns after those inside the partitions (skew over both levels 0.746 ns at
the slow corner, limit 0.7 ns). The fixes, in turn:

- clock buffers in front of each partition's pin, to bring its register
  window to the top's (0.621 ns),
- every top clock gate moved to the middle of its registers before the tree;
  the core access's gate had been placed 900 um from its registers, which
  made them 0.4 ns late once routed,
- the statistics RAMs' clock pins hung up to two levels nearer their gate
  and brought to 0.25 ns ahead of the top's registers, which took hold
  buffers at the RAM inputs from 718 to 310 to 553 (the count RAM's branch
  first came out later, and a level is now kept only if it is earlier).

The layout's final report then read 0.663 ns, but sign-off's extraction read
0.799 ns: at the slow corner it puts the top's gated trees up to 0.28 ns
later than the layout's own extraction, and the partitions only 0.15 ns
later. Aiming the partitions 0.20 ns after the middle of the top's window
(``TOP_TREE_ALLOWANCE``) gives 0.592 ns on sign-off's extraction (commit
3c22ed2). An allowance of 0.12 ns without more hold margin on the partition
inputs was tried first: routed hold fell to -0.258 ns, the routed repair and
the clock-access nudges that followed moved the root clock buffer, and skew
went to 1.070 ns.

These aims were set again once the tree's cells left the RAM strips
(section "Clock layers in the strip" below): the partitions are now aimed
0.10 ns before the top's middle and the RAM clock pins 0.20 ns ahead.

Hold on the band's scan paths
-----------------------------

Flat timing on sign-off's extraction failed hold on scan-data pins of the
statistics engine and the bands (-0.029 ns at the slow corner, then -0.036 ns
at the fast corner once the partitions were aimed late), while the layout's
final report read them positive. A routed hold repair now runs in the routed
hook, with the router's own repair loop on extracted parasitics
(``ROUTED_HOLD_MARGIN``):

==========  ======================  ==================================
margin      hold buffers added      flat hold, fast corner
==========  ======================  ==================================
0.03 ns     37                      -0.009 ns on the layout's own report
0.10 ns     50                      -0.020 ns
0.14 ns     211 in two rounds       passes (func and shift, both corners)
==========  ======================  ==================================

Clock layers in the strip
-------------------------

In the top of commit 3c22ed2, 22 pieces of clock wire above the leaves (57.0 um
on 10 nets, among them ``core_clk`` and the trees of five gates of the
statistics engine) reached their pins on Metal2 or Metal3 farther than 1.5 um
away, all in the strip over the byte RAM. The routed hook's three reroute
rounds and eight nudge rounds brought the pieces down but left these.

The cause, read from the wires at the pieces: the tree builder had put the
roots of these trees (``core_clk``'s first buffer among them) and the
statistics engine's gates into the capture rows along the RAM's pin edge,
where the centre of their sinks lies, because the blockage over the strip
above those rows left them the only sites. Each net above the leaves then
had to come down through the strip to a pin in those rows, on Metal4 and
Metal5 that the band's nets across the RAM fill, and made its short
sideways steps on Metal3. At the longest piece of ``clknet_0__00475_``, for
example, a Metal4 descent moved 7.4 um sideways on Metal3 under a Metal5
supply strap, where the strap and the reserved tracks beside it close
Metal5 over 1.9 um of height.

Tries, each on the routed top or from the tree step on:

===================================================  ==============================
try                                                  pieces left
===================================================  ==============================
release layout, 3 reroute and 8 nudge rounds          22 (57.0 um on 10 nets)
Metal5 global-routing share in the strips cut to      global routing short
half, then a quarter
16 nudge rounds                                       16
partitions aimed 0.12 ns late in place of 0.20        55
3 reroute rounds with the clock nets routed first     25 on 13 nets
the same, with the router's timing off                42 on 16 nets
no clock cell in the strips (commit b3e755d)          0
===================================================  ==============================

The fix is the last line: no cell that passes the clock on stands in a
strip (``flow/s4rx/strips.tcl``). Clock gates whose registers' middle lies in
one move to its nearer end before the tree is built; while it is built the
capture rows are closed to new cells, with the 759 cells already in them held
in place, so the tree's buffers stand at the strip's ends; the RAMs' own
clock buffers go to the end nearer their pin and find their sites before the
rows open again for the repairs. Only leaf nets, which the rule leaves free,
run along the strips. The tree step reports the cells left on clock nets
above the leaves in a strip (0). Global routing then ends with no overflow
(tightest area 119%, at the byte RAM's west mouth), the detailed route takes
about a minute in place of 2 to 11, one reroute round leaves no piece, and no
nudge round runs.

Two things followed from it. The routed hold repair had relied on the nudge
rounds to lay out the placement padding again; with no nudges its buffers
stood against 46 scan flops, so the repair now sets the padding first. And
the trees came out faster once routed than the placement estimate that the
tree step judges them on: top registers 2.346 ns mean routed against
2.538 ns estimated, the partitions' registers only about 0.07 ns earlier.
With the old aims (partitions 0.20 ns after the top's middle, RAM clock pins
0.25 ns ahead) skew over both levels read 0.907 ns on the layout's report and
0.927 ns on sign-off's extraction. The layout's and sign-off's extractions
now agree within 0.01 ns on where the partitions stand against the top, so the
aim only has to undo the estimate's error: the partitions are aimed 0.10 ns
before the top's middle (``TOP_TREE_ALLOWANCE`` = -0.10) and the RAM clock
pins 0.20 ns ahead. That gave 0.517 ns on sign-off's extraction in the trial
build, and the committed flow gives 0.524 ns.

Result
------

The top of commit 3c22ed2: setup +0.918 ns and hold +0.123 ns on the layout's
final report, router DRC 0, and on sign-off's extraction flat timing passed
in both modes at both corners, skew over both levels 0.592 ns and insertion
3.469 ns. Its whole sign-off is the end-to-end run in the run record
"Release 1.0"; the clock-layer rule was the one own check that failed on it.

The top of commit b3e755d (``make final views top-final``, the partition's
DEF unchanged): setup +1.108 ns and hold +0.059 ns on the layout's final
report, router DRC 0, every manufacturability rule met (clock layers
0.0 um). On sign-off's extraction skew over both levels is 0.524 ns,
insertion 2.657 ns, and flat timing passes (func slow +0.955 / +0.187 ns,
fast +3.555 / +0.028 ns). The partition's sign-off with ``--record`` passed
(29 checks), and the top's with ``--record`` and every group but drc passed
all 29 groups it ran: setup +1.076 ns, hold +0.028 ns (a scan-data pin of
``u_band2``), 62.81 mW, cell area 178,196 um2 (189,764 before, fewer hold
and clock buffers), wire 1.35 m. The stricter copy of the kit's antenna deck
that ``signoff help closing`` gives, run flat on the merged GDS, found no
marker (10 min 13 s). The whole sign-off of this layout is the end-to-end
run in the run record "Release 1.1".

Still weak
----------

- The aims of the clock balance (partitions 0.10 ns before the top's middle,
  RAM clock pins 0.20 ns ahead) and the routed hold margin make up for the
  placement estimate's error against the routed trees, measured on this
  design, not derived. A layout that changes much may need them measured
  again.
- Hold at the top is +0.028 ns on sign-off's extraction (fast corner),
  against +0.14 ns that the routed repair reaches on the layout's own.
- The partitions' timing models for the top are written from the layout's
  extraction, not sign-off's (integration notes, "Hand-off views").
