Integration notes
=================

Algoma-S4RX is delivered as one hard block, ``s4rx``, that contains four
placed copies of the hard partition ``s4rx_port``. The chip sees the top's
ports only. PHY words enter on the south edge, packets leave on the north
edge and the AHB-Lite slave is on the east edge. The behaviour at every port
and register is given in the Interface specification, and the floorplan,
grid and budgets in the plan.


Outline and placement
---------------------

The built block is 4,283.52 x 1,784.16 um (7,642,485 um2), with its origin at
the lower left corner of the outline. The four partitions (1,030.56 x
1,436.40 um each) sit unrotated at x = 20.16 + 1,070.88 N um and y =
317.52 um. These figures are from the release run of commit 37ac1dd (run
record "Release 1.2"), as are all figures below unless another run is named.

The chip must place the block unrotated with its origin on a multiple of
1.68 um in y and of 0.48 um in x, both counted from the chip's own Metal5 and
Metal4 track origins. The block's reserved Metal5 tracks then fall on every
fourth chip track, and its Metal2 and Metal4 pins on the chip's vertical
tracks. The height is exactly 1,062 reserved pitches, so the top edge is on the
same grid.


Pins
----

Signal pins are 0.20 x 0.72 um rectangles that touch the outline. The pin
order of each level, with every signal and supply pin in order along each
edge, its direction, layer, position and width, is generated from the final
database into ``doc/handoff/s4rx_pins.csv`` and ``doc/handoff/s4rx_port_pins.csv``.
The groups follow these rules:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Edge
     - Ports
     - Position and layer in the build
   * - South
     - ``phyN_*``, ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``,
       ``fsN_stat``
     - Straight below the partition pin each one feeds, 0.96 um apart,
       alternately on Metal2 and Metal4. Port 0 spans x = 725.28 to
       873.12 um, and port N lies 1,070.88 N um further east
   * - South, middle
     - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out`` 16 to 19
     - Metal2, 1.44 um apart, from x = 2,134.56 to 2,150.40 um
   * - South, middle
     - ``core_clk``
     - Metal4 at x = 2,141.76 um, among the group above
   * - North
     - ``npN_*``, ``npN_ready``
     - Straight above the partition pin, 1.92 um apart, alternately on
       Metal2 and Metal4. Port 0 spans x = 725.28 to 996.00 um
   * - East
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``
     - Metal3, 2.52 um apart, from y = 12.81 um (``fab_clk``) to
       259.77 um (``ahb_hwdata[0]``)

Within each partition span the south pins run west to east in this order: the
PHY word (``valid``, ``data`` from bit 0, ``chan``, ``sop``, ``eop``,
``bytes``, ``abort``, ``dip4_err``), the port's scan inputs and outputs and
``fs_stat``. The north edge has ``valid``, ``data`` from bit 0, ``chan``,
``sop``, ``eop``, ``bytes``, ``mark`` and ``ready``. Port N's PHY and NP pins
keep the same order and layers for every N, so the four ports repeat at the
partition pitch. The east pins run from south to north in the order of the
pin order file, buses from their top bit down.

Note that the block's Metal3 tracks follow its rows, so the east pins lie at
0.21 um + 0.42 k um from the origin, halfway between the chip's Metal3
tracks when these start at the chip's origin. The router reached all of them
in the read-back below, but a chip that keeps its Metal3 wires on track needs
a jog at each east pin.

The supply pins are the vertical TopMetal1 straps, 2.2 um wide, that run the
full height: 56 for VDD and 52 for VSS, on a 75.6 um pitch in each partition
span, with VSS half a pitch from VDD.


Hand-off views
--------------

``make handoff`` builds every view of both levels from the final databases
and the sign-off runs' extraction into ``handoff/`` under the build folder,
and fails unless both sign-off runs judged the same final layouts. It took
under a minute on eight threads in the release run.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - View
     - ``s4rx`` (top)
     - ``s4rx_port`` (partition)
     - How it is made
   * - GDS
     - Merged, with the four partitions and the SRAMs (47.4 MB)
     - The partition with its four SRAMs (31.4 MB)
     - The layout flow's final stage
   * - LEF abstract
     - Outline, pins, obstructions with the reserved Metal5 tracks open,
       and the supply straps as pins over the full height
     - The same, as the top reads it
     - From the final database, with the obstructions rewritten per
       layer
   * - Netlist
     - Routed Verilog with ``s4rx_port`` as a module, and the same with
       supply pins
     - Routed Verilog, and the same with supply pins
     - From the final database, without fill and tap cells
   * - Liberty
     - Slow, typical and fast models of the routed top, with the
       partitions' models of the same corner
     - Slow, typical and fast
     - One session a corner, see below
   * - SPEF
     - The top's own nets at each RC corner
     - Each RC corner
     - The sign-off extraction, at 1.12, 1.00 and 0.88 times the nominal
       capacitance
   * - SDC
     - ``func`` and ``shift`` at the block's ports
     - ``func`` and ``shift``
     - The project's constraints read on the routed layout at the slow
       corner and written out, so that each budget names the register
       nearest the mean clock arrival

