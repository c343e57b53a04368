Top global route
================

``make top-route`` after the tree of Top clock tree. The flow's own check counts a route as done
only when an empty incremental round leaves no gcell edge over its capacity.

Strips over the RAMs
--------------------

The first route, with the adjustments from the floorplan (0.5, 0.4, 0.2 and 0.2 on Metal2 to
Metal5), ended with about 12,000 tracks of overflow on 4,750 gcell edges. Almost all of it was
horizontal, in the band above and beside the two statistics RAMs. The router named the strip
between the byte RAM's pin edge and ``u_port2``, from (2152.8, 223.2) to (2822.4, 288.0) um: 382
nets had to cross its edge, where it counted 240 tracks.

The RAMs block Metal1 to Metal4 over their whole area and the partitions block them above, so that
strip is closed on the vertical layers. Every net to a RAM pin or a capture flop, and every cell
that placement puts in the strip, is reached through its two ends on Metal3 and Metal5. In the
placed run the strip over the byte RAM held 175 repair buffers, 60 movable flops and about 90
logic cells besides the 272 tie cells of the RAM's unused pins, its 31 capture flops and the hold
delays on its inputs. Even after the blockages below, 91 nets ran straight through it from west
to east.

The changes, judged one at a time by global route:

==========================================================  ==================  ============
change                                                      edges over          tracks over
==========================================================  ==================  ============
floorplan adjustments, strip 52 um                          about 4,750         about 12,000
Metal3 and Metal5 at 0, Metal2 at 0.3                       114                 115
soft blockage over the strips above the capture rows        20                  22
RAMs at y = 11.76 um (pin edge 1.1 um above a gcell line)   17                  22
repair at global route (1,791 hold buffers), then off       43, then 5          n/a
RAMs at y = 5.04 um, strip 62 um                            6                   6
hard blockage over the strips above the capture rows        2 to 3              3
band 302.40 um, strip 78 um                                 0 to 2              2
band 317.52 um, strip 91 um                                 0                   0
==========================================================  ==================  ============

The edges left over at 302 um were at the north-east corner of the byte RAM, where nets from the
strip turn south between the RAM and the PHY buses of ``u_port2``, and single routes that dropped
into the RAM's own gcells. Metal2 at 0.15 to 0.3 moved them about without clearing them. The band
is now 317.52 um (310 um rounded up to the 15.12 um grid), which makes the die 30 um taller.

At y = 5.04 um the band's first Metal5 strap lay 0.75 um above the RAM's pin edge, with the via
stack of the Metal2 stripe under a TopMetal1 strap right over ``A_BIST_DIN[1]``, and detailed
routing found no way into that pin on either RAM. The RAMs stand at y = 6.72 um, one reserved
track higher, where the strap clears the pin edge by 5.8 um.

On the final partition views (1032.96 x 1451.52 um) the same settings gave 1 to 3 edges over at
bands of 287 and 302 um and none at 317.52 um, with Metal2 at both 0.2 and 0.3.

Settings
--------

- Metal2 0.2, Metal3 to Metal5 0. Metal5 has already lost every fourth track to the reserved
  track obstructions.
- Placement blockages over each strip above the three capture rows. Tie cells, capture flops and
  the RAM inputs' hold delays stay in the rows along the pins.
- No timing repair at global route (see Top clock tree).
- Clock nets above the leaves held to Metal4 and Metal5 by name, nets into the clock gates included.
- 1,646 antenna diodes beside the partition inputs and beside every gate that a partition drives,
  before the route. Antenna repair after global route added 3 diodes, and detailed routing bridged
  another 409 nets with jumpers.

Result
------

The final run's global route ends without overflow after the antenna repair, and the empty
incremental round of the check writes no congestion report. The estimate on global routes reads
setup +1.006 ns and hold -0.012 ns, against +1.061 ns and +0.045 ns in the routed extraction.

Not checked
-----------

- The band height changes the die to 4,293.12 x 1,799.28 um. The plan's floorplan section still
  gives a 287.28 um band.
- Routing rate and detailed-route run time were not compared between the settings; each detailed
  route took under 5 s.
