Release 1.2
===========

Release 1.2 of Algoma-S4RX is commit 37ac1dd. It repairs four faults of
release 1.1 (commit 078f655) and was laid out anew from its RTL, on eight
threads, in one clone in the project's usual place, taken at commit 42b0283
with an empty build folder. A first ``make signoff`` with
``SIGNOFF_ARGS="--release --record"`` rebuilt both levels from the RTL (about
4 min) and was then refused by the sign-off command, which does not record in
a release run. The sign-off with ``--record`` then ran on that build:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

It passed at both levels (29 and 30 checks, the record not compared), every
own check passed, and it exited with status 0 after 30 min 58 s. Its
``runs/signoff.csv`` is commit 37ac1dd, which changes no other file. At that
commit the same clone then ran the release, in which make found every build
target current:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` ran ``signoff run signoff/s4rx_port.toml --release``, then
``signoff run signoff/s4rx.toml --release``, then every own check, and exited
with status 0 after 19 min 46 s; ``make handoff`` took under a minute more.
``signoff/pending`` is absent, so the release bars applied with nothing open,
and the record check compared every figure with the run before. The final
DEFs of both levels were byte for byte those of the record run, and those of
the working build from which the layout pictures were drawn.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS s4rx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS s4rx: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

==========================  ================  ================  ================
figure (sign-off)           s4rx_port         s4rx              release 1.1
==========================  ================  ================  ================
setup slack, slow           +0.903 ns         +0.984 ns         +0.956 / +1.076
hold slack, fast            +0.058 ns         +0.063 ns         +0.036 / +0.028
workload power, typical     15.03 mW          63.83 mW          14.81 / 62.81
synthesized cells           16,783            3,919 own         16,807 / 3,919
placed instances            23,004            9,783 own         22,755 / 9,551
die area                    1,480,296 um2     7,642,485 um2     the same
port_gbps, port_in_gbps     15.105, 14.675    15.105, 14.675    the same
coverage, lines / branches  98.7% / 98.5%     97.5% / 96.4%     the same
mutants, all / control      28 of 30, 19/20   27 of 30, 18/20   28/30 20/20, 27/30 18/20
==========================  ================  ================  ================

The partition's KLayout DRC in the release run left out the kit's extra
rules, as the sign-off does for a release of over 10,000 cells; they ran and
passed on the same layout in the record run. The top's ran with them. Neither
level's density was checked.

Own checks
----------

Every own check passed: the rules of both levels (clock layers 0.0 um,
padding, reserved tracks, TopMetal2), flat timing, the clock tree, the IR
sum, the scan flush, the reset check, the probes and idle power.

============  ==========  ==========
session       setup ns    hold ns
============  ==========  ==========
func slow     +0.907      +0.237
func fast     +3.525      +0.058
shift slow    +3.679      +0.237
shift fast    +6.658      +0.058
============  ==========  ==========

.. code-block:: text

   clock_skew         pass  0.560 ns, at most 0.7 ns
   clock_insertion    pass  3.099 ns, at most 5.1 ns
   VDD            0.202%       0.124%     0.327%  pass
   VSS            0.289%       0.262%     0.551%  pass
   SCAN PASS 4 chains, 1356 shift cycles
   SCAN PASS 20 chains, 1356 shift cycles
   RESET PASS 14 control outputs known from the end of a 16-cycle reset for 600 cycles
   RESET PASS 30 control outputs known from the end of a 16-cycle reset for 600 cycles
   idle over workload of s4rx: 10.6% of standard-cell power, limit 15%

Idle power: 4.653 mW with every port idle against 44.011 mW under the
workload (release 1.1: 4.441 against 42.701 mW). The probes held the
committed queue entries at 32 or fewer in every run, single_reuse
included.

Hand-off
--------

``make handoff`` wrote every view of both levels and regenerated the pin
order and the reserved-track maps in ``doc/handoff/``. Its model check found
the top's model within 0.008 ns of flat timing at every port at both
corners, and the read-back of the abstract routed all 1,287 pins with no
violation (61 antenna nets into the block mended by jumpers).

Not run or not checked
----------------------

- The DIP-2 alignment against the SPI-4.2 standard's figure: the project
  holds no copy of the standard.
- Density and fill, flat timing at the typical corner, and the stricter
  antenna deck of the closing notes were not run on release 1.2's layout.
- The mutant survivor ``~to_offered`` stuck at 1 in ``next_idle`` is
  judged equivalent by reading the RTL, not by a proof.

Changes from release 1.1
------------------------

- DIP-2 on ``fs_stat`` is the odd diagonal parity that the Interface
  specification (Framing and encoding) now gives as a formula. The status
  generator turns its sum by one bit before each status word. Release 1.1
  sent a column parity, which differs from the diagonal on many passes,
  such as 00 00 10 ... 10 (design review, row 170).
- An SOP in the two cycles after a one-word packet of its channel is no
  longer taken on the reservation that packet used. The input stage tells
  the admission logic of a one-word packet in I1, and an SOP then is
  admitted by the pool test alone, so on an OFFERED or HOLD channel it is
  dropped and counted once (row 263). In release 1.1 such SOPs took 33
  queue entries.
- The sign-off's crossing list gives ``u_core_reset_sync.stable`` the
  synchronizer scheme with the reason that the RTL bears out (row 264).
- The 32-entry completion queue is listed as a departure from the
  requirements' 16, with its reason, in the plan and the README (row 265).

The bench checks every pass's DIP-2 against a diagonal reference and a fixed
pass (00 00 10 ... 10 gives 2'b00), and the run single_reuse sends one-word
packets with a second SOP one or two cycles later. Each new check was seen to
fail on release 1.1's RTL (bench notes).

Layout
------

The RTL change moved both layouts, and three sign-off misses on the way were
mended in the flow, each judged on the layout it came from.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss
     - Cause
     - Fix
   * - Partition hold -0.001 ns, fast corner, at
       ``u_path.u_pagebuf.u_bank1.u_macro/A_ADDR[1]``
     - Sign-off's minimum RC reads the path 0.02 ns faster than the layout's
       own extraction (+0.020 ns there)
     - Hold repaired once more on the routed partition to 0.05 ns
       (``ROUTED_HOLD_MARGIN``): partition hold +0.058 ns
   * - Top capacitance 313 fF against 300 at ``u_access.word[3]``, slow
       corner
     - Sign-off takes 1.12 times the extracted capacitance; the net was
       within its limit on the layout's extraction
     - The routed top keeps every net 15% below its limit on its own
       extraction (``ROUTED_CAP_MARGIN``, 6 to 8 nets rerouted). A 15% margin
       at placement instead overflowed global routing by the byte RAM (146
       tracks after the slew repair) and was dropped
   * - Own clock check: skew over both levels 0.726 ns against 0.7
     - On sign-off's extraction the top's registers came 0.18 ns later than
       on the placement estimate that the clock balance aims on (the
       partitions 0.02 ns), so aiming the partitions 0.10 ns early left the
       earliest partition register at 2.370 ns and the latest top register
       at 3.096 ns
     - Partitions aimed at the middle of the top's registers
       (``TOP_TREE_ALLOWANCE`` = 0): 0.560 ns, 2.539 to 3.099 ns
   * - Top antenna ratio 219 against 200 on Metal2 at ``u_port1/phy_data[37]``
     - The router applies a partition pin's gate area only from the layer
       the abstract names (Metal4), sign-off from the pin's own layer
       (Metal2); the router's check read the net clean
     - The top's layout reads a copy of the abstract with the gate area on
       every layer, so its antenna repair mends such nets. With that copy
       the router's check still lists one net (``u_band1.cfg_wdata_q[21]``,
       into a partition, where it could not place a diode); sign-off's check
       passes it