Report excerpts of the rule checks, the manufacturability rules, the IR drop
and the idle-power ratio are kept under ``signoff/reports/``.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, with only that
corner's libraries and extraction loaded, from the ``func`` constraints
without their driving cells, so that no arc carries a driver and no corner's
figures reach another. The source latency is left out, so the model carries
the clock tree's own delay. The top's model reads the partition's model of
the same corner in place of the partition.

The checks at the model's inputs include the block's derates (0.95 early,
1.05 late). The delays to its outputs do not, so the chip must derate them
as its own cells. Exceptions with ``-to`` (the crossings between
``core_clk`` and ``fab_clk``) are left out of the model, which is tighter
there than the block.

The partition's hand-off models are written from the sign-off extraction of
each corner. Since commit 18d7fe0 the views that the top's layout and its
sign-off read are written from the same extraction, one corner a session. In
release 1.1 they came from the layout flow's own extraction, which is close to
the typical corner at every corner: a top model written from those differed
from flat timing by up to 0.16 ns at the slow corner (setup at
``fs2_stat[0]``), and those views were optimistic by up to 0.124 ns on the
partition's outputs and 0.065 ns on its input setup checks at the slow
corner, by up to 0.036 ns on its outputs for hold at the fast corner, and
within 0.04 ns at the typical corner (run record "Top with the partition's
views from the sign-off extraction"). The flat timing of both levels, which
reads the sign-off extraction of both, is the figure for the margins. The
comparison below is release 1.2's.

We compared the top's model with flat timing of both routed levels, with the
hand-off netlists and extraction, under the same constraints and derates and
with every port budget at 0 ns. The table gives the largest difference of
slack per interface (model less flat, so a positive figure means that the
model is optimistic), from ``make handoff`` in the release run of commit
37ac1dd (``build/handoff/model_check.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Ports
     - Count
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``phyN_*`` inputs
     - 568
     - -0.005 ns
     - +0.005 ns
     - -0.004 ns
     - +0.003 ns
   * - ``fsN_stat`` outputs
     - 8
     - -0.008 ns
     - -0.002 ns
     - -0.002 ns
     - +0.001 ns
   * - ``npN_ready`` inputs
     - 4
     - -0.001 ns
     - +0.001 ns
     - -0.001 ns
     - +0.000 ns
   * - ``npN_*`` outputs
     - 564
     - -0.008 ns
     - -0.004 ns
     - -0.003 ns
     - +0.001 ns
   * - ``ahb_*`` inputs
     - 63
     - -0.006 ns
     - -0.000 ns
     - -0.003 ns
     - +0.000 ns
   * - ``ahb_*`` outputs
     - 34
     - -0.001 ns
     - -0.000 ns
     - -0.001 ns
     - +0.000 ns

The check fails where a port differs by more than 0.05 ns. The eight AHB
inputs that the slave does not read (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) have no path in either. The typical corner is not
compared.

Read-back of the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` reads the top's abstract back into the router, placed at
(50.4, 50.4) um in a chip die of 4,384.32 x 1,884.96 um on the technology's
own track grid from the die origin. It routes every signal pin straight out
to the die edge on Metal2 to Metal5, and four Metal5 wires from the west to
the east edge of the die: three on reserved tracks in the band, over a
partition and in the north strip, and one that starts halfway between two
reserved tracks. In the release run:

- All 1,287 signal pins had access points and routed, with no violation
  (1,291 nets, none without wire). Global routing found 61 nets to the
  block's pins over the antenna ratio, which the abstract's antenna figures
  allow it to see, and mended them all with jumpers. A chip must repair the
  antenna on its own nets into the block pins, as on any other block. The
  one warning was that the test die had no timing.
- The router saw one obstruction over the outline on each of Metal1 to
  Metal4, 1,062 Metal5 obstructions between the reserved tracks and 109 on
  TopMetal1 between the straps.
- Exactly the 1,063 chip Metal5 tracks at the reserved positions were open,
  each on every fourth chip track.
- The three wires on reserved tracks crossed the block straight on their
  tracks (4,383.4 um each), and the fourth moved 0.84 um onto the next free
  reserved track to cross.
- The 99 east pins lie off the chip's Metal3 tracks (see Pins).

The abstract keeps 0.34 um open on each side of a reserved track centre: half
a 0.20 um wire and the 0.24 um that a long run beside a wide shape needs,
because the router reads each obstruction as one wide shape. With 0.31 um
each side, as in the partition's abstract, the same read-back routed all
four wires round the block instead. The partition's abstract is meant for
the top only.


Reserved tracks and layers
--------------------------

- Metal5 tracks at y = 1.68 j um from the block's origin (j = 0 to 1,062,
  1,063 tracks) are free of every shape over the whole outline, grid and pins
  included. The chip may route minimum-width (0.20 um) wires on them, centred
  on the track. The block's own Metal5 routing tracks lie at 0.42, 0.84 and
  1.26 um above each reserved track.
- No Metal5 shape of either level comes closer than 0.21 um to a minimum wire
  on a reserved track, and no wide shape running beside one closer than
  0.24 um. The nearest are a signal wire at 0.21 um and a 0.9 um strap at
  0.29 um.
- TopMetal2 carries nothing of the block and belongs to the chip.
- Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1.

The reserved-track map of each level (rule, origin, pitch, count, clearance
and the nearest shapes) is generated with the pin order into
``doc/handoff/s4rx_tracks.txt`` and ``doc/handoff/s4rx_port_tracks.txt``. The
picture shows one 15.12 um step of the placement grid beside the first VDD
strap in the top's band, with the reserved tracks marked. Each has three
Metal5 routing tracks between it and the next, and the 0.9 um strap sits
centred between two of them.

.. image:: images/s4rx_tracks.png
   :width: 300


Power
-----

The supply pins are the TopMetal1 straps above. The chip connects them from
its TopMetal2 grid through TopVia2 wherever the two cross. TopMetal2 lines
wider than 5 um that run side by side for over 50 um must keep 5 um apart (the
kit's TM2.bR), in power straps too.

The block takes 3% of static IR drop per rail at the slow corner, shared as
2.0% for the partition and 1.0% for the top, with the chip's supply taken as
ideal at the straps. The sum of the worst drops of the two levels was 0.327%
on VDD (partition 0.202%, top 0.124%) and 0.551% on VSS (partition 0.289%,
top 0.262%). The chip's grid must hold every strap at the supply within the
chip's own budget, which comes on top of the block's share. The block drew
63.83 mW over the workload in the top's sign-off run (typical corner) and
4.65 mW with every port idle at the slow corner (10.6% of the workload's
44.01 mW there, ``signoff/reports/idle_power.txt``). The SRAMs'
``VDDARRAY!`` is tied to VDD inside the block.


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

The chip balances the NP core's clock against the block's insertion delay.
The figures below are the latencies from the ``core_clk`` pin to every
``core_clk`` register and SRAM clock pin of both levels (21,378 sinks), each
taken midway between its early and late arrival, from flat timing of the
routed levels with the sign-off extraction in ``func`` mode: the slow corner
from the clock tree check (``make check-clock-tree``) and the fast corner
from ``make clock-report-fast``, both on the layouts of the release run. For
``fab_clk`` they are the mean over the AHB slave's port registers from the
top's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Clock, corner
     - Earliest sink
     - Mean of the top's registers
     - Latest sink
     - Skew
   * - ``core_clk``, slow
     - 2.539 ns
     - 2.939 ns
     - 3.099 ns
     - 0.560 ns
   * - ``core_clk``, fast
     - 0.988 ns
     - 1.137 ns
     - 1.270 ns
     - 0.282 ns
   * - ``fab_clk``, slow
     - 
     - 0.911 ns
     - 
     - 
   * - ``fab_clk``, fast
     - 
     - 0.380 ns
     - 
     - 

The latest late arrival with the derate was 3.254 ns at the slow corner and
1.334 ns at the fast one. The partitions' registers have mean latencies of
2.750 to 2.850 ns at the slow corner and 1.091 to 1.189 ns at the fast one.
Every unit's registers sit behind a root clock gate, whose tree adds to the
insertion, and the top aims the partitions' windows at its own (the plan,
section "Clocks and modes").
The port budgets count from the mean register arrival, so the timing models
carry these latencies in their arcs.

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


SRAM models
-----------

Every figure of the views and of this note rests on the Liberty models of
RM_IHPSG13_2P_512x32_c2_bm_bist as supplied with the PDK, at its slow
(1.08 V, 125 C), typical and fast corners. Note that its fast model is
characterized at -55 C, against -40 C for the standard cells of the same
corner. The model ignores the ``A_DLY`` and ``B_DLY`` pins, which are tied to
1 as the datasheet asks. The SRAMs' BIST pins are tied inactive.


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
- Fill to the kit's density rules. The block carries no fill of its own. The
  kit's density deck, run on the merged GDS of release 1.1's layout (run
  record "Release 1.1"), read Activ 33.7% (minimum 35%), Metal1 28.2%,
  Metal2 19.8%, Metal3 22.3%, Metal4 22.3%, Metal5 11.8% (minimum 35% each),
  TopMetal1 5.6% (minimum 25%) and GatPoly 20.7% (minimum 15%, met), with
  110 fill-window markers on Metal1 to Metal5 and one on Activ. Fill on Metal5 must keep
  clear of the reserved tracks (Reserved tracks and layers).
- A placement of the block on its track grid, as given under Outline and
  placement, and only minimum-width wires on the reserved Metal5 tracks.
