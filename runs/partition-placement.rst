Partition placement at 8 channels
=================================

``make synth floorplan place check-floorplan picture`` on commit 14dca27, 4
threads. The outline came from the synthesized netlist with scan flops at 50%
starting utilization and a height of 1.4 times the width.

================================  ==============================
figure                            value
================================  ==============================
outline                           1022.40 x 1436.40 um (1.405)
utilization, core less macros     53.7% after placement
south band / east column          58.4% / 55.9%
channel A / channel B             61.0% / 58.1%
north band                        54.1%
worst setup slack, slow, ideal    +0.985 ns
worst hold slack before the tree  -0.670 ns
scan chains                       1223, 1223, 1223, 1224 flops
farthest capture flop from DOUT   27.67 um
================================  ==============================

The worst setup paths are the SRAM read paths, from ``B_DOUT`` straight into
the capture flops::

    u_path.u_pagebuf.u_bank1.u_macro/B_DOUT[14] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.904
    u_path.u_pagebuf.g_bank[1].captured[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)            6.905
    library setup time                                                             -0.334
    slack (MET)                                                                     0.985

At 16 channels the worst path was the allocator's free-page count behind the
input stage's channel register (+0.680 ns, about 33 gate levels); at 8 channels
it is no longer among the worst. Hold misses before the tree sit at the SRAM
inputs and are left to the clock-tree stage's repair. Clocks are ideal here,
so these figures do not yet include skew or the tree's insertion delay.
