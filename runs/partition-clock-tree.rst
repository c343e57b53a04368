Partition clock tree
====================

``make cts`` on the placed partition, 8 threads. The tree starts at ``core_clk`` on the south
edge and is built with clusters of at most 8 sinks, a skew bound of 0.25 ns and a clock slew aim
of 0.20 ns at the slow corner. Timing repair runs after the tree in the stage's own hook, with
the constraints read again so that port delays count from the mean register arrival, and with a
hold margin of 0.1 ns.

First tree
----------

On the early floorplan the first tree had 970 clock buffers in 9 levels and spread 0.237 ns over
all sinks at the slow corner, SRAMs included. Once the channels were cleared for routing (see Partition global route), the tree builder left
the SRAM clock pins early. Its skew bound does not cover them, and the tree reaches them through
fewer levels than the registers behind the root clock gates. From ``4_cts_summary.rpt`` and the
routed run that followed::

    slow u_path.u_pagebuf.u_bank2.u_macro/A_CLK arrival 1.253 ns, -0.289 ns from the register mean
    slow registers 4901: insertion mean 1.543 ns, earliest 1.253 ns, latest 1.597 ns, spread 0.344 ns
    (routed) slow all 4901 min 1.401 u_path.u_pagebuf.u_bank2.u_macro/A_CLK, flops 1.566 to 1.756

The registers alone spread by 0.19 ns in the routed run, but banks 2 and 3 were 0.27 ns ahead of
the register mean. The skew budget counts the SRAMs, and the plan does not advance their clocks.

Fix
---

After the tree and before repair, ``clock_built.tcl`` measures each SRAM clock pin against the
mean arrival of the registers at the slow corner, and puts ``sg13g2_buf_2`` clock buffers in front
of the pins of each net, one at a time, until the next buffer would overshoot by more than half its
delay. The final run added 10 buffers, 1 to 3 on each net, and left every SRAM pin within
0.05 ns of the register mean at the slow corner by the estimate. The final tree has 909 clock
buffers in 8 levels.

=========================================  ==============  ==============
figure (routed, slow corner unless noted)  before the fix  after the fix
=========================================  ==============  ==============
earliest SRAM clock pin from the mean      -0.27 ns        -0.09 ns
spread over all sinks, SRAMs included      0.354 ns        0.262 ns
spread over all sinks, fast corner         0.180 ns        0.119 ns
insertion, mean register arrival           1.674 ns        1.702 ns
insertion, fast corner                     0.740 ns        0.718 ns
worst setup slack                          +1.007 ns       +0.999 ns
worst hold slack                           +0.046 ns       +0.072 ns
=========================================  ==============  ==============

The after column is the final layout's report (``6_final_summary.rpt``, nominal extraction). The
sign-off command's timing on the same layout, at maximum and minimum RC with 5% OCV, read a
clock latency of 1.793 ns, a skew of 0.247 ns and a typical clock slew of 128.8 ps (limit 150).
The slowest register clock pin has 0.196 ns of slew at the slow corner.

Worst paths after the tree
--------------------------

At the slow corner the worst setup paths are the SRAM read paths into the capture flops, now with
the bank's clock a little later than its capture flops::

    1.858  ^ u_path.u_pagebuf.u_bank3.u_macro/B_CLK
    8.774  ^ u_path.u_pagebuf.g_bank[3].captured[17]$_DFF_P_/D
    0.952  slack (MET)

The reader's address registers came next on the early floorplan (+0.986 ns), where hold repair had
put its delay cells on the stem of ``read_addr`` that also feeds the reader's own logic. At the
fast corner the worst hold ends are the I0 data registers and the SRAM data inputs, at the 0.1 ns
margin (+0.101 ns after the tree). The fast corner has 3.4 ns of setup slack.

Open points
-----------

- The delays are set from estimated parasitics and hold only at the slow corner. The routed SRAM
  pins sit between -0.09 and +0.04 ns of the register mean, within the spread of the registers.
- 230 clock gates are not sinks. Nets that feed them reach the router as leaf nets, so their wire
  is not held to Metal4 and Metal5 (see Partition routing).
