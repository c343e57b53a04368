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

Clock layers in the strip (open)
--------------------------------

In the final top, 22 pieces of clock wire above the leaves (57.0 um on 10
nets, among them ``core_clk`` and the trees of five gates of the statistics
engine) reach their pins on Metal2 or Metal3 farther than 1.5 um away, all in
the strip over the byte RAM. The band nets held to Metal4 and Metal5 take
the shortest way along the strip on Metal5, and the routed hold repair adds
buffers there, so the clock layers are full over those pins. The routed
hook's three reroute rounds and eight nudge rounds brought the pieces down
but left these. Two tries to send the held nets over the RAM instead, by
taking a share of Metal5's global-routing capacity in each strip, failed
global routing: with half of it and with a quarter of it taken, the strips
were short of tracks. Sixteen nudge rounds in place of eight left 16 pieces,
the last rounds moving cells without rerouting any net, and aiming the
partitions 0.12 ns late in place of 0.20 ns left 55. The rule check fails on
it, and the item stays open in ``signoff/pending``. Closing it needs the band nets off the strip (for
example the configuration buses to the bands on a path that does not pass
the RAMs) or the capture rows' clock cells outside it.

Result
------

The top of commit 3c22ed2: setup +0.918 ns and hold +0.123 ns on the layout's
final report, router DRC 0, and on sign-off's extraction flat timing passes
in both modes at both corners, skew over both levels 0.592 ns and insertion
3.469 ns. The whole sign-off of this layout is the end-to-end run recorded in
the run record "Release 1.0". The clock-layer rule above is the one own
check that fails on it.

Still weak
----------

- The allowance and the hold margin make up for a difference between two
  extractions that was measured on this design, not derived. A layout that
  changes much may need them measured again.
- The partitions' timing models for the top are written from the layout's
  extraction, not sign-off's (integration notes, "Views").
- The detailed router needs up to 11 minutes on the top, and the clock-access
  nudges still move clock cells after the routed repair.
