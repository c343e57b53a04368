Scan flush, reset and idle power on the netlists
================================================

*Superseded.* This record is kept for how the checks were built and first
seen to fail. The current figures of every own check are in the run record
"End-to-end sign-off".

We ran ``make check-scan check-x check-idle-power`` on the routed partition
(``build/s4rx_port/results/ihp-sg13g2/s4rx_port/base/6_final.v`` and its
``6_final.spef``) and on the top as placed. The top is not routed yet, so the checks
wrote its netlist from ``build/s4rx/results/ihp-sg13g2/s4rx/base/3_place.odb``
and used the routed partition netlist for all four copies. The simulator runs
the kit's cell and SRAM models in four states without timing, so every
register starts at X. The targets took 1.8 s, 0.8 s and 22 s.

Scan flush
----------

The chains are traced in the netlist from each ``scan_in`` port through
buffers, delay cells and inverters to the next scan input, and every flop must
lie on exactly one chain. Repair left inverter pairs and hold delay cells on
some chain nets, and no chain inverts. The flush then holds ``test_mode`` and
``scan_en`` high, runs both clocks at 40 ns and shifts 0011 repeated into every
chain, with one bit inverted at a place of its own in each chain. Each
``scan_out`` must repeat its input after exactly the traced length, for 128
cycles behind the longest chain.

=================  ========  ======================  ======
netlist            chains    flops per chain         result
=================  ========  ======================  ======
s4rx_port, routed  0 to 3    1223, 1223, 1223, 1224  pass
s4rx, placed       0 to 15   as the partition's      pass
s4rx, placed       16 to 19  564, 565, 565, 127      pass
=================  ========  ======================  ======

Every flop lies on a chain, 4,893 in the partition and 21,393 at the top.

Reset and unknown outputs
-------------------------

The run starts from X with the inputs on idle words (``phy_valid`` low,
``np_ready`` high, no configuration request, AHB IDLE) and holds each reset low
for the specification's minimum of 16 cycles of each clock, then runs 600 core
cycles. Every control output (all outputs except ``np*_data``, ``ahb_hrdata``
and ``scan_out``) is sampled on each falling clock edge and must stay known
from the end of the reset on::

    fs_stat        known from core_clk cycle 1, the reset ended after cycle 16
    cfg_rdata      known from core_clk cycle 1, the reset ended after cycle 16
    RESET PASS 14 control outputs known from the end of a 16-cycle reset for 600 cycles
    np3_valid      known from core_clk cycle 1, the reset ended after cycle 19
    ahb_hreadyout  known from fab_clk cycle 1, the reset ended after cycle 16
    RESET PASS 30 control outputs known from the end of a 16-cycle reset for 600 cycles

All 14 outputs of the partition and all 30 of the top are known from the first
sample, because the reset is asynchronous and reaches the partitions through
band stages that it clears at once.

Idle power
----------

The top is not routed, so the ratio is the partition's: ``dut.u_port0``
under the top's testbench, with all four copies as routed netlists. The
testbench's workload and idle runs are simulated once whole for their windows,
then again with the activity of ``u_port0`` dumped over the window. The timer
reads the slow corner's Liberty, the partition's extracted parasitics and that
activity. The check also requires ``core_clk`` to toggle at 8.474 ns over the
window, ``phy_valid`` and ``cfg_req`` to stay low and ``np_ready`` high in the
idle window, and no bench failure before a window ends.

========  ====================  ==========  ==========  =============  =====  ===========
run       window (ns)           cells (mW)  sequential  combinational  clock  SRAMs (out)
========  ====================  ==========  ==========  =============  =====  ===========
workload  14,969.3 to 54,127.7  11.304      6.526       2.126          2.652  30.697
idle      5,336.3 to 30,764.9   4.000       2.275       0.151          1.574  0.008
========  ====================  ==========  ==========  =============  =====  ===========

Idle standard-cell power of ``s4rx_port`` is 35.4% of the workload's, against
the target of 15%, so the check fails. By unit, the idle figure is mostly
logic that clocks every cycle whatever the traffic:

