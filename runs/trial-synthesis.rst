Trial synthesis and the choice of CHANNELS
==========================================

The first synthesis of ``s4rx_port`` ran at full size with scan-ready flops, kept
registers and the slow-corner libraries (``make synth``, tools in ``tools/``).
We counted cells without buffers and ties, as the plan counts them.

========  ===========  =========  =====  ===========
CHANNELS  logic cells  all cells  flops  clock gates
========  ===========  =========  =====  ===========
8         15,692       16,053     4,893  230
10        17,660       18,079     5,225  238
12        19,315       19,773     5,547  246
16        22,584       23,311     6,201  262
========  ===========  =========  =====  ===========

Each channel costs about 850 cells, most of them per-channel flops: the
context, the port registers, the admission timers and page counts, and the
delta counters with their read and write multiplexers. The packet path alone
is about 10,300 cells at 16 channels, and the control units about 12,400.

The plan asks for the setting that comes nearest 16,000 cells per partition,
within 8 to 24. That is 8, at 15,692 logic cells, so ``CHANNELS`` is 8 from
commit 14dca27 on. Throughput does not depend on it. The four partitions then
hold about 64,200 cells and the top about 3,850 of its own (synthesis with the
partitions as black boxes), about 68,000 in all against the planned 76,000.
The top's planned 12,000 cells of its own are not reached, because its logic
is smaller than estimated; no logic was added to make up the size.

Not checked here: the counts at 9 channels, and the count after the clock tree
and repair, which add 15 to 20% by the plan.
