Partition global route
======================

``make route`` from the tree, 8 threads, signals on Metal2 to Metal5 and clock nets above the
leaves on Metal4 and Metal5. Every fourth Metal5 track is a routing obstruction.

Channel mouths
--------------

The first global route stopped with 7,535 tracks of overflow::

    Metal3           132698         86167           64.93%            10 /  0 / 5043
    Metal5           168965         34225           20.26%             3 /  0 / 1255
    Total            611299        231143           37.81%            13 / 10 / 7535
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow sat at the east ends of the two pin channels. Every net into a channel has to cross
its 60 um mouth on a horizontal layer, because the SRAMs block Metal1 to Metal4 on both sides. At
the adjustments of the time (Metal3 0.5, Metal5 0.15) the router counted 155 tracks across the
mouth of channel A and 299 nets that had to cross it (its messages are in
``tools/log_excerpts.rst``). We counted the nets ourselves: 267 nets had pins both inside and
outside channel A, whose rows were 61% full. Only about 180 of them belong
there (64 write data, 64 read data, two addresses, the enables, clocks and scan). The rest came
from 118 input-stage cells (6,454 um2) and repair buffers that the placer had pulled into the
channel after the write registers, each adding crossings on both sides.

Fixes, in order
---------------

Each change followed the congestion report of the run before it.

==  ==========================================================  =====  ======  ======
#   change                                                      first  repair  second
==  ==========================================================  =====  ======  ======
1   none                                                        7,535
2   write registers fixed beside their DIN pins, soft           271    225
    placement blockages over both channels and 20 um east
    of their mouths
3   adjustments Metal3 0.5 to 0.3, Metal5 0.15 to 0             28     15
4   Metal4 0.15 to 0                                            14     10
5   Metal2 0.65 to 0.5 (and SRAM clock buffers)                 7      6
6   Metal2 0.4                                                  3      1
7   a second full route after the repair rounds                 3      1       4
8   Metal2 0.3, Metal3 0.25                                     2      1       8
9   I0 registers held to the south band east of the SRAMs       2      1       1
10  Metal3 0.2                                                  0      0       3
11  the second full route replaced by an overflow check         0      0
==  ==========================================================  =====  ======  ======

Overflow is in tracks over the adjusted capacity: after the first route, after the incremental
rounds that follow repair, and after the second full route where there was one. Detailed routing
was clean in every run from 3 on.

With the blockages the first route fell from 7,535 to 271 tracks, and the channels now hold 36.7%
of their rows. What was left lay at the mouths, so Metal3 and Metal5 kept more of their tracks
(step 3). Metal4 and Metal5 carry no cell pins and need no room for pin access. Step 4 followed
vertical overflow east of the corner of bank 0.

Steps 5 and 6 followed vertical overflow in the 4.8 um strip between the die's west edge and
bank 0. The low write-data bits of both channels ran north there from I0 registers that the placer
had put under bank 0, at the x of their write registers. Raising the Metal2 share cut it to one
edge. A second full route after the incremental rounds (step 7) never did better than those
rounds and did worse in three runs, so it was dropped again in step 11.

Step 9 fixed the cause in the west strip. The I0 registers belong at the pins, so an inclusive
region holds their 142 flops to the south band east of the SRAM column. The overflow moved to one
edge at the mouth of channel B, which Metal3 at 0.2 cleared (step 10). The incremental rounds then
also ended at zero.

=====================================  ==========  ==========
figure                                 step 1      step 11
=====================================  ==========  ==========
overflow, first route                  7,535       0
overflow, after repair                 stopped     0
channel A rows used                    61.0%       36.7%
worst setup slack after the tree       +0.986 ns   +0.952 ns
setup slack at global route            none        +0.810 ns
hold slack at global route             none        +0.100 ns
=====================================  ==========  ==========

The routed timing and the views are in Partition routing.

Not checked
-----------

- The lower Metal2 and Metal3 adjustments leave less room for pin access than the machine's
  earlier settings (0.65 and 0.5). Detailed routing stayed clean and took seconds here, but the
  figures are from one placement seed.
- ``global_routed.tcl`` stops the flow on any overflow left after repair. The router reports
  overflow against the adjusted capacity even where free tracks remain, so that check is
  stricter than what detailed routing needs.
