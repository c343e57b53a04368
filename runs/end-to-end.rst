End-to-end sign-off
===================

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a fresh
clone of commit 14bb6d1 with an empty build folder, on 2026-12-26. It
synthesized and laid out the partition and the top to GDS, wrote the
partition's views (one session a corner), ran ``signoff run`` on
``s4rx_port`` and then on ``s4rx``, each whole and in both modes, and then
every own check (``make own-checks``). It took 36 min 50 s and exited with
status 2, for the idle-power miss alone. Both sign-off runs recorded their
figures in ``runs/signoff.csv``; ``signoff/reports/`` keeps their verdict lines
and notes.

Sign-off
--------

=================  ==============================  ==============================
figure             s4rx_port                       s4rx
=================  ==============================  ==============================
verdict            SIGNOFF PASS, 28 checks         SIGNOFF PASS, 30 checks
setup, slow        +0.673 ns                       +1.070 ns
hold, fast         +0.032 ns                       +0.059 ns
clock skew         0.244 ns                        0.214 ns (own registers)
clock latency      1.599 ns                        2.434 ns
IR drop            0.293%                          0.096%
power, workload    20.94 mW                        87.83 mW
coverage           100% lines, 99.3% branches      98.3% lines, 97.1% branches
mutants            29 of 30, control 20 of 20      28 of 30, control 18 of 20
synthesized cells  16,734 (16,263 logic)           3,880 own (68,771 all levels)
die                1,030.56 x 1,436.40 um          4,283.52 x 1,784.16 um
router / KLayout   0 / 0 violations, LVS pass      0 / 0 violations, LVS pass
=================  ==============================  ==============================

Notes the runs printed that bear on the result: the partition's ``rtl``
comparison rests 12 of 16,210 compare points (``u_status.avail_q`` and nine
more) on 20,000 random cycles rather than a proof; the top's KLayout run did
not check density; both runs compare netlists only with ``scan_en`` at 0.

Own checks
----------

==================  =====================================================  =======
check               result                                                 verdict
==================  =====================================================  =======
check-rules         both levels: clock wire above the leaves 0.0 um below  pass
                    Metal4 beyond 1.5 um of a pin (1,251 and 472 clock
                    nets), 0 crowded sides among 4,917 and 1,821 scan
                    flops, 0 Metal5 shapes on or within spacing of the
                    856 and 1,063 reserved tracks, nothing on TopMetal2
check-flat-timing   setup / hold: func slow +0.672 / +0.147 ns, func fast  pass
                    +3.713 / +0.032 ns, shift slow +3.180 / +0.147 ns,
                    shift fast +6.571 / +0.032 ns; 0 unannotated loaded
                    nets; 8 unread AHB inputs set apart, no other
                    check_setup warning
check-clock-tree    21,398 core_clk sinks over both levels, SRAMs          pass
                    included: skew 0.434 ns (limit 0.7), insertion 2.553
                    ns (limit 5.1)
check-ir-sum        VDD 0.210% + 0.085% = 0.295%, VSS 0.293% + 0.096% =    pass
                    0.389% (limit 3%)
check-scan          partition 4 chains of 1,229 to 1,230 flops, top 20     pass
                    chains, 21,489 flops, all flushed in 1,358 shift
                    cycles
check-x             14 control outputs of the partition and 30 of the top  pass
                    known from the end of reset for 600 cycles
check-idle-power    11.571 mW idle against 43.322 mW under the workload:   FAIL
                    26.7%, limit 15%
==================  =====================================================  =======

The idle-power miss and what it would take are in the run record "Idle
power". On the same build ``make power-breakdown`` gives, for one copy of the
partition with every port idle, 2.618 mW: 1.172 mW in the 114 clock buffers
above which no gate stands, 0.814 mW in the 358 registers that they clock
(0.470 mW of it in the FIFO status), 0.236 mW in the clock pins of the 153
gates they feed, and 0.197 mW in the 4,559 gated registers. The top's own
cells take 1.130 mW, 0.733 mW of it in 425 clock buffers.

``make check-floorplan`` on the run's placed partition: outline 1,030.56 x
1,436.40 um (height/width 1.394), 54.3% of the core less macros, regions
47.8% south band, 37.1% and 37.0% channels, 63.1% east column, 62.5% north
band; 325 clock gates and 4,917 flops on ``scan_en``. ``make
ci-floorplan-check`` passes the top's floorplan check on the same build.

The flat timing check was first seen to fail on a bad input: with the output
delays of ``ahb_hresp`` and ``scan_out[19]`` taken out of a copy of the func
constraints, the func slow session reported those two as unconstrained
endpoints and failed, while the eight unread inputs stayed set apart.

Not run or not judged
---------------------

- The typical corner is not timed flat; the sign-off runs time it per level.
- Hold inside the partition is timed at the top only through the partition's
  views in the top's sign-off run; the flat check covers it across both
  levels.
- The own checks read the routed netlists and the sign-off runs'
  extraction; they do not repeat the sign-off command's checks.
