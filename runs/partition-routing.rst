Partition routing and views
===========================

``make final views`` after the clock tree and global route of the records Partition clock tree and
Partition global route, 8 threads for the layout stages. The flow from the synthesized netlist to
the GDS takes about a minute, of which the clock tree takes 10 s and global and detailed routing
3 s each. The four views take 5 s.

Routing
-------

Global routing ends without overflow, also after the repair rounds. The router repairs antennas
twice: 5 diodes after global routing and 11 diodes and one jumper during detailed routing. Fill
cells without decap (``sg13g2_fill_1`` to ``_8``, 37,200 of them) go in before detailed routing,
which ends clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The final stage checks the reserved Metal5 tracks on the routed database, vias and pads included,
and stops on any shape that crowds one. None of the 26,998 Metal5 shapes does. It also reports the wire of the 389 clock nets above the
leaves by layer (``6_clock_layers.rpt``)::

    Metal2           45.0 um routed,   1999.7 um within 10 um of a pin
    Metal3          196.1 um routed,   2272.2 um within 10 um of a pin
    Metal4        27374.9 um routed,      0.0 um within 10 um of a pin
    Metal5        35913.2 um routed,      0.0 um within 10 um of a pin

Results
-------

The flow's figures come from its own extraction with the nominal rules. The sign-off command's
come from its run with ``--only slack,electrical,clocks`` and then the layout and deck groups on
the same layout, at maximum and minimum RC with 5% OCV.

=====================================  ================  ================
figure                                 flow (nominal)    sign-off
=====================================  ================  ================
setup slack, slow corner               +0.999 ns         +0.952 ns
setup slack, typical corner                              +3.042 ns
setup slack, fast corner               +3.363 ns         +3.369 ns
hold slack, slow corner                +0.224 ns         +0.234 ns
hold slack, fast corner                +0.072 ns         +0.058 ns
clock insertion, slow corner           1.702 ns (mean)   1.793 ns
clock skew, slow corner                0.262 ns          0.247 ns
clock slew at typical                                    128.8 ps
global route overflow                  0
router violations                      0                 0
standard-cell area                     468,906 um2       468,906 um2
utilization, core less macros          55.8%
=====================================  ================  ================

The worst setup paths are the SRAM read paths into the capture flops (bank 3). In the flow's
report the worst hold ends are the skid buffer's scan inputs and the SRAM address inputs. Shift
mode has 25.5 ns of setup slack and the same hold slack as functional mode. The sign-off checks
placement, macros, grid, antenna, routing, electrical, slack, clocks, drc (532 s) and lvs passed.
The decks left the SRAMs' insides and metal density unchecked.

Views
-----

``make views`` writes into ``build/s4rx_port/views``:

- ``s4rx_port.lef``, an abstract with every signal pin (410) and the TopMetal1 supply straps as
  the VDD and VSS pins. Metal1 to Metal4 are blocked over the whole outline. Metal5 is blocked in
  strips that leave every reserved track open, 0.31 um each side of its centre, and TopMetal1 is
  left to the pins. Antenna areas come from the routed nets.
- ``s4rx_port_slow.lib``, ``_typ.lib`` and ``_fast.lib``, each written with one corner loaded,
  from the routed database and its parasitics, and from the constraints without their driving
  cells (``s4rx_port.sdc``). The clock-to-output of ``np_valid`` is 2.37, 1.50 and 0.97 ns at the
  three corners, the tree's insertion included.
- ``s4rx_port.gds``, ``s4rx_port.v`` and ``s4rx_port.spef`` from the final stage.

The first views, from the placed database with ideal clocks, went to the top before routing.

Not checked
-----------

- Power, IR drop, density, equivalence of the routed netlist and flat timing with the top were
  not run here. No metal fill is drawn.
- The Liberty views rest on the nominal extraction, and the SRAM models' own figures.
- The nets that feed the root clock gates are leaf nets to the router, so they are not held to
  Metal4 and Metal5. On all clock nets above the leaves, 241 um of Metal2 and Metal3 wire lies
  farther than 10 um from a pin.
- The ``scan_en`` tree was built by repair from ``sg13g2_buf_1`` cells: 930 buffers, 14 levels,
  fanout at most 8. It meets its limits but is deep.