==============================  =========  =============
cells                           idle (mW)  workload (mW)
==============================  =========  =============
clock tree buffers              1.468      2.452
FIFO status (``u_status``)      1.096      1.075
allocator (``u_path.u_alloc``)  0.328      0.369
reader                          0.243      1.307
event source, port registers    0.428      0.473
input stage                     0.186      1.560
==============================  =========  =============

In the idle window 1,011 of the 4,893 flops still see clock edges: 460 in
FIFO status (its counters, reservations and timers), 158 in the allocator
(the free bitmap among them), 115 in the reader and the rest in the event
source, the port registers and the input stage. 170 of the 909 clock tree
buffers toggle, the trunk and the branches to those flops. FIFO status and the
allocator take the same power in both runs. Even with no FIFO status power in
either run the ratio would be 28%, so meeting 15% needs that logic and the
upper tree gated or slowed while the ports are idle. No fix has been made.

What the figures rest on:

- The timer takes the activity of clock nets from the clock period and the
  gates' enables, not from the dump.
- The zero-delay simulation counts no glitches.
- The parasitics are the flow's extraction at nominal RC.
- SRAM power is left out of both figures.
- OpenROAD's timer gives 40.3% on the same inputs. It reports twice the
  power for a flop on a free-running clock with constant data (4.17 against
  2.07 uW), where the Liberty tables give about 2.0 uW at 118 MHz.

The top's own path was tried once on its placed netlist without parasitics
(35.0%), which only shows that the check runs at that level.

Planted faults
--------------

Each check was run once on a bad input. The inputs were made from the files
above and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Planted
     - Caught by
     - Report
   * - ``SCD`` of the flop after ``u_path.u_input.pending_flag[7]`` tied
       to 0, which cuts chain 0
     - chain trace in ``check-scan``
     - chain 0: after 743 flops, net u_path.u_input.pending_flag\\[7\\]
       reaches no scan input and no scan_out port
   * - ``SCE`` of ``u_events.st_count_q[0]`` tied to 0
     - flush in ``check-scan``
     - SCAN FAIL chain 1: 1223 flops, but scan_out[1] reads x in cycle 1223
       where 0 is due, and no delay fits
   * - ``RESET_B`` of ``u_events.st_count_q[0]`` tied to 1
     - ``check-x``
     - RESET FAIL st_count unknown in core_clk cycle 17 and last in cycle
       616, the reset ended after cycle 16
   * - Idle activity with ``core_clk`` and every ``clknet_*`` net stopped
     - clock toggle count in ``check-idle-power``
     - FAIL idle: core_clk toggles 0 times in the window, 6002 are due at
       8.474 ns

With the clocks stopped the idle power stayed at 4.000 mW, because the timer
does not take clock activity from the dump. Only the toggle count catches such
a dump.

Not checked
-----------

- The top at its routed state. The routed top's scan, reset and power runs are
  still to come, and the top's ratio will replace the partition's.
- In this simulator the idle run fails after its window, on both the RTL and
  the netlist, with 16 channels never offered once the maximum is 2,048
  bytes. The sign-off's own bench run of idle passes. The activity comes from the part before, in
  which the run passes.
- Idle words on the other three ports and on the AHB are checked only through
  ``u_port0``'s own pins while the partition is measured alone.

On the routed top
-----------------

Once both levels were routed on the admission fix (partition rebuilt with its
clock pin on Metal4, top final after it), we ran the three checks again on
``build/s4rx/results/ihp-sg13g2/s4rx/base/6_final.v`` with the partition's
``6_final.v`` for each copy and each level's own ``6_final.spef``.

=====================  ===================================================  ======
check                  figure                                               result
=====================  ===================================================  ======
scan, partition        chains 0 to 3 of 1229 flops each (4,917 flops)       pass
scan, top              chains 0 to 15 as the partition's, 16 to 19 of 564,  pass
                       565, 565 and 127 flops
reset, partition       14 control outputs known from cycle 1 after reset    pass
reset, top             30 control outputs known from cycle 1 after reset    pass
idle power, top        18.791 mW idle against 49.686 mW workload: 37.8%     FAIL
=====================  ===================================================  ======

The idle figure, with the top's four partitions, is now measured on the whole
design. Clock power is most of it (8.656 mW idle, 13.003 mW in the workload):
the trunk, the buffers above the root gates and the gates' own clock pins run
on every cycle. The idle power target stays open in ``signoff/pending``.
