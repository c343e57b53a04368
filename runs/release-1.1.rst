Release 1.1
===========

Release 1.1 of Algoma-S4RX is commit 078f655. It was built from a clean
clone of that commit in the project's usual place, with an empty build
folder, on eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` rebuilt both levels from the RTL, ran ``signoff run
signoff/s4rx_port.toml --release``, then ``signoff run signoff/s4rx.toml
--release``, then every own check. ``signoff/pending`` is absent, so the
release bars applied with nothing open. The whole run took 30 min 15 s and
exited with status 0; ``make handoff`` took 15 s more. The
partition's final DEF and the top's final DEF were byte for byte those of
the working build whose sign-off figures stand in ``runs/signoff.csv``
(the top's renewed on it with ``--record``), and the record check compared
every figure with them.

A first run of the same commands from a clone outside the project's usual
place (32 min 6 s) gave the same final DEFs, verdicts and figures, and every
own check passed, but the lock check had nothing to compare there (not
applicable, 29 and 30 checks); this run replaces it.

The change from release 1.0 (commit d6c2ce7) is in the top's layout flow
alone: no cell that passes the clock on stands in the strips over the
statistics RAMs, the clock balance is aimed anew for it, and the routed hold
repair sets the placement padding before it legalizes (run record "Top
closure with root gates"). The RTL, the constraints and the partition's
layout did not change.

The test command, ``bash .ci/run``, passed all 10 steps from a clean clone
of the release commit with an empty HOME and a new build folder in 624 s.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS s4rx_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS s4rx: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

==========================  ================  ================
figure (sign-off)           s4rx_port         s4rx
==========================  ================  ================
setup slack, slow           +0.956 ns         +1.076 ns
hold slack, fast            +0.036 ns         +0.028 ns
workload power, typical     14.81 mW          62.81 mW
synthesized cells           16,807            3,919 own
placed cells                22,751            9,549 own
die area                    1,480,296 um2     7,642,485 um2
port_gbps, port_in_gbps     15.105, 14.675    15.105, 14.675
coverage, lines / branches  98.7% / 98.5%     97.5% / 96.4%
mutants, all / control      28 of 30, 20/20   27 of 30, 18/20
==========================  ================  ================

Against release 1.0 the top's hold slack fell from +0.046 to +0.028 ns (a
scan-data pin of ``u_band2``, fast corner), its power from 63.11 to
62.81 mW and its cell area from 189,764 to 178,196 um2; setup is the same.

The top's KLayout DRC ran with the kit's extra rules (862 rules, 876 s),
because its own cells are now under 10,000. The partition's left them out
(590 rules), as the sign-off does for a release of over 10,000 cells; the
partition's sign-off with ``--record`` on the same final DEF, earlier the
same day, ran them (862 rules, 880 s) and passed. Neither level's density
was checked.

Own checks
----------

Every own check passed. In order, the rules of the partition and of the top,
flat timing, the clock tree, the IR sum, the scan flush, the reset check and
idle power:

.. code-block:: text

   clock_layers       pass  0.0 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 0 nets
   all rules met
   clock_layers       pass  0.0 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 0 nets
   all rules met
   pass func slow
   pass func fast
   pass shift slow
   pass shift fast
   clock_skew         pass  0.524 ns, at most 0.7 ns
   clock_insertion    pass  2.657 ns, at most 5.1 ns
   ir_sum   pass  worst rail at most 3.0% of the supply
   SCAN PASS 4 chains, 1356 shift cycles
   SCAN PASS 20 chains, 1356 shift cycles
   RESET PASS 14 control outputs known from the end of a 16-cycle reset for 600 cycles
   RESET PASS 30 control outputs known from the end of a 16-cycle reset for 600 cycles
   idle over workload of s4rx: 10.4% of standard-cell power, limit 15%
   IDLE POWER PASS

Flat timing, both netlists with sign-off's extraction, one corner a session:

============  ==========  ==========
session       setup ns    hold ns
============  ==========  ==========
func slow     +0.955      +0.187
func fast     +3.555      +0.028
shift slow    +3.874      +0.187
shift fast    +6.740      +0.028
============  ==========  ==========

Idle power: 4.441 mW with every port idle against 42.701 mW under the
workload (release 1.0: 4.501 against 43.085 mW).

Hand-off
--------

``make handoff`` wrote every view of both levels into ``build/handoff/``
(GDS, LEF abstracts, netlists with and without supply pins, Liberty and SPEF
at the slow, typical and fast corners, each Liberty in a session of its own,
and SDC for ``func`` and ``shift``), and regenerated the pin order and
reserved-track map of both levels in ``doc/handoff/`` and ``doc/images/``.
Its model check compared the top's timing model with flat timing of the
routed top on every port:

.. code-block:: text

   corner interface  side     ports  setup ns at                     hold ns at
   slow   phy        input      568    -0.008 phy0_valid              +0.007 phy0_valid
   slow   status     output       8    -0.002 fs2_stat[1]             -0.006 fs3_stat[1]
   slow   np         input        4    -0.000 np1_ready               -0.000 np0_ready
   slow   np         output     564    -0.003 np2_data[73]            -0.006 np2_valid
   slow   ahb        input       63    -0.008 ahb_haddr[4]            -0.000 ahb_haddr[8]
   slow   ahb        output      34    -0.001 ahb_hrdata[28]          -0.000 ahb_hrdata[27]
   fast   phy        input      568    -0.006 phy0_valid              +0.005 phy0_valid
   fast   status     output       8    -0.002 fs2_stat[1]             -0.002 fs0_stat[1]
   fast   np         input        4    -0.000 np1_ready               +0.000 np1_ready
   fast   np         output     564    -0.002 np1_data[72]            -0.001 np0_data[78]
   fast   ahb        input       63    -0.004 ahb_haddr[4]            -0.000 ahb_haddr[11]
   fast   ahb        output      34    -0.001 ahb_hrdata[27]          +0.000 ahb_hrdata[27]
   pass: the model is within 0.05 ns of flat timing at every port

The read-back of the top's abstract into the router routed all 1,287 pins
with no violation and crossed the block on the four test wires.

Checked besides, on the same layouts
------------------------------------

- The stricter copy of the kit's antenna deck that ``signoff help closing``
  gives, run flat on the top's merged GDS of the working build: no marker,
  in 10 min 13 s.
- Flat timing at the typical corner, by hand on the release run's build, in
  one session a corner as the other corners (``make check-flat-timing``
  with ``FLAT_SESSIONS="func_typ shift_typ"`` and the typical Liberty and
  sign-off's typical extraction given on the command line): func setup
  +2.902 ns, hold +0.107 ns; shift setup +5.704 ns, hold +0.107 ns. It is
  not part of ``make signoff``.
- The partition's views are written one corner a session, from constraints
  without driving cells; the fast view's clock-to-output (0.93 ns on the
  first arc) is the fast corner's, not the slow one's (2.22 ns).

- The kit's density deck (``density.drc``), run flat on the top's merged
  GDS of the working build, in 18 min 35 s: the block carries no fill, and
  the global densities fall under the kit's minimums on Activ (33.7% against
  35%), Metal1 to Metal5 (28.2, 19.8, 22.3, 22.3 and 11.8% against 35%) and
  TopMetal1 (5.6% against 25%; TopMetal2 0%, the chip's), with 110
  fill-window markers on Metal1 to Metal5 and one on Activ; GatPoly meets its minimum
  (20.7% against 15%). Sign-off does not check density. The chip's fill, or
  a block fill step that the project does not have, must bring these up
  (integration notes, "What the chip must provide").

Not run or not checked
----------------------

- Density as a pass or fail check, and fill: see above.
- The top's model is not compared with flat timing at the typical corner.
- The layout pictures were drawn from the working build, whose final DEFs
  are byte for byte this run's. The idle-power figure comes from the layout
  flow's parasitics, as in every earlier run.
