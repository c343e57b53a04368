Integration notes
=================

Algoma-S4RX is delivered as one hard block, ``s4rx``, that contains four
placed copies of the hard partition ``s4rx_port``. The chip sees the top's
ports only. PHY words enter on the south edge, packets leave on the north
edge and the AHB-Lite slave is on the east edge. The behaviour at every port
and register is given in the Interface specification, and the floorplan,
grid and budgets in the plan.


Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - ``s4rx`` (top)
     - ``s4rx_port`` (partition)
   * - GDS
     - Merged, with the partitions and SRAMs
     - Partition layout with its SRAMs
   * - LEF abstract
     - Outline, pins, obstructions and the reserved tracks
     - The same, as the top reads it
   * - Netlist
     - Routed Verilog with the partition as a module
     - Routed Verilog
   * - Liberty
     - Slow and fast timing models of the block
     - Slow and fast timing models
   * - SPEF
     - Routed parasitics of the top's nets
     - Routed parasitics
   * - SDC
     - ``func`` and ``shift`` constraints at the block's ports
     - ``func`` and ``shift``
   * - Reports
     - Rule checks, manufacturability rules, idle-power ratio, IR drop
     - Rule checks, manufacturability rules, IR drop

Figures in the views rest on the SRAM's Liberty models as supplied with the
PDK. Until sign-off passes, the README lists the open misses with their best
figures.


Outline and pins
----------------

The block is about 4,170 x 1,725 um (plan figure, set by the partition's
synthesized area). The exact outline and every pin position are in the LEF
abstract. Signal pins follow these rules:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Ports
     - Placement
   * - South
     - ``phyN_*``, ``fsN_stat``, ``scan_in[4N+3:4N]``,
       ``scan_out[4N+3:4N]``
     - Straight below the partition pin it feeds, on that pin's layer
       (Metal2 or Metal4), within the east 300 um of partition N
   * - South, middle
     - ``core_clk``
     - Metal4 at the middle of the edge
   * - South, middle
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` 16 to 19
     - Metal2, 1.44 um apart, beside ``core_clk``
   * - North
     - ``npN_*``, ``npN_ready``
     - Straight above the partition pin, within the east 300 um of
       partition N
   * - East
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - Metal3, 2.52 um apart from the south-east corner upwards

Within each partition span the south pins run west to east in this order: the
PHY word (``valid``, ``data`` from bit 0, ``chan``, ``sop``, ``eop``,
``bytes``, ``abort``, ``dip4_err``), the port's scan pins and ``fs_stat``. The
north edge has ``valid``, ``data`` from bit 0, ``chan``, ``sop``, ``eop``,
``bytes``, ``mark`` and ``ready``. Port N's PHY and NP pins keep the same
order and layers for every N, so the four ports repeat at the partition pitch.


Reserved tracks and layers
--------------------------

- Metal5 tracks at y = 1.68 j um from the block's origin are free of every
  shape over the whole outline, grid and pins included. The chip may route
  its cross-block buses on them. The chip must place the block with its
  origin on a multiple of 1.68 um in y (relative to its own Metal5 track
  origin), so that these tracks fall on every fourth chip track.
- TopMetal2 carries nothing of the block and belongs to the chip.
- Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1.

The LEF abstract obstructs Metal1 to TopMetal1 over the outline except the
reserved tracks and the pins.


Power
-----

The supply pins are vertical TopMetal1 straps (VDD and VSS) that run the
full height of the block. The chip connects them from its TopMetal2 grid
through TopVia2 wherever the two cross. TopMetal2 lines wider than 5 um that
run side by side for over 50 um must keep 5 um apart (the kit's TM2.bR), in
power straps too.

The block's static IR drop stays within 3% per rail at the slow corner
(partition 2.0%, top 1.0%), with the chip's supply taken as ideal at the
block's TopMetal1 straps. The chip's drop comes on top of that. The
SRAMs' ``VDDARRAY!`` is tied to VDD inside the block.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Requirement
     - Note
   * - ``core_clk``
     - 118 MHz (8.474 ns)
     - Insertion delay inside the block at most 5.1 ns, skew at most 0.7 ns,
       so the NP core can balance against it
   * - ``fab_clk``
     - 100 MHz
     - Asynchronous to ``core_clk``. All crossings are inside the block
   * - Both, shift
     - 25 MHz
     - ``scan_en`` and ``test_mode`` at 1
   * - ``core_rst_n``, ``fab_rst_n``
     - Low for at least 16 cycles of each clock (160 ns at the functional
       frequencies), with both clocks running
     - Asynchronous, active low, synchronized inside. Either may be
       asserted or released alone and in any order
   * - ``test_mode``
     - Static
     - 0 in functional use. At 1 the resets bypass their synchronizers

After ``core_rst_n`` rises the block clears its statistics counters for 512
core cycles. ``STATUS`` bit 1 reads 1 meanwhile and counter reads answer
ERROR, so software should poll ``STATUS`` before reading counters.


Scan
----

Full scan has 20 chains, stitched by location in the layout. Chains 0 to 18
use ``core_clk`` and chain 19 uses ``fab_clk``, so no chain crosses clock
domains and both clocks are pulsed during shift. Chain lengths are set when
the chains are stitched and are listed in the scan report.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Clock
     - Contents
   * - 4N to 4N+3
     - ``core_clk``
     - Partition ``u_portN``
   * - 16 to 18
     - ``core_clk``
     - The top's core domain
   * - 19
     - ``fab_clk``
     - The AHB slave and the fabric half of the handshake

``scan_en`` opens every clock gate. The SRAMs are not on the chains and their
BIST pins are tied inactive, so the chip must test the 18 memories through
the functional path or not at all.


Port budgets
------------

These are the budgets the block meets at its ports, in both directions with
a minimum of 0 ns. Inputs are driven by a sg13g2_buf_4 and outputs see 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``phyN_*``
     - 3.8 ns
     - 
     - ``core_clk``
   * - ``fsN_stat``
     - 
     - 3.8 ns
     - ``core_clk``
   * - ``npN_*`` and ``npN_ready``
     - 3.4 ns
     - 3.4 ns
     - ``core_clk``
   * - ``ahb_*``
     - 5.0 ns
     - 5.0 ns
     - ``fab_clk``
   * - Every port in shift mode
     - 10 ns
     - 10 ns
     - Both at 25 MHz

Each budget is the time the outside takes within the period. ``npN_ready`` is
budgeted as an output of the NP core.


What the chip must provide
--------------------------

- Both clocks as above, and resets that meet the minimum length.
- A PHY source that starts a packet on a channel only on a starving or
  hungry status, with a status loop of at most 40 core cycles at the reset
  values (the rule and its derivation are in the Interface specification).
- An AHB master that keeps HTRANS at IDLE during reset. The block holds
  HREADYOUT low while its slave is in reset, which is not the AHB-Lite
  recommendation. In a fabric with several slaves, the interconnect must not
  select the block until four ``fab_clk`` cycles after ``fab_rst_n`` rises.
- Software that reads a 64-bit counter as its low word followed at once by
  its high word, and that changes a channel's maximum length only while the
  channel is disabled.
- For the sustained line rate on 16 channels, a maximum length of 448 bytes
  per channel. Longer maxima are served at the same rate with fewer channels
  open at once.
- The TopMetal2 supply grid and the connections to the TopMetal1 straps.
