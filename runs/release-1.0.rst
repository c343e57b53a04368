Release 1.0
===========

Release 1.0 of Algoma-S4RX is commit d6c2ce7. It was built from a clean
clone of that commit with an empty build folder, on eight threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release
   make handoff THREADS=8

``make signoff`` rebuilt both levels from the RTL, ran ``signoff run
signoff/s4rx_port.toml --release``, then ``signoff run signoff/s4rx.toml
--release``, then every own check. ``signoff/pending`` was empty, so the
release bars applied with nothing open. The whole run took 35 min 55 s and
``make handoff`` 14 s more. The partition's layout (synthesized netlist and
final DEF) and the top's final DEF were byte for byte those of the working
build whose sign-off figures stand in ``runs/signoff.csv``, and the record
check compared every figure with them.

The test command, ``bash .ci/run``, passed all 10 steps from a clean clone
of the release commit with an empty HOME and a new build folder in 574 s.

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
hold slack, fast            +0.036 ns         +0.046 ns
workload power, typical     14.81 mW          63.11 mW
synthesized cells           16,807            3,919 own
die area                    1,480,296 um2     7,642,485 um2
port_gbps, port_in_gbps     15.105, 14.675    15.105, 14.675
==========================  ================  ================

Own checks
----------

Every own check passed but the top's clock-layer rule, so ``make signoff``
exited with status 2. The 22 pieces of clock wire lie in the strip over the
byte RAM, where the band nets held to Metal4 and Metal5 and the routed hold
repair's buffers crowd the clock layers; the routed hook's three reroute
rounds and eight nudge rounds left 10 nets (run record "Top closure with
root gates"). The row stands in ``signoff/pending``. In order, the rules of
the partition and of the top, flat timing, the clock tree, the IR sum, the
scan flush, the reset check and idle power:

.. code-block:: text

   clock_layers       pass  0.0 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 0 nets
   all rules met
   clock_layers       FAIL  57.0 um of clock wire above the leaves on Metal1 to Metal3 beyond 1.5 um of a pin, on 10 nets
   1 rules failed
   pass func slow
   pass func fast
   pass shift slow
   pass shift fast
   clock_skew         pass  0.592 ns, at most 0.7 ns
   clock_insertion    pass  3.469 ns, at most 5.1 ns
   ir_sum   pass  worst rail at most 3.0% of the supply
   SCAN PASS 4 chains, 1356 shift cycles
   SCAN PASS 20 chains, 1356 shift cycles
   RESET PASS 14 control outputs known from the end of a 16-cycle reset for 600 cycles
   RESET PASS 30 control outputs known from the end of a 16-cycle reset for 600 cycles
   idle over workload of s4rx: 10.4% of standard-cell power, limit 15%
   IDLE POWER PASS

Hand-off
--------

``make handoff`` wrote every view of both levels into ``build/handoff/``
(GDS, LEF abstracts, netlists with and without supply pins, Liberty and SPEF
at the slow, typical and fast corners, and SDC for ``func`` and ``shift``),
and regenerated the pin order and reserved-track map of both levels in
``doc/handoff/`` and ``doc/images/``. Its model check compared the top's
timing model with flat timing of the routed top on every port:

.. code-block:: text

   corner interface  side     ports  setup ns at                     hold ns at                  
   slow   phy        input      568    -0.008 phy0_valid              +0.008 phy0_valid          
   slow   status     output       8    -0.006 fs1_stat[1]             -0.003 fs3_stat[1]         
   slow   np         input        4    -0.000 np0_ready               +0.000 np0_ready           
   slow   np         output     564    -0.005 np1_data[125]           -0.003 np1_valid           
   slow   ahb        input       63    -0.007 ahb_haddr[4]            +0.000 ahb_hwdata[17]      
   slow   ahb        output      34    -0.001 ahb_hrdata[24]          -0.000 ahb_hrdata[6]       
   fast   phy        input      568    -0.006 phy0_valid              +0.005 phy0_valid          
   fast   status     output       8    -0.002 fs1_stat[1]             -0.002 fs0_stat[0]         
   fast   np         input        4    -0.000 np0_ready               +0.000 np0_ready           
   fast   np         output     564    -0.001 np2_data[112]           -0.001 np0_data[80]        
   fast   ahb        input       63    -0.004 ahb_haddr[12]           -0.000 ahb_haddr[11]       
   fast   ahb        output      34    -0.001 ahb_hrdata[30]          -0.000 ahb_hrdata[21]      
   pass: the model is within 0.05 ns of flat timing at every port

Not run or not checked
----------------------

- The KLayout DRC of both levels ran without the kit's extra rules, which
  the sign-off leaves out of a release of over 10,000 cells, and did not
  check density.
- The typical corner is neither timed flat nor compared between the top's
  model and flat timing.
- The layout pictures were drawn from the working build, whose final DEFs
  are byte for byte this run's. The idle-power figure comes from the layout
  flow's parasitics, as in every earlier run.
- The top's clock-layer rule fails, as above.
