Design review
=============

The architecture was reviewed before any design work by reviewers who had
only the requirements and the plan, and the plan was reviewed again once the
first fixes were in. Each row is a fault that a review showed with a concrete
case. The plan and the Interface specification carry every fix.

Bench runs are those of the top-level testbench listed in the plan. The
message model and the input pipeline model are described in Protocol models.
Each row names the run that covers it, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Queue entries reserved at SOP. 16 channels of 64-byte packets on
       16-byte bursts take all 16 entries, and the next SOPs find none while
       over 90 pages are free, so half the packets are dropped at line rate
     - Serious
     - The open packet's descriptor stays in its context and is queued at
       EOP. A full queue leaves it pending, the channel reports satisfied and
       its later packets are dropped and counted once
     - Bench runs workload and backpressure. Message model
   * - 2
     - Per-channel status cannot control a shared pool. 16 channels each
       half-way through a 1,518-byte packet hold 8 pages each, all report
       satisfied and no EOP can arrive (deadlock), or with a higher threshold
       the pool runs out and packets are truncated
     - Serious
     - Admission against the pool. An open channel is never satisfied on its
       own count, the thresholds are derived and the sustainable traffic is
       stated, and the bench's PHY obeys the calendar
     - Bench runs workload and overflow (16 interleaved 1,518-byte packets).
       Message model (deadlock)
   * - 3
     - Four ports of back-to-back 16-byte packets offer four events per cycle
       to an engine that serves one, so an AHB counter read waits for ever or
       stalls the readers
     - Serious
     - Per-channel delta counters drained as one event under credit. AHB
       reads and carries go first
     - Bench run short_packets
   * - 4
     - Events A, B, A on one port. The second A reads the row on the edge
       the first A writes it, and the counter ends at 1, not 2. A read two
       slots after an event misses it
     - Serious
     - Address compare and forwarding at distances 1 and 2 for events,
       carries and reads (see also 19)
     - Bench run stats (A-A, A-B-A, read after event)
   * - 5
     - A 9,000-byte packet on a channel with a 1,518-byte maximum takes pages
       until the pool is empty, and about 15 good packets of other channels
       are truncated
     - Serious
     - The running length is compared in I1. Past the maximum the packet
       takes no more pages, is queued as discarded and its remaining words
       are dropped (see also 20)
     - Bench run overflow (over-length packet among 15 channels of good
       traffic)
   * - 6
     - An AHB counter read in the first fabric cycle after a core reset
       reads a row the clearing sweep has not reached
     - Serious
     - The sweep is part of the reset. Counter accesses answer ERROR and no
       credit is returned until it ends
     - Bench run reset_core
   * - 7
     - Partition east column over-full. About 2,800 padded scan flops plus
       hold and read multiplexers fill 92% of a 300 x 960 um column that
       also carries every south-to-north wire
     - Serious
     - Contexts, bitmap and link table in the south band, the queue in the
       north band, per-entry clock gates instead of hold multiplexers, and a
       utilization figure for each region
     - ``make check-floorplan`` on the placed partition, with the
       utilization of each region (run record "End-to-end sign-off");
       congestion report of the partition's global route (run record
       "Partition global route") and no overflow left in the end-to-end run
   * - 8
     - Rails 3.78 um apart against reserved tracks 1.68 um apart put a via
       stack's 0.62 um Metal5 pad within spacing of a reserved track on three
       rails in four, so rails float or the track rule breaks
     - Serious
     - Rows offset 0.63 um from the reserved grid, crowded stacks removed and
       their rails joined by Metal2 stripes. The track check covers vias and
       pads
     - Sign-off ``grid`` at both levels and ``check-rules`` reserved_tracks
       on both routed levels: 0 Metal5 shapes on or within spacing of a
       reserved track (run record "End-to-end sign-off")
   * - 9
     - An SRAM clock advance of 0.4 ns leaves about 0.15 ns of the 0.7 ns
       skew for the spread across two levels
     - Minor
     - No advance. The read path keeps 0.97 ns and the SRAM input hold is met
       with delay cells
     - Sign-off ``slack`` of the routed partition at the slow, typical and
       fast corners (run record "End-to-end sign-off")
   * - 10
     - The starting utilization counted tree and repair buffers that come
       later
     - Minor
     - The outline comes from the synthesized netlist with scan flops
     - Trial synthesis and the outline from it (run records "Trial
       synthesis and the choice of CHANNELS" and "Partition placement at 8
       channels")
   * - 11
     - With the top ungated, about 4,400 flops stay clocked at idle, for a
       ratio of 15 to 19%
     - Minor
     - Band stages, statistics pipeline and AHB slave gated on activity
     - Bench run idle; ``make check-idle-power`` on the routed top, 26.7%
       against 15%, a listed miss (run record "Idle power")
   * - 12
     - A one-word packet's descriptor visible at the end of I1 could be read
       on the edge that writes its word
     - Minor
     - A descriptor is visible no earlier than the edge that writes its last
       word and link entry
     - Bench run errors (one-word packets back to back). Input pipeline model
   * - 13
     - Disabling a channel mid-packet leaks its pages
     - Minor
     - The disabling write closes the packet as discarded
     - Bench run config
   * - 14
     - With ``CHANNELS`` above 16 some channels have no calendar slot
     - Minor
     - The calendar has ``CHANNELS`` slots when ``CHANNELS`` exceeds 16
     - None: the design has 8 channels, and neither a synthesis nor a bench
       run above 16 channels was made
   * - 15
     - Dropped packets counted once per word
     - Minor
     - A drop-to-EOP state counts each packet once
     - Bench run errors (discard counts)
   * - 16
     - One idle cycle in about 3,000 misses 15.1 Gb/s, and the figure had no
       stated measurement
     - Minor
     - ``port_gbps`` counts 128 bits per cycle with valid and ready high, at
       8.474 ns, over a stated steady-state window, for the slowest port
     - Bench run workload
   * - 17
     - Status offered the same free pages to every channel. A compliant PHY
       opening 16 maximum-length packets in 16 cycles empties the pool
     - Serious
     - A reservation for each offer, offers made in rotation at most one in
       4 cycles, and a hold after each withdrawal that keeps the reservation
       for one status loop
     - Bench run overflow (16 interleaved 1,518-byte packets). Message model
       (reservations never exceed the free pages)
   * - 18
     - The completion queue overflowed in normal mixed traffic while pages
       were free, when short packets completed behind a long one
     - Serious
     - A 32-entry queue, 16 entries of headroom, and no new offer once the
       queue holds ``QUEUE_HIGH`` descriptors
     - Bench runs overflow (1,518-byte reader blockage with 64-byte packets
       behind it) and backpressure
   * - 19
     - Statistics forwarding missed distance 3, where a read meets the write
       of the same row on one edge
     - Serious
     - Forwarding at distance 3 as well
     - Bench run stats (three ports on one counter every three cycles)
   * - 20
     - Over-length packets were always discarded, even under the mark policy
     - Serious
     - Early discard only under the discard policy. Under the mark policy
       the packet is stored to EOP and delivered marked
     - Bench runs errors and config (maximum length under both policies)
   * - 21
     - A one-word packet inside an open packet completed two descriptors in
       one cycle and could leak pages
     - Serious
     - The open packet closes as failed and the interrupting packet is
       dropped and counted once, so one word completes at most one descriptor
     - Bench run errors (SOP inside an open packet, one-word). Message model
   * - 22
     - A channel closing at ``QUEUE_HIGH`` went to HOLD with a full
       reservation without the pool test. A source streaming back to back on
       a stale hungry status kept reopening it, and with the reader stalled a
       packet ran out of pages (message model counterexample)
     - Serious
     - A close returns to OFFERED only if the pool holds a new reservation,
       else to IDLE, and an SOP on an IDLE channel is admitted only if the
       pool holds a full reservation, else it is dropped whole and counted
       once
     - Message model. Bench run overflow (channel 0 alone with the reader
       stalled: later packets dropped whole, never cut short)
   * - 23
     - With four reservations filling the pool, the offer pointer passed over
       every channel that did not fit, so offers stayed in phase and four of
       eight channels were never offered (found by the idle run)
     - Serious
     - The pointer waits on the first eligible channel until it is offered,
       and a closing channel gives up its offer while one waits
     - Bench run idle (every maximum at 2,048 bytes)
   * - 24
     - With an empty prefetch queue, an SOP in the first cycle after reset
       would find no page although every page is free (pipeline model
       counterexample)
     - Minor
     - None needed: I0 delays the first word by one cycle, which refills the
       queue first
     - Pipeline model. Bench run reset_core (a one-word packet in the first
       cycle after reset)

Root clock gates and queue admission
------------------------------------

The root clock gates of both levels and the reservation of queue entries
(the plan, sections "Clock gating" and "Idle power", and the Interface
specification, section "FIFO status") were reviewed before their RTL was
written, with only the requirements, the plan and the Interface
specification with the change, and the change itself as inputs. Each row is
a finding with its case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A source that uses a standard MaxBurst credit starts up to eight
       one-word packets on one starving word. With the queue at its limit
       the second to eighth are judged without a reservation and dropped
     - Serious
     - None in the RTL. The specification defines the compliant source: one
       packet start per starving or hungry status word, on a word that left
       ``fs_stat`` at least 8 cycles after the channel's previous EOP. A
       source that starts several packets on one word's credit is outside
       it and can lose packets near the pool or queue limit, which the
       specification states
     - Bench run backpressure (the PHY source checks every SOP against the
       rule and counts none outside it)
   * - 26
     - Under that rule a channel starts at most one packet per status word,
       so one-word packets on 8 channels reach well under one word per
       cycle, and 64-byte packets at a 40-cycle loop about 9 Gb/s
     - Serious
     - The specification's traffic table gives the packet-start limit for
       16- and 64-byte packets at the shortest and the longest loop. The
       workload (64 to 448 bytes) is not limited by it
     - Bench runs workload (``port_gbps``, ``port_in_gbps``) and
       short_packets
   * - 27
     - The queue test did not say in which cycle its terms are counted. Read
       from a register updated one edge late, an offer and an SOP in
       consecutive cycles commit 33 entries and a compliant packet's
       descriptor goes pending
     - Moderate
     - The test is one equation on the states and pending flags of the same
       cycle, with the descriptor being written and the admissions in
       flight kept back
     - Probe of the bench on every cycle, run by ``make check-probes``:
       queued, being written and reserved entries at most 32. Bench run
       backpressure (no packet of a compliant source lost)
   * - 28
     - The source rule was ambiguous with a channel listed twice in the
       calendar, and an SOP in flight during a disabling write is dropped
     - Moderate
     - The rule counts from the EOP of every earlier packet of the channel,
       and a word that leaves while a packet of the channel is open allows
       none. Packets of a disabled channel are outside the no-loss rule
     - Bench run backpressure with a calendar that lists a channel twice
   * - 29
     - ``u_data_gate`` takes ``phy_valid`` straight from its pin, and a late
       enable would store the previous word while ``i0_valid`` is set
     - Moderate
     - The gate is placed with the I0 registers and its enable path is timed
       with the port budget like the I0 registers' inputs
     - Sign-off timing and flat timing at the slow corner. Assertion in the
       bench that I0 holds the PHY word of the cycle before, with the first
       word after 100 idle cycles and ``phy_valid`` toggling, run by
       ``make check-probes``
   * - 30
     - The root gates add 0.3 to 0.45 ns in series, and the insertion and
       skew split was not redone
     - Moderate
     - The split is taken from the built tree, root gates included
     - The partition's clock-tree report and the own clock-tree check over
       both levels (skew 0.7 ns, insertion 5.1 ns)
   * - 31
     - Writing the FIFO status's pool and decision registers only where
       their next value differs puts a compare after the longest logic
     - Moderate
     - Those groups stay on the free-running clock. Only registers whose
       change has a registered cause are gated
     - Sign-off timing. Bench runs idle and overflow
   * - 32
     - A time base that counts only while a channel waits moves expiries by
       a cycle, and timer values 0 and 1023 were not stated
     - Minor
     - The per-channel offer and hold timers are kept as they were
     - Bench runs idle and config
   * - 33
     - Output registers without a reset stay unknown behind a shut gate
       after reset, and ``ahb_hresp`` could stay at 1 after an error
     - Minor
     - Every control output has a reset, and the AHB gate stays open until
       ``ahb_hresp`` is back at 0
     - Own check of known control outputs after reset. Bench run config
       (an error response followed by idle cycles)
   * - 34
     - The idle run did not cover a word, an access, a counter read, a
       credit or ``np_ready`` after every gate had closed, or a reset with
       the gates shut
     - Minor
     - Bench runs added for them
     - Bench run idle_wake
   * - 35
     - Each bank has two clock pins, so eight SRAM clock pins hang on
       ``u_buffer_gate``, and their balance to the registers was not stated
     - Minor
     - Both ports of every bank are behind ``u_buffer_gate``, and the flow's
       SRAM clock balancing covers all eight pins
     - The partition's clock-tree report (SRAM clock pins within 0.05 ns of
       the mean register arrival)

Flow control by credits
-----------------------

The change in the document "Flow control by credits" was reviewed in its
first version, before any RTL of it existed, with only the requirements, the
plan, the Interface specification with the change, and the change itself as
inputs. Each row is a finding with its case, and the fix is in the change's
present version. None of the bench runs named here exists yet, because the
change has not reached main's RTL. They are the runs that the change's
section "Verification" plans, and the column says which one is to cover the
row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 36
     - A credit that the source never uses never lapses. After reset with
       no traffic, channels 0 and 1 are offered and booked, time out into
       HOLD and stay booked, and the port bound then offers no other
       channel
     - Serious
     - A channel in HOLD reads hungry once, which sets the source's credit
       to ``MAXBURST2``, and goes to IDLE once its window has run out,
       whatever its count. The port bound counts every channel that is not
       booked at ``MAXBURST2`` words of credit and a packet opened with them
     - Bench run credit_edges (every channel offered in turn on an idle
       port, then traffic on the last). Message model
   * - 37
     - Words that arrive inside a credit's window were never taken off its
       count, so a source that spends its last credit promptly leaves the
       channel counted as credited in HOLD for good, and credits do not
       resume after an NP stall
     - Serious
     - A word takes from ``replaced(c)``, the words of replaced credits,
       before ``credit(c)``, so every word lowers the count, and no state
       waits for a count to reach 0
     - Bench run short_stall (credits resume once ``np_ready`` rises)
   * - 38
     - Offers do not rotate under traffic. At an EOP the hungry words still
       in the loop give the source credit for its next packet, the channel
       goes back to OPEN, and two booked channels of 1,518-byte packets
       keep the link while six channels are never offered
     - Serious
     - None that the store can hold: parking the next packet of every
       withdrawn channel needs more pages than the port bound leaves. The
       change states the limit under Fairness, and its sustained workload
       keeps a 448-byte maximum, at which more channels are booked
     - Bench run workload (448 bytes, every channel delivering). Open for
       1,518-byte maxima
   * - 39
     - With the reset ``MAXBURST2`` of 4 two booked channels carry at most
       16 words per 18-cycle pass under any calendar (0.89 words per
       cycle, 13.4 Gb/s)
     - Moderate
     - None at the reset values, because a larger ``MAXBURST2`` is what
       every withdrawn channel keeps and costs booked channels under the
       port bound. The change's traffic table gives the figure, and
       ``MAXBURST1`` = 4 books three channels at 1,518 bytes
     - Bench run workload (figures ``port_gbps`` and ``port_in_gbps``)
   * - 40
     - A closing channel was left out of the entries booked with its whole
       credit, not only the entry its descriptor takes. One channel of
       16-byte packets in every slot with ``np_ready`` low reaches 65
       descriptors for 64 entries
     - Serious
     - Entries are booked per open packet, from the context's open flag,
       and per counted word. The descriptor takes the open packet's entry
       on the edge the packet closes, with no other exception
     - Bench run short_stall with one channel in every slot, and the probe
       of committed entries (at most 64)
   * - 41
     - The port bound counted only ``MAXBURST1``, so a larger ``MAXBURST2``
       broke it, a ``MAXBURST1`` of 20 or more stopped every offer without
       notice, and the reset-values text misstated where one channel is left
     - Moderate
     - The bound takes the larger MaxBurst, the change states where the
       bound holds no channel (``MAXBURST1`` above 14 at the reset
       ``MAXBURST2`` and a 1,518-byte maximum), and the text was corrected
     - Bench run credit_edges (``CREDIT`` written while idle and while
       traffic runs)
   * - 42
     - A raised ``HOLD_CYCLES`` while channels are booked broke the port
       bound, which counted the window
     - Moderate
     - The port bound no longer counts a window, since it holds once the
       windows have run out. A raised value costs only rate, and its
       outcome is in the change's Where requests meet
     - Bench run credit_edges
   * - 43
     - An open channel's page booking stepped up without a pool test when
       its credit ran out
     - Minor
     - A packet opened with credit books no pages of its own. Only a packet
       opened without credit books the pages to finish it, from its
       admission, which is tested
     - Message model
   * - 44
     - A disabling write added a queue entry without a test
     - Minor
     - The open packet's entry passes to its descriptor, and HOLD books no
       entry of its own
     - Bench run credit_edges (disabling write in the middle of a credit)
   * - 45
     - The source model left open what a pass with a wrong DIP-2 does, how
       long 2'b11 means lost status, and whether ``MAXBURST2`` may exceed
       ``MAXBURST1``
     - Moderate
     - The source ignores a pass with a wrong DIP-2, drops its credit after
       a whole pass of 2'b11, and keeps ``MAXBURST2`` at most ``MAXBURST1``,
       and the block's bounds take the larger of the two
     - The bench's credit source
   * - 46
     - The minimum core reset of 16 cycles is shorter than the 40-cycle
       loop, so words sent under a credit from before the reset arrive after
       it
     - Minor
     - Stated outside the guarantee. A core reset of at least the loop and
       a pass keeps them out
     - Bench run credit_edges (core reset in the middle of a credit)
   * - 47
     - No outcome was stated for a ``QUEUE_HIGH`` write during traffic
     - Minor
     - A row in the change's Where requests meet
     - Bench run credit_edges
   * - 48
     - The partition's outline was not derived anew for the added cells
     - Moderate
     - None yet. A trial synthesis gave 24,741 cells, about 67% starting
       utilization in the locked outline, so the RTL waits for a cheaper
       bookkeeping or a new floorplan
     - Run record "Credit bookkeeping trial". Open
   * - 49
     - Figures of release 1.1 (the probe's 32 entries, the register table,
       the queue size) stood next to the change
     - Minor
     - The change is kept in its own document until its RTL lands, and the
       plan and the specification keep release 1.1's figures for main
     - None needed

The change's second version (the document as it now stands, with the fixes
above) was reviewed again in the same way, with the requirements, the plan,
the specification of release 1.1 and the change as the only inputs. Rows 53,
54, 56 and 58 were fixed in the second version's text. The change's third
version answers rows 50 to 52, 55 and 57 with the fixes in their rows. Those
rows stay open until the message model and the bench runs named in them have
run on the third version, and the third version has been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 50
     - With every channel enabled, one channel in every slot and another
       channel waiting at the pointer, every close of the streaming channel
       goes to HOLD. With 16-byte packets it runs well under 0.1 words per
       cycle, and with 48-byte packets it idles about one cycle in 30
     - Serious
     - Third version: a booked channel keeps its place for a turn of
       ``TURN_CYCLES``, which ends only while another channel waits, and a
       channel that no slot of ``CALENDAR`` lists is not offered. Open
       until checked
     - Bench runs one_chan_64 and one_chan_1518 with every channel enabled,
       and the same at 16 and 48 bytes
   * - 51
     - A wrong DIP-2 on the pass that carries the hungry word of HOLD leaves
       the source 8 words while 4 are counted. Sent into a full queue, they
       take entries booked for other channels, whose descriptors then go
       pending and whose later good packets are dropped
     - Serious
     - Third version: every booking is counted at the larger of
       ``MAXBURST1`` and ``MAXBURST2`` (both 4 at reset), and the hungry
       word of HOLD is gone with HOLD. The port bound books three channels
       at 1,518 bytes. Open until checked
     - Bench run credit_edges with a DIP-2 error on that pass
   * - 52
     - Two booked channels whose sources start each 1,504-byte packet on
       the leftover of the last hungry credit (1 or 3 words, never 0) stay
       booked for good, the pointer never moves, and a packet opened on an
       IDLE channel never completes although the NP core reads everything
     - Serious
     - The second variant of the run record "Credit bookkeeping trial" tried
       turns with such packets left open on IDLE channels: offers rotate up
       to 448 bytes, but at 1,504 bytes those packets fill the pool, because
       a channel withdrawn at a close still had up to a loop of credits in
       flight. Third version: at the end of its turn a channel tapers. It
       gets no credit until its window has run out, then one credit at a
       time for the packet open at that point, and gives its place back once
       that packet has closed and its window has run out, leaving at most
       ``2B`` words behind. The port bound counts such dirty channels at
       ``2B`` pages. Open until checked
     - Bench run workload at 1,518 bytes, and credit_edges with the chaining
       source
   * - 53
     - The source model did not say whether a source waits for a pass's
       DIP-2 before it applies the pass (which caps a channel at 4 or 8
       words per pass) or what it holds after a wrong DIP-2
     - Moderate
     - The source applies each word as it arrives and after a wrong DIP-2
       holds no more than the larger of what the pass left and what it held
       before
     - The bench's credit source
   * - 54
     - "``replaced(c)`` takes what is left of ``credit(c)``" read as a load
       undercounts by five words when three starving bookings come three
       cycles apart, and read as an add breaks the cap by the window
     - Moderate
     - What is left is added, and ``replaced(c)`` is cut to ``window(c)`` on
       every edge, as the trial RTL does. The rise of the exposure is netted
     - Message model
   * - 55
     - After traffic on eight channels, the seven idle ones keep their
       counts of 4 for good, 28 pages and 28 entries, which caps one channel
       streaming alone at 0.85 words per cycle
     - Moderate
     - Third version: the traffic table gives the case (a channel alone
       after traffic on 8 channels whose sources keep their last credits
       falls below one word per cycle). A pass of 2'b11 to win the counts
       back was not taken, because a source reads it as lost status. Open
       until the bench gives the figure
     - Bench run one_chan_64 after the workload
   * - 56
     - A ``CALENDAR`` write during traffic books a credit for one channel
       while the source credits another
     - Moderate
     - ``CALENDAR`` writes are outside the guarantee unless the channels
       they touch are disabled and IDLE (row in the change's Where requests
       meet)
     - Bench run config
   * - 57
     - With the minimum core reset of 16 cycles, words under credit from
       before the reset arrive after it, and the third such SOP is dropped
       whole
     - Moderate
     - Third version: the minimum core reset becomes 64 cycles, and a word
       from before a shorter reset is dropped as a word beyond the credit.
       Open until checked
     - Bench runs reset_core and reset_random at that length
   * - 58
     - The exposure of one channel in every slot is ``MAXBURST1`` +
       ``HOLD_CYCLES`` = 52 words, not 48
     - Minor
     - Corrected: 52 words, 76 pages and 11 entries left
     - None needed

The third version was reviewed in the same way, with the requirements, the
plan, the specification of release 1.1 and the change as the only inputs. The
review worked the cases by hand and in a small cycle model of the change's
rules, written for the review and kept outside the project, so its rates are
upper bounds and not project runs. Rows 59, 60, 62 and 64 to 69 are fixed in
the change's text and open until the model and the bench check them. Row 61
is listed outside the guarantee, and row 63 is open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 59
     - Counts fall only by words, so sources that keep their credit leave
       their channels dirty. With 16 channels at the reset values, after 12
       channels have been offered and have tapered, the next offer needs 69
       entries of 64, the pointer waits for good, and a packet that a dirty
       channel's source then opens is never offered. Mixed maxima (1,518 and
       4,096 bytes) give a bitwise OR of 88 pages, which locks after 5
     - Serious
     - ``M`` is the largest ``maxpages`` of the enabled channels, only
       enabled channels count as dirty, and the settings must let one
       booked channel fit beside every other enabled channel dirty (12
       enabled channels at the reset values, 16 with ``CREDIT`` 2 and 2).
       A pass of 2'b11 to win the counts back was not taken (row 55)
     - Message model with 3 channels at the limit of the settings rule.
       Bench run with 16 channels that idle, then all send
   * - 60
     - The rise of the smaller term read two ways. Read as the rise of the
       window on a quiet port, where both terms are 0, every booking asks
       for 48 words, and 8 channels at 1,518 bytes stopped for good with
       four packets open and 44 pages free. "Bookings still in flight" was
       not defined
     - Serious
     - The rise is the smaller term after the booking less the smaller term
       before it. The test counts every booking and every word of earlier
       edges, and the in-flight term is gone
     - Bench run workload. Message model
   * - 61
     - A line error that turns a satisfied word into starving gives the
       source a credit that was never booked. Its words are dropped as
       beyond the credit, and a good packet is lost
     - Serious
     - Outside the guarantee, listed in the change: a source that applies
       each word as it arrives cannot undo it, and one that waits for the
       DIP-2 word could send no more than ``B`` words a pass
     - Bench run credit_edges with such an error, to show that the loss is
       counted and confined to that channel
   * - 62
     - With the pending descriptor gone, a disabling write and another
       channel's EOP in one cycle both need the queue, which takes one
       descriptor a cycle
     - Serious
     - The disabling close waits for a cycle without a close at the input,
       and ``cfg_ack`` follows it
     - Bench run config with the write at every offset from an EOP, then
       128 free pages
   * - 63
     - 8 channels at 1,518 bytes, each listed twice, reach about 0.79 words
       per cycle in the review's model, refused mostly for queue entries
       (3 streaming and 5 dirty channels need 84 of 64), 0.87 with 96
       entries, and 0.64 with each channel listed once
     - Moderate
     - Open. The rate falls below the change's bar of 12.8 Gb/s. A larger
       queue or a shorter loop would raise it
     - Bench run workload, with ``port_in_gbps``
   * - 64
     - An OFFERED channel whose source has not started is credited in every
       slot. It books up to 59 pages and entries with no word sent and is
       left dirty
     - Moderate
     - Until its source opens a packet in the turn, an OFFERED channel is
       credited only while ``window(c)`` is 0
     - Bench run one_chan_64 with a second channel offered and silent
   * - 65
     - The offer timer was not said to be reloaded at a close. If not, a
       lone channel tapers after 256 cycles in OFFERED and drops to 0.93
       words per cycle at 64 bytes
     - Moderate
     - The timer is loaded at every entry to OFFERED
     - Bench runs one_chan_64 and one_chan_16 over 10,000 cycles
   * - 66
     - TAPER's exit in the state table and the Fairness text disagreed on a
       source that stalls its last packet
     - Moderate
     - The table's rule stands: the place comes back when the last packet
       has closed. Fairness now says so
     - Bench run credit_edges with a stalled last packet
   * - 67
     - The edges on which a word takes its credit and a code is decided
       were stated two ways, one of which left an SOP's entry counted
       nowhere for a cycle
     - Moderate
     - One table of edges in Credit bookkeeping, and the loop bound derived
       from it
     - Message model and the RTL's assertions
   * - 68
     - Lowering ``HOLD_CYCLES`` or ``CREDIT`` under traffic undercounts: a
       new booking loaded a shorter window while words of a longer loop
       still arrived, and a lower ``CREDIT`` in the block before the source
       let the source hold more than counted
     - Moderate
     - A booking keeps what is left of a longer window. The order of writes
       (source first when lowering, block first when raising) is stated
     - Bench run credit_edges with both writes under traffic
   * - 69
     - Figures: 15 entries, not 16, are left beside one streaming channel;
       TAPER costs up to about 40% of a place's time; the 64-cycle reset
       holds only for loops up to 46; the queue and the utilization depart
       from the requirements
     - Minor
     - Corrected, and the departures listed in the change
     - None needed

The fourth version, which booked queue entries by the port's shortest packet
and withdrew a channel with one hungry word, was reviewed in the same way,
again with a small model of the booking counts written for the review and
kept outside the project. The fixes below are in the change's fifth version,
which has not been reviewed, and every row stays open until the model and
the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 70
     - Short packets of a mark-policy channel are delivered marked, so
       freeing them at the input loses them, and delivering them takes
       entries that the minimum words never booked
     - Serious
     - A mark-policy channel has minimum words 1, and only discard-policy
       channels free short packets at the input
     - Bench run short_packets with one mark-policy channel and
       ``np_ready`` low
   * - 71
     - Enabling a channel or lowering a minimum length during traffic drops
       the port's minimum words from 4 to 1 while 44 words of credit are
       booked at 4, and up to 44 descriptors meet 14 booked entries
     - Serious
     - Each channel has its own minimum words, which changes only while
       the channel has no credit outstanding and no packet open, and short
       packets are judged by it
     - Bench run config during one_chan_64 with ``np_ready`` low
   * - 72
     - At minimum words 2 or 4 the port bound's entries differed from what
       the pool books (one per channel with credit and one per open
       packet); 16 channels at a 640-byte maximum could deadlock
     - Serious
     - One entry count for the pool and the bound: (exposure + the open
       packets' words held at ``MW`` - 1) / ``MW`` + the channels with
       credit or a packet open
     - Message model at ``MW`` 2
   * - 73
     - Disabled channels keep counts that the bound left out, and enabling
       one made it dirty without a check
     - Serious
     - Disabled channels count in the bound like any other
     - Bench run config in that state
   * - 74
     - Read literally, the source model let a wrong DIP-2 restore an old
       credit after its window had run out
     - Serious
     - The source holds what it held before the pass less the words that
       it has sent since
     - Bench run credit_edges with that sequence
   * - 75
     - A core reset restored ``CREDIT`` and enabled every channel, so a PHY
       with other MaxBurst values lost packets at once; the 64-cycle
       minimum reset covered loops up to 46 only
     - Serious
     - The enables reset to 0, and the minimum reset is ``HOLD_CYCLES`` +
       ``SLOTS`` + 2 of the values in force
     - Bench run reset_core with another ``CREDIT``
   * - 76
     - At 21 to 24 channels the reset values broke the settings rule (55
       entries of 48), and once every channel was dirty no offer fitted
     - Serious
     - The queue holds 2 x ``CHANNELS`` + 8 entries above 20 channels
     - A run at ``CHANNELS`` 24
   * - 77
     - Quiet channels listed in ``CALENDAR`` ended the only active
       channel's turns, which then held its place about 40% of the time
     - Moderate
     - Only an active channel ends another's turn: one that has not been
       offered without sending, or that has a packet open
     - Bench run one_chan_1518 after the workload with the reset
       ``CALENDAR``
   * - 78
     - The reset ``CALENDAR`` lists each channel once, so three booked
       channels reach 0.67 words per cycle, not 0.89; the window is missing
       from the rate estimates
     - Moderate
     - Open: the traffic table gives both calendars, and the bench is to
       measure the workload
     - Bench run workload with the reset and a doubled ``CALENDAR``
   * - 79
     - The one-channel run read two ways, since other enabled channels with
       a 1-byte minimum set the port's minimum words to 1
     - Moderate
     - The run states every enabled channel's minimum, and channels reset
       disabled
     - Bench run one_chan_64
   * - 80
     - A disabling close that waits for a cycle without an input close can
       hold ``cfg_ack`` past the interface's 4 cycles, and the text
       disagreed on the disabled channel's hungry word
     - Moderate
     - The queue takes two descriptors a cycle, and a disabled channel gets
       TAPER's hungry word in every statement
     - Bench run config over back-to-back EOPs
   * - 81
     - The booked entries rose on some words at minimum words 2 and 4, so
       a probe on them would fail
     - Moderate
     - The count of row 72, which no word raises
     - The probe of booked and queued entries
   * - 82
     - A channel that waits for its whole credit lost every race for freed
       pages to channels topping theirs up, and TAPER's last packet was
       undefined for a channel entering with its window at 0
     - Moderate
     - The first refused booked channel holds a claim that the others'
       tests count, and the last packet is the one open on the first edge
       in TAPER with the window at 0, the entry's included
     - Message model with three streaming channels
   * - 83
     - Figures and wording: 14 entries, not 13, beside one channel in the
       fourth version's count; 8 entries for dirty channels with parked
       packets; a taper share up to 45%; minimum words below 16 bytes;
       OFFERED's satisfied at ``HIGH``; two frees a cycle in the
       allocator; two discards on one channel in one cycle
     - Minor
     - Corrected in the text. The two frees a cycle are listed as a timing
       risk for the RTL, and the two discards in one cycle are open for the
       RTL's statistics events
     - None needed

The fifth version was reviewed in the same way, with a small cycle model of
one channel written for the review and kept outside the project. The fixes
are in the change's sixth version, which has not been reviewed, and every
row stays open until the model and the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 84
     - A turn ended only when an active channel waited, but the pointer
       stopped on any eligible channel: with three 1,518-byte channels
       streaming and the pointer at an inactive one, their turns never
       ended and a parked packet further on never got credit
     - Serious
     - An inactive channel is not eligible: it is offered again once a
       word of it arrives, which the ``MAXBURST2`` left by TAPER lets its
       source send. This also ends the churn of quiet channels offered
       again and again that deadlocked the third version's bench
     - Message model with two places, one streamer, one inactive and one
       parked channel; the bench's beyond_credit list
   * - 85
     - A wrong DIP-2 on the one pass that carried the hungry word let a
       source that keeps the model lose a packet
     - Serious
     - Hungry words in two passes; only errors on both are outside the
       guarantee
     - Bench run credit_edges with that DIP-2 error, expecting no discard
   * - 86
     - One entry short of the loop, a channel settled at about 0.19 words
       per cycle in the review's model, because every booking moves a stale
       count into ``replaced(c)`` and reloads the window
     - Moderate
     - The window term is ``window`` - 3, so one channel needs 46 entries
       at ``MW`` 1; below that the rate is left to the bench to measure
     - Bench run one_chan_64 at 1-byte minimums and with entries held by
       others
   * - 87
     - ``MW`` read two ways (every channel or every enabled one), and
       lowering an idle channel's minimum raised the booked entries from
       13 to 49 without a test
     - Moderate
     - ``MW`` over channels enabled or not clean, and a lowering applied
       only when the entries counted with it fit
     - Bench run short_packets with the lowering on an idle channel
   * - 88
     - A channel in use is never clean, so a new minimum or policy never
       took effect
     - Moderate
     - A raise applies at once, a lowering when its entries fit
     - Bench run short_packets, from ``cfg_ack`` to the first short packet
       delivered
   * - 89
     - The claim's size and the test of an ask of 0 against a short pool
       were not defined
     - Moderate
     - The claim is the rise recomputed on every edge, and the test is
       signed
     - Cycle model or bench with two streamers and a claimant
   * - 90
     - The traffic table's rates leave out stalls for pages while three
       channels stream, the taper's share, and channels made dirty by a
       first offer
     - Moderate
     - Open: the rows are stated as bounds with these costs, unused
       channels should stay disabled, and the bench is to measure
     - Bench run workload with a count of stall cycles
   * - 91
     - A disabling close could raise the booked entries by one, and its
       order against an input close was not given
     - Minor
     - The pool test keeps one entry back for it
     - Bench run config with a disabling write in the cycle of an EOP
   * - 92
     - The minimum core reset was given by two rules
     - Minor
     - One formula, ``HOLD_CYCLES`` + ``SLOTS`` + 2 of the values in force
     - Bench run reset_random at that length

The sixth version was reviewed by hand, without a model, after two tries at
the review had ended without a report; the review was narrowed to the
sixth version's changes and the commonest cases. The change's seventh
version carries a fix for every row, unreviewed, and every row stays open
until the model and the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 93
     - A lowered ``MW`` can stop every booking for good: 15 booked channels
       at a 64-byte minimum, then a clean mark-policy channel enabled, need
       75 entries at ``MW`` 1, and sources that hold their credit unused
       never bring the count down, so six open packets never get credit
     - Serious
     - Seventh version: the lowering waits until its entries fit; the
       channel gets no credit meanwhile, the others are booked at the old
       ``MW``, offers stop and turns end so that the places drain
     - Message model with a lowering of ``MW``
   * - 94
     - The bookkeeping section and the row of Where requests meet give two
       rules for when a new ``mw(c)`` takes effect; combined one way the
       port freezes, another way a lowered minimum never applies (the fifth
       trial's fault), a third way a close finds the queue full
     - Serious
     - Seventh version: one rule, on an edge without a packet open on the
       channel, judging and counting changing together
     - Bench run short_packets
   * - 95
     - An inactive channel whose source cleared its credit after a wrong
       DIP-2 has no word left to ring with, and is never offered again;
       what a reset or an enabling write does to the active flag is not
       said
     - Serious
     - Seventh version: an inactive channel is sent a hungry word every
       256 passes, and reset and enabling make a channel active
     - Bench run credit_edges with that source
   * - 96
     - A claim can stop every other booking for up to 44 cycles while the
       replaced-credit term stays saturated, once for each of up to 24
       last-packet bookings
     - Moderate
     - Seventh version: the port window is reloaded only by a booking that
       adds a count to ``replaced(c)``
     - Bench run workload with three 1,518-byte streams and a taper
   * - 97
     - Quiet channels left at the 1-byte reset minimum force ``MW`` to 1, and
       one channel falls to about 0.19 words per cycle
     - Moderate
     - The one-channel runs state every enabled channel's minimum (the
       change's Verification table)
     - Bench run one_chan_64 with quiet channels at 1 byte
   * - 98
     - An SOP that interrupts an open packet can raise the entry figure,
       against the text's "never raises"; nothing is lost, but an assertion
       on queued plus booked entries would fire
     - Minor
     - Seventh version: the pool test keeps one entry back for an
       interrupting SOP as for a disabling close
     - The probe of queued plus booked entries
   * - 99
     - Wording and figures: three places still say "hungry once"; 41, 46
       and 47 in place of 44, 49 and 48
     - Minor
     - Corrected
     - None needed

The seventh version was reviewed by hand in the same way. The fixes are in
the change's eighth version, which has not been reviewed, and every row
stays open until the model and the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 100
     - A lowered minimum that waits for an edge without a packet open on
       its channel, while that channel gets no credit, can never take
       effect if the channel has a packet open or parked, and with offers
       stopped and turns ending the whole port stops
     - Serious
     - Eighth version: each packet is judged by the minimum in effect at
       its SOP, and while a lowering waits every channel, its own included,
       is judged and booked at the old value
     - Message model with a lowering of ``MW`` and a parked packet
   * - 101
     - The offer test counted 48 entries while bookings can use 47, so an
       offer could leave every later credit short by one entry with stale
       counts, and nothing would move
     - Serious
     - Eighth version: offers are tested against the depth less the entry
       kept back
     - Message model at the entry limit
   * - 102
     - Quiet enabled channels at the 1-byte reset minimum set ``MW`` to 1 in
       the one-channel case
     - Moderate
     - As row 97: the runs state every enabled channel's minimum
     - Bench run one_chan_64
   * - 103
     - "At most 48" for the booked figure is wrong for the cycle after an
       interrupting SOP, a disabling close or a raised minimum; no close
       finds the queue full, since real descriptors stay within what was
       booked before
     - Moderate
     - Open: the probe is to check real descriptors against the depth, and
       the booked figure against the depth plus one
     - The probe of queued plus booked entries
   * - 104
     - The ring of inactive channels clashed with "only a booked channel is
       given credit" and the status table, and its pass count, a failed
       pool test and disabled channels were not settled; one paragraph
       still said that software must recover such a channel
     - Moderate
     - Eighth version: counted per channel, sent in the next pass when its
       test fails, only to enabled channels, named in the state and status
       rules
     - Bench run credit_edges with a source that drops a pass whole
   * - 105
     - The claim went to any refused booked channel, so streaming channels
       could pass it among themselves, and a first credit held back past
       ``OFFER_CYCLES`` wasted the place
     - Moderate
     - Eighth version: only a first credit of a turn or a last packet's
       credit claims; the offer timeout is left as it is
     - Bench run workload with three streams and a taper
   * - 106
     - Figures not updated for the entry kept back: 34 entries, not 35,
       beside one stream at ``MW`` 4, 1 at ``MW`` 1, and 47 where credits stop
     - Minor
     - Corrected
     - None needed

The credit model (Protocol models, section Credit model), written against the
third version, found one more case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 107
     - With settings outside the settings rule (2 channels, 5 pages), a
       dirty channel's source opens a packet with its last word while the
       pointer waits on a clean channel that the port bound refuses; the
       parked packet gets credit only at an offer that never comes, so it
       never completes
     - Serious
     - Open. The settings rule of the fifth version excludes these
       settings. The model's ``PARKED_FIRST`` switch, which offers a
       channel with a packet open past a refused one while the bound holds
       for it, cleared both cases at the model's sizes; parked packets can
       still block each other, so the rule stays a limit
     - Credit model, runs pages5 and dip; a bench run outside the settings
       rule

The eighth version was reviewed by hand in the same way. The fixes are in the
change's ninth version, which has not been reviewed, and every row stays open
until the model and the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 108
     - A policy write to mark on a streaming channel at ``MW`` 4 waits as a
       lowering of ``MW``, but the policy itself applied at EOP, so short
       packets booked as discardable were delivered marked: 49 descriptors
       against 48
     - Serious
     - Ninth version: the policy and the minimum length are kept with each
       packet at its SOP and change with ``mw(c)``
     - Bench run short_packets with a policy write under ``np_ready`` low
   * - 109
     - The row of Where requests meet still waited for an edge without a
       packet open, so a parked packet blocked a lowering, and the lowering
       blocked every offer
     - Serious
     - Ninth version: the clause is gone, since each packet keeps its
       values
     - Message model with a parked packet and a lowering
   * - 110
     - The lowering's test did not keep back the spare entry
     - Moderate
     - Ninth version: it fits the queue less the entry kept back
     - Probe of queued plus booked entries
   * - 111
     - A waiting minimum could not be seen, discarded packets that meet the
       written minimum, and a later write's effect on it was not said
     - Moderate
     - Ninth version: ``PORT_INFO`` bit 23 shows it, and a later write
       replaces it
     - Bench run config
   * - 112
     - A claim held "until it is booked" stayed for good when its channel
       tapered without the booking
     - Moderate
     - Ninth version: the claim ends when its channel leaves its place
     - Bench run workload with a refused first credit
   * - 113
     - A booked channel whose credit ran out in the middle of a packet got
       no claim, and nothing bounded its wait
     - Moderate
     - Ninth version: any refused booking that asks for a whole credit
       claims
     - Message model with three streaming channels
   * - 114
     - After a lost ring word an inactive channel waited up to 256 passes,
       and no bench run covers the ring
     - Moderate
     - Ninth version: a ring every 32 passes; the bench run is open
     - Bench run credit_edges with a source that drops a pass whole
   * - 115
     - Minor: minimum words rounded down (2 for a 60-byte minimum); a raise
       of ``MW`` can raise the entry figure; ``MW`` at reset; 46 + 15 x 2
       entries against 48; the taper of a once-listed channel 1,200 to 1,560
       cycles; the pool test's definition without the entry kept back
     - Minor
     - Ninth version: rounded up, ``MW`` 1 at reset, the entry count of 16
       channels stated, the taper range and the pool test corrected; the
       raise of the entry figure stays open
     - None needed

The ninth version was reviewed by hand in the same way, at the reset values
with 16 channels. The fixes are in the change's tenth version, which has not
been reviewed, and every row stays open until the model and the bench check
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 116
     - A lowered ``MW`` took effect once the entries booked fitted, without
       the port bound at the new value. At a 448-byte maximum, 8 booked and
       8 dirty channels fit at ``MW`` 4 (124 pages, 39 entries). A minimum
       lowered to 16 bytes took effect with 44 entries booked, where the
       bound at ``MW`` 1 needs 60, so only five open packets could hold a
       credit and a source that kept its credit unsent held up the other
       three
     - Serious
     - Tenth version: a lowering also waits until the port bound holds at
       the new ``MW``
     - Credit model with three booked channels whose bound holds at ``MW``
       2 and not at 1
   * - 117
     - ``MW`` counted clean and disabled channels, which cannot bring a
       descriptor. With the reset minimum of 1 byte, 15 quiet unlisted
       channels held ``MW`` at 1 and one stream booked 46 entries, and a
       disabled mark-policy channel kept ``MW`` at 1 for good
     - Moderate
     - Tenth version: ``MW`` is taken over the enabled channels that are
       booked or dirty, and an offer, a ring or an enabling write that
       lowers it is tested like a lowering write
     - Bench run one_chan_64 with only channel 0's minimum written, and
       after a mark-policy channel is disabled
   * - 118
     - The claim read two ways (the first refused booking, or any), and an
       offered channel that lost every pool test for ``OFFER_CYCLES`` went
       inactive without ever being given credit
     - Moderate
     - Tenth version: one claim per port, taken in pointer order, and the
       offer timer starts at the place's first credit
     - Credit model with calendar slots listed 5, 5, 5 and 1
   * - 119
     - A disabling write on a packet shorter than ``mw(c)`` beside an input
       free of a short packet gave three page frees and three statistics
       updates in one cycle, and two outcomes were not given (the order of
       two descriptors in one cycle, a disable beside an interrupting SOP)
     - Moderate
     - Tenth version: every disabling close is queued, as in release 1.1,
       since ``m`` holds its entry, and both outcomes are stated
     - Bench run credit_edges with both closes in one cycle
   * - 120
     - A lowering that waits breaks the rule that a write takes effect
       after ``cfg_ack``, and neither the exception nor its bound (about
       3,710 cycles while the NP core reads) was given
     - Moderate
     - Tenth version: the register table gives the exception, the bound and
       the read-back
     - Bench run short_packets polling ``PORT_INFO`` bit 23
   * - 121
     - The switch of ``mw(c)`` in the entry count was not tied to the edge
       on which an SOP keeps it, so an SOP at the old value could be counted
       at the new one and use the entry kept back
     - Moderate
     - Tenth version: both switch on one edge from one register
     - Bench run short_packets with the write swept across the SOP cycle
   * - 122
     - The status decision depends on the booking of the edge before and a
       claim recomputed on the same edge, about 26 to 28 logic levels
       against 25 at 118 MHz
     - Moderate
     - Tenth version: the terms that the RTL takes an edge late are stated
       as upper bounds, and a claim is counted at ``MAXBURST1`` pages
     - Synthesis and placement of the partition
   * - 123
     - The sustained workload at the reset values books at most three
       channels of 1,518 bytes, and overlapping tapers leave about 0.8 words
       per cycle (12 Gb/s) against 15.1 Gb/s
     - Moderate
     - Open: the traffic table gives the measured figure and its cause
     - Workload port_gbps
   * - 124
     - Minor: ``mw(c)`` undefined for a minimum of 0 and ``MW`` for no
       channel; "``MW`` words" in the completion queue's section where
       ``mw(c)`` is meant; the status table showed a disabled channel as
       satisfied without TAPER's hungry words; with 8 channels, slots 8 to
       15 of the reset ``CALENDAR`` list no channel
     - Minor
     - Tenth version: ``mw(c)`` is 1 for a minimum of 0 and ``MW`` is 4
       with no channel counted; the wording and the table are corrected;
       the calendar note is added
     - None needed

The tenth version was reviewed by hand in the same way, by a reviewer given
only the requirements, the plan, the Interface specification and the change,
at the reset values with 16 channels. One channel of 64-byte packets, eight
channels of 1,518 bytes, 16-byte packets with ``np_ready`` low, a credit
across an EOP and the next SOP, a satisfied word in mid-credit, and a
disabling write and each reset in mid-credit held except as the rows say,
and so did the claims, the ring, the DIP-2 rules, the loop bound and the
core reset's minimum length. The fixes
are in the change's eleventh version, which has not been reviewed, and every
row stays open until the model and the bench check it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 125
     - A ``CREDIT`` lowered in the allowed order (source first) shrank
       ``Pd`` and ``Pb`` while twelve dirty channels still held 10-word
       parked packets: the bound then booked four channels of 1,518 bytes
       where two fit, the pool ran out with every packet open, and the port
       stopped
     - Serious
     - Eleventh version: the bound takes the largest ``MAXBURST1`` and
       ``MAXBURST2`` written since every channel was last clean
     - Bench run credit_edges with ``CREDIT`` lowered from 4/1 to 1/1
       while twelve channels hold parked packets
   * - 126
     - The settings rule tested the entries against the whole queue and the
       offer against the queue less the entry kept back: at 8 channels and
       ``CREDIT`` 6/4 the rule is met (48 of 48) while the last clean
       channel is never offered and the port stops
     - Serious
     - Eleventh version: the settings rule and the bound test against the
       queue less the entry kept back
     - Bench run credit_edges at ``CHANNELS`` 8 and ``CREDIT`` 6/4 with
       seven parked packets
   * - 127
     - "Fit the queue less the entry kept back" in the wait of a lowered
       ``MW`` could be read without the stored descriptors, and that reading
       lets 75 descriptors meet a 48-entry queue
     - Moderate
     - Eleventh version: the wait uses the queue term of the pool test
     - Bench run short_packets lowering a minimum with 30 descriptors
       stored
   * - 128
     - Which later write replaces a waiting value, whether the maximum
       waits with the minimum, and what a read returns during the wait were
       not given; the readings discard different packets
     - Moderate
     - Eleventh version: only the minimum and the policy and enable bits
       wait, a write to the same word replaces them, a read returns the
       value written
     - Bench run short_packets with a ``CHAN_CTRL`` write during a waiting
       minimum
   * - 129
     - A booking decided on the edge on which a lowered ``MW`` takes effect
       was tested at the old ``MW``: with 42 descriptors stored the figure
       reached 51 and two good 16-byte packets found the queue full
     - Serious
     - Eleventh version: no slot is booked on that edge
     - Bench run short_packets with the lowering timed against a starving
       slot, and the probe of booked and stored entries
   * - 130
     - A disabling close raises the entry figure for as long as the
       disabled channel keeps credit, not for a cycle, and a second one or
       a raised ``MW`` lifts it to 49: the stated bound of 48 fails, with no
       descriptor lost
     - Moderate
     - Eleventh version: the text says so, and that bookings wait until the
       counts clear or the reader takes descriptors
     - Bench run credit_edges with two disabling writes near a full queue
   * - 131
     - Words taken from ``replaced(c)`` in the last 3 cycles of its window,
       after the exposure had stopped counting them, took pages and entries
       that no booking held: a source beyond its credit took three pages
       booked for a compliant channel, which lost three packets
     - Serious
     - Eleventh version: words are taken from ``replaced(c)`` only while
       the port window is above 3, and every ``replaced(c)`` is cleared when
       it reaches 3
     - Bench run beyond_credit timed at the end of a window, and the probe
       of held and booked pages
   * - 132
     - One word per cycle does not hold at the reset values: the reset
       ``CALENDAR`` gives a channel 4 words in 18 cycles, and the reset
       1-byte minimum leaves one stored descriptor
     - Moderate
     - Eleventh version: the opening states the conditions, and the reset
       values give one figure for the 1-byte minimum
     - Bench run one_chan_64 at the reset registers beside the run with
       ``CALENDAR`` and minimum set
   * - 133
     - The change judged a packet by the policy of its SOP while the
       Interface specification's Policer, its configuration-write row and
       its pending-descriptor rows still judged at EOP
     - Moderate
     - Eleventh version: the sections and rows replaced are listed
     - Bench run short_packets with a policy write in mid-packet both ways
   * - 134
     - The terms of the 3,710-cycle wait added to 3,670, and the end of
       TAPER was budgeted as a pass and a loop where it takes two passes and
       a window
     - Minor
     - Eleventh version: about 3,730 cycles, with its terms
     - None needed
   * - 135
     - Figures tied to a 48-entry queue were wrong above 20 channels
       (``QUEUE_HIGH``, ``PORT_INFO``, the completion queue)
     - Minor
     - Eleventh version: the queue's depth, and ``QUEUE_HIGH`` resets to it
     - None needed
   * - 136
     - The status table left out that an OFFERED channel without a packet
       reads starving only while its window is 0
     - Minor
     - Eleventh version: the row gives the condition
     - None needed
   * - 137
     - The short-packet paragraph stopped credits at 48 where the pool test
       stops them at 47
     - Minor
     - Eleventh version: 47, one kept back
     - None needed
   * - 138
     - A channel disabled in TAPER and enabled again before its window ended
       could read as having a last packet by one rule and none by another
     - Minor
     - Eleventh version: it keeps no last packet, and a packet opened then
       is parked
     - Bench run credit_edges with a disable and enable in TAPER
   * - 139
     - The later words of a packet whose SOP was dropped beyond the credit
       could be read as closing another open packet
     - Minor
     - Eleventh version: they belong to the dropped packet
     - Bench run beyond_credit
   * - 140
     - The traffic row after traffic on 8 channels priced the dirty
       channels at ``MW`` 1 under a 64-byte minimum and gave no rate
     - Minor
     - Eleventh version: 27 entries at ``MW`` 4, 20 left for stored
       descriptors
     - None needed
   * - 141
     - The taper range of 700 to 1,600 cycles was not a bound by the
       text's own figures (about 120 to 1,660)
     - Minor
     - Eleventh version: about 120 to 1,660 cycles
     - None needed

The eleventh version was reviewed by hand in the same way, with most weight
on the rules that it changed. The port window and the clearing of
``replaced(c)``, the largest ``CREDIT`` in the bound, the settings rule and
the six common cases held except as the rows say. The fixes are in the
change's twelfth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 142
     - A wrong DIP-2 on TAPER's first hungry pass lets the source keep 3
       words while the block moved them to ``replaced(c)``; with the queue
       full the second hungry word is refused for over 41 cycles, the port
       window clears the count, and the source's next 48-byte packet loses
       its second word
     - Serious
     - Twelfth version: the first hungry word replaces nothing and leaves
       ``credit(c)`` at the larger of what is left and ``MAXBURST2``
     - Bench run credit_edges with a wrong DIP-2 on the first hungry pass
       while ``np_ready`` is low
   * - 143
     - The code sent in a slot decided on the edge on which a lowered
       ``MW`` takes effect was not stated; sent unbooked, a hungry or
       starving word lets a 16-byte packet be dropped
     - Moderate
     - Twelfth version: every such slot reads satisfied, and a hungry word
       of TAPER goes in a later slot
     - Bench run short_packets checking ``fs_stat`` on the effect edge
   * - 144
     - A channel disabled and enabled again in TAPER lets its source open a
       packet with every credit in flight, about 11 pages where the bound
       counts a dirty channel at 4
     - Moderate
     - Twelfth version: an enabling write in TAPER waits until the channel
       is IDLE
     - Bench run credit_edges with a disable and enable two cycles apart,
       and a probe of each dirty channel's parked pages against ``Pd``
   * - 145
     - The taper time (about 50 to 1,690 cycles, not 120 to 1,660) and the
       last packet's loop (45 to 62 cycles, not 50 to 65) were misstated
     - Minor
     - Twelfth version: corrected
     - Workload run printing the measured taper times
   * - 146
     - Two figures were written for 16 channels in a design of 8
     - Minor
     - Twelfth version: stated for ``CHANNELS`` = 16, and the reset
       ``CALENDAR`` row for 8
     - None needed
   * - 147
     - "Pass the queue term" in the wait of a lowered ``MW`` read as the
       opposite of "pass 47" elsewhere
     - Minor
     - Twelfth version: "at most"
     - None needed

The twelfth version was reviewed by hand in the same way, with most weight
on DIP-2 errors against every booking that sets a smaller credit than what
is left. The six common cases and DIP-2 errors on every booking at the reset
values held except as the rows say. The fixes are in the change's
thirteenth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 148
     - The twelfth version's first hungry word, counted as the larger of
       what is left and ``MAXBURST2``, undercounts a source that spends the
       3 words it holds and then the new credit: the EOP of a good 32-byte
       packet found no credit, with no line error
     - Serious
     - Thirteenth version: the first hungry word adds ``MAXBURST2`` to what
       is left, and the bound counts a booked channel at up to
       ``MAXBURST1`` + ``MAXBURST2``
     - Bench run credit_edges: a last packet closed with 3 words left, a
       new packet across both hungry words
   * - 149
     - A ``CREDIT`` lowered from 4 to 2 and booked on a pass with a wrong
       DIP-2 lets the source keep 4 words, which the counts drop when the
       window runs out: a 64-byte packet is lost
     - Serious
     - Thirteenth version: listed under Outside the guarantee with the other
       line errors; only the channel hit loses packets
     - Bench run credit_edges with the lowered ``CREDIT`` and a wrong DIP-2
   * - 150
     - A minimum below 64 bytes was said to set ``MW`` to 1, where 17 to 48
       bytes give 2 and 49 to 63 give 4: at 48 bytes one channel books 24
       entries and leaves 23, not 1
     - Moderate
     - Thirteenth version: ``MW`` 1 for 16 bytes or less, a row for ``MW`` 2
     - Bench run one_chan_64 at a 48-byte minimum
   * - 151
     - The last packet's loop was 45 to 62 cycles in one place and 65 in
       two others, so the taper maximum (1,612) and the wait (3,660) were
       misstated
     - Moderate
     - Thirteenth version: 62 throughout, 1,612 and 3,660 cycles, 44%
     - Bench run credit_edges printing the taper time and the wait
   * - 152
     - Two rules for an enabling write to a channel in TAPER, the next edge
       and IDLE, and bit 23 could be read as stopping every offer
     - Moderate
     - Thirteenth version: the exception is in the first rule, and the
       wait stops no offer and ends no turn
     - Bench run credit_edges with an enable in TAPER and offers of other
       channels going on
   * - 153
     - An offer decided on the edge on which a lowered ``MW`` takes effect
       was tested at the old ``MW``; at 16 channels of 448 bytes it lifts
       the bound to 48 entries against 47
     - Moderate
     - Thirteenth version: no channel is offered on that edge
     - Bench run short_packets with a policy write timed against an offer
   * - 154
     - ``QUEUE_HIGH`` written 0 stops every offer, and a parked packet never
       completes
     - Moderate
     - Thirteenth version: 0 acts as 1
     - Bench run credit_edges with ``QUEUE_HIGH`` 0 and a parked packet
   * - 155
     - The claim's tie rule for two channels on one edge can never apply,
       since one slot is decided on an edge
     - Minor
     - Thirteenth version: the claim goes to the first such channel in slot
       order
     - None needed

The thirteenth version was reviewed by hand in the same way, with most weight
on the count of every kind of booking against what a source may send after
it, received or lost on one pass. Every kind of booking, the settings rule,
the six common cases and the stated figures held, and no fault lost a packet
at the reset values under the reading that the text intends; three rules had
a second reading that does. Row 156 comes from the tenth version's trial (run
record "Credit bookkeeping trial", section Tenth version). The fixes are in
the change's fourteenth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 156
     - A quiet listed channel at a minimum of 16 bytes or less, offered once,
       stays dirty with its hungry word's credit and holds ``MW`` at 1 for
       good: one active channel fell from 1.000 to 0.346 words per cycle in
       the trial
     - Moderate
     - Fourteenth version: a dirty channel with no packet open and at most
       one word counted does not hold ``MW`` down, since ``m`` counts its
       one descriptor
     - Scratch bench run "1 active channel in 15 slots, 1 quiet channel";
       bench run one_chan_64 with a quiet channel at a 1-byte minimum
   * - 157
     - A packet opened after the last packet with words taken from
       ``replaced(c)`` leaves the channel holding its page beside
       ``MAXBURST1`` + ``MAXBURST2`` counted: with a 64-byte maximum 6 pages
       against a ``Pb`` of 5
     - Moderate
     - Fourteenth version: ``Pb`` includes the smaller of ``M`` and
       ``MAXBURST1`` / 2 beside ``MAXBURST1`` + ``MAXBURST2``
     - Bench run credit_edges at a 64-byte maximum with the second hungry
       word held back
   * - 158
     - An enabling write to a channel in TAPER that also lowers ``MW`` fell
       under the lowering rule alone, so the channel could be enabled in
       TAPER and park about 10 pages against the 4 of ``Pd``
     - Moderate
     - Fourteenth version: the wait for IDLE comes first for every enabling
       write, then the rule for its ``MW``
     - Bench run credit_edges: a mark-policy channel disabled and enabled 5
       cycles later
   * - 159
     - The disabling row of Where requests meet let the channel go IDLE when
       its window ran out, without the two hungry words, holding 4 words
       where 1 is counted
     - Moderate
     - Fourteenth version: the row follows TAPER, two hungry words and then
       IDLE
     - Bench run credit_edges checking two hungry words before IDLE
   * - 160
     - Between the edge that takes a word from the counts and the edge on
       which it takes its page, the pool test could read the page as free
       and book it twice
     - Moderate
     - Fourteenth version: a word taken still holds its page, and an SOP
       its entry, in the next cycle's test
     - Bench run with ``np_ready`` low, the pool exactly full and a word
       starting a page every cycle
   * - 161
     - The word rule did not say which cycle's port window decides whether
       a word is taken from ``replaced(c)``; read after the edge, the last
       replaced word is taken from the new credit and a later word is
       dropped
     - Moderate
     - Fourteenth version: the window of the cycle before the edge, and the
       margin of 0 cycles at the longest loop stated
     - Bench run credit_edges with a source whose loop is exactly
       ``HOLD_CYCLES`` - 4
   * - 162
     - Sources that stop inside their last packets keep their places for
       good, so a parked packet elsewhere is never offered and the fairness
       and wait bounds fail
     - Moderate
     - Fourteenth version: the source model asks a source with credit and a
       packet open to send its next word in bounded time; a source that
       does not is outside it (no loss, but no fairness)
     - Bench run credit_edges with three stalled sources, checking the
       stated exclusion
   * - 163
     - The row on one channel after traffic on 8 told the seven other
       sources to send on their slots, which that calendar does not give
       them
     - Minor
     - Fourteenth version: their parked packets stay stored until
       ``CALENDAR`` lists them again
     - Bench run one_chan_64 after the workload, checking the queue at the
       end
   * - 164
     - ``MW`` is 4 from a minimum of 49 bytes, not 64, and no run crossed the
       48/49 boundary
     - Minor
     - Fourteenth version: 49 bytes stated, and one_chan runs at 48 and 49
       bytes
     - Bench runs one_chan_64 at 48 and 49-byte minimums

The fourteenth version was reviewed by hand in the same way, with most weight
on its own changes. The six common cases, the new ``Pb`` term at
``MAXBURST1`` of 1 and 3 to 6, the one descriptor of a channel left out of
``MW``, the page held by a word in flight, the settings rule, the claims and
the register writes under traffic held, and no case lost a packet under
every reading. The fixes are in the change's fifteenth version, which has not
been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 165
     - A tapered channel's ``replaced(c)`` was cleared only when the port
       window reached 3, which a streaming channel's bookings never let
       happen: the quiet channel kept 6 words counted against 1 held and
       held ``MW`` at 1, and the streaming channel needed 47 entries where 14
       would do
     - Moderate
     - Fifteenth version: each ``replaced(c)`` is also cleared when its own
       ``window(c)`` reaches 3
     - Bench run one_chan_64 beside a quiet channel at a 1-byte minimum
   * - 166
     - An SOP on a channel left out of ``MW`` lowered ``MW`` with no wait;
       the booked figure jumped from 14 to 47 entries, 67 with the stored
       descriptors, and every booking stalled, with no descriptor lost
     - Moderate
     - Fifteenth version: a dirty channel with at most one word counted is
       left out of ``MW`` whether a packet is open or not
     - Bench run short_packets with a quiet channel that opens a packet
   * - 167
     - The order of the clear of ``replaced(c)`` and a booking on the same
       edge was not stated; with the clear last, a channel's 2 kept words go
       uncounted and its good last packet is discarded
     - Moderate
     - Fifteenth version: the clear removes only the counts from before the
       edge, and the case is a row of Where requests meet
     - Bench run credit_edges with a booking on the edge of the clear
   * - 168
     - "At most three booked channels" at 1,518 bytes holds only once every
       channel has been used; four fit while four are clean
     - Minor
     - Fifteenth version: stated
     - None needed
   * - 169
     - The register section left out the enabling write in TAPER, which
       waits for IDLE, so the wait is up to 3,784 cycles, not 3,660
     - Minor
     - Fifteenth version: stated with its bound
     - Bench run credit_edges printing the wait

The fifteenth version was reviewed by hand in the same way. The clear of
``replaced(c)`` by its own window, the channels left out of ``MW``, the six
common cases and 16 cases in all held, and the stated figures matched except
the two waits of row 171. The fixes are in the change's sixteenth version,
which has not been reviewed. Row 170 is a finding on release 1.1's framing,
which rests on the reviewer's knowledge of the standard and has not been
checked against the standard's text, which the project does not hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 170
     - DIP-2 is specified (release 1.1, Framing and encoding) as the
       inverted XOR of each bit position down the status words, where the
       standard's DIP-2 may be a diagonal interleaved parity: with the reset
       ``CALENDAR`` and one channel alone starving, the two give 2'b01 and
       2'b10, so a standard PHY would reject every such pass and lose status
       synchronisation. Streaming, with every slot starving, gives the same
       code under both
     - Serious
     - Release 1.2: DIP-2 is the diagonal parity (Interface specification,
       Framing and encoding), and the status generator turns its sum by one
       bit before each status word
     - Every pass of every bench run is checked against a diagonal
       reference written from the formula, and the pass 00 00 10 ... 10
       must give 2'b00; both fail on release 1.1's column parity
   * - 171
     - The 124 and 3,784-cycle waits of an enabling write in TAPER are not
       bounds while the pool test fails (``np_ready`` low, or another
       channel's claim), since TAPER's hungry words wait with it
     - Moderate
     - Sixteenth version: the bound is stated for the NP core reading and no
       claim held
     - Bench run short_stall with an enabling write in TAPER
   * - 172
     - The ring word of a quiet listed channel at a minimum of 16 bytes or
       less brings it back into ``MW`` about every 600 cycles, so the
       lowering's wait ends the streaming channel's turn or cuts its top-ups
     - Moderate
     - Sixteenth version: the cost is stated, and channels without traffic
       should stay disabled
     - Bench run one_chan_64 beside a quiet mark-policy channel, printing
       the rate
   * - 173
     - "Enabling write" was not defined for a ``CHAN_CTRL`` write that leaves
       the enable at 1, such as a policy change in TAPER, and the two
       readings judge a short packet differently
     - Minor
     - Sixteenth version: an enabling write sets the enable of a disabled
       channel; other writes follow the ``MW`` rules at once
     - Bench run short_packets with a policy write to an enabled channel in
       TAPER

The sixteenth version was reviewed by hand from the viewpoint of whoever
builds and tests it: the whole change read as a specification, then the six
common cases and the interactions of its rules. The common cases, a lowering
beside an enable that waits, a claim during a lowering and a lowered
``CREDIT`` while TAPER channels hold ``MAXBURST1`` + ``MAXBURST2`` held, and
so did most stated figures. The fixes are in the change's seventeenth
version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 174
     - A lowering made by an offer or a ring word left ``MW`` undefined
       until the offer or word: with ``MW`` taken from its definition the
       lowering took effect, no offer was made on that edge, ``MW`` went back
       up and the lowering began again on every edge, so every slot read
       satisfied and the port stopped
     - Serious
     - Seventeenth version: from the effect edge the waiting channel counts
       in ``MW`` as if booked until it is offered or rung, or leaves
       eligibility
     - Bench run admission: a clean 16-byte-minimum channel at the pointer
       beside a streaming channel at ``MW`` 4, and the same for a ring
   * - 175
     - The rise tested for TAPER's first hungry word read as the rise of
       ``credit(c)`` "to the code's credit", negative when 3 words are left,
       so an exactly booked pool passed it and a word found no page
     - Moderate
     - Seventeenth version: the rise that the booking makes, by
       ``MAXBURST2`` for the first hungry word
     - Bench run credit_edges with the first hungry word on an exactly
       booked pool
   * - 176
     - A channel offered while it still counts its kept ``MAXBURST2`` word
       could never take the claim, and two streaming channels starved it
       for as long as they had traffic
     - Moderate
     - Seventeenth version: the first credit of a turn and a last packet's
       credit claim whatever is left
     - Bench run admission with two streaming channels and a slow NP core
   * - 177
     - Four booked channels fit while at least one channel is clean
       (4 x 28 + 3 x 4 + 4 = 128 pages), not only while four are
     - Moderate
     - Seventeenth version: corrected
     - Workload run logging booked and clean channels
   * - 178
     - The stated bound of 48 on queued and booked entries contradicted the
       events that the text lets exceed it, and the rise of an interrupting
       SOP lasts until the channel's counts fall, not a cycle
     - Moderate
     - Seventeenth version: the bound is on what can arrive, and the
       figure's excess is stated
     - Bench runs short_packets and short_stall checking queue occupancy
       every cycle
   * - 179
     - No register showed a channel's admission state or dirt, though the
       rules for ``CALENDAR``, maximum-length and ``CREDIT`` writes depend on
       them, and a source that keeps its word leaves its channel dirty for
       good
     - Moderate
     - Seventeenth version: ``CHAN_CTRL`` bits [10:8] and ``PORT_INFO`` bit
       25; a raise of ``CREDIT`` needs a core reset in practice
     - Bench run admission polling the new fields
   * - 180
     - The one-channel runs after the workload need a ``CALENDAR`` write
       that the text puts outside the guarantee, or disabling writes that
       discard parked packets
     - Moderate
     - Seventeenth version: sources close every packet, channels read IDLE
       and are disabled, then ``CALENDAR`` is written; the row's figures
       reworked (21 entries)
     - Bench runs one_chan_64 and one_chan_1518 after the workload
   * - 181
     - Interface sections that the change contradicts were not listed as
       replaced (Drops, the Policer's minimum, Completion queue and reader,
       the pending clause, the framing's timing), and a word of a channel
       at or above ``CHANNELS`` was counted by one reading and not the other
     - Moderate
     - Seventeenth version: every replaced section and row named; such
       words are dropped and not counted
     - Bench run beyond_credit with words on a channel above ``CHANNELS``
   * - 182
     - A ring word whose slot falls on a lowering's effect edge could go out
       in the next pass or 576 cycles later
     - Minor
     - Seventeenth version: in the next listed slot
     - Bench run admission
   * - 183
     - "Leaves the enable bit at 1" was ambiguous while an enabling write
       waits
     - Minor
     - Seventeenth version: an enabling write sets the enable while the
       enable in force is 0
     - Bench run credit_edges with three writes to a channel in TAPER
   * - 184
     - "The cycle of the write" could be the ``cfg_ack`` cycle or the
       first cycle with the new value
     - Minor
     - Seventeenth version: the edge that ends the ``cfg_ack`` cycle
     - Bench run credit_edges sweeping an EOP across ``cfg_ack``
   * - 185
     - The outcome of a ``MAXBURST2`` written above ``MAXBURST1`` was not
       given
     - Minor
     - Seventeenth version: it acts as ``MAXBURST1``
     - Bench register check
   * - 186
     - "A channel waits" for the end of a turn was only a channel held by
       the port bound, and ``QUEUE_HIGH`` could be read as an edge
     - Minor
     - Seventeenth version: eligible and not offered for any reason; the
       queue level is tested on every edge
     - Bench run admission with ``QUEUE_HIGH`` 8 and a slow NP core
   * - 187
     - Whether bit 23 shows a lowering made by an offer or a ring word, and
       how to tell it from an enable waiting for IDLE, were not given
     - Minor
     - Seventeenth version: bit 23 for every lowering, bit 24 for the
       enable
     - Bench run admission
   * - 188
     - A core reset also returns ``HOLD_CYCLES`` to 44, and the minimum
       reset at power-on was undefined
     - Minor
     - Seventeenth version: software restores ``STATUS_TIMING`` too; 1,041
       cycles at power-on unless the source is held in reset
     - Bench run credit_edges resetting with ``HOLD_CYCLES`` 100
   * - 189
     - An SOP on the edge on which TAPER's first window ends could open the
       last packet or a parked one
     - Minor
     - Seventeenth version: it opens the last packet
     - Bench run credit_edges
   * - 190
     - The one-word-per-cycle condition left out the policy, and a
       mark-policy channel sets ``MW`` to 1 whatever its minimum
     - Moderate
     - Seventeenth version: under the discard policy
     - Bench run one_chan_64 under the mark policy
   * - 191
     - No verification run covered ring words, claims, the enable's wait,
       lowerings by offers and rings, or the bound's booked-channel counts
     - Minor
     - Seventeenth version: a run "admission"
     - Bench run admission
   * - 192
     - The order of an offer and a disabling write of one channel on one
       edge was not given
     - Minor
     - Seventeenth version: the write goes first
     - Bench run credit_edges
   * - 193
     - Sentences contradicted the rules: hungry "only once", the maximum of
       ``credit(c)``, the page count choosing hungry, and a status row
       joining channels above ``CHANNELS`` with IDLE ones
     - Minor
     - Seventeenth version: corrected
     - None needed
   * - 194
     - The pointer's direction and its position after reset were not given
     - Minor
     - Seventeenth version: increasing, from channel 0
     - Workload run checking the first offers after reset

The seventeenth version was reviewed by hand in the same way, with most
weight on its own changes. The six common cases, the claims, two lowerings at
once, the bound stated on what can still arrive and every figure held, and no
fault lost a good packet inside the guarantee. The fixes are in the change's
eighteenth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 195
     - The Interface specification's row on an SOP and a withdrawal of the
       channel's offer (the channel goes OPEN) stayed in force beside the
       change's row (it goes to TAPER with the packet open)
     - Moderate
     - Eighteenth version: the old row is listed as replaced
     - Bench run credit_edges with an SOP on the edge of ``OFFER_CYCLES``
   * - 196
     - Replacing the whole section Completion queue and reader also removed
       the reader's rules, among them the 6-cycle latency from dequeue to
       the first output word that the requirements set
     - Moderate
     - Eighteenth version: only the queue's paragraphs are replaced
     - Bench run reader_busy
   * - 197
     - A mark-policy packet longer than the pool (9,000 bytes, 141 pages)
       inside its credit can never close, and once it takes the claim the
       port stops until the channel is disabled
     - Moderate
     - Eighteenth version: such a packet is closed as failed at
       ``maxpages(c)``, delivered marked, and its later words dropped
     - Bench run beyond_credit with a 9,000-byte packet on a mark-policy
       channel beside two streaming channels
   * - 198
     - A ring word's lowering ended every run-out turn, so a channel
       streaming alone lost its place every 2,048 to 2,624 cycles for about
       190 cycles
     - Moderate
     - Eighteenth version: a ring word's lowering ends no turn and stops no
       offer
     - Bench run admission with a quiet short-minimum channel beside a
       streaming one
   * - 199
     - "Not offered for any reason" included the spacing of one offer in 4
       cycles, which ended every run-out turn while the bound had room
     - Moderate
     - Eighteenth version: only the bound, ``QUEUE_HIGH`` or a lowering by a
       written value or an offer holds a channel back for the rule
     - Workload run logging turn ends
   * - 200
     - The enable that waits for IDLE was shown by bit 23 in one section and
       bit 24 in another
     - Moderate
     - Eighteenth version: bit 24 in both
     - Bench run admission polling both bits
   * - 201
     - No rule ended a ring word's channel counting in ``MW`` as if booked,
       so ``MW`` could stay at 1 for good
     - Moderate
     - Eighteenth version: it ends when the ring word is booked
     - Bench run admission
   * - 202
     - The seven-channel row rewrote ``CALENDAR`` with channel 0 enabled,
       which the text puts outside the guarantee
     - Minor
     - Eighteenth version: all eight disabled for the write
     - Bench runs one_chan_64 and one_chan_1518 after the workload
   * - 203
     - The row on a turn timer reaching 0 left out a waiting lowering,
       which ends turns too
     - Minor
     - Eighteenth version: included
     - None needed
   * - 204
     - A disabling write to an IDLE channel with credit could be read as
       moving it to TAPER
     - Minor
     - Eighteenth version: it stays IDLE, and its parked packet closes as
       discarded
     - Bench run credit_edges disabling an IDLE channel with a ring credit
   * - 205
     - The edge of "an SOP on the edge on which ``window(c)`` first reaches
       0" could be the sampling or the taking edge
     - Minor
     - Eighteenth version: the edge on which the SOP is taken from the
       counts
     - Bench run credit_edges sweeping the SOP across the edge
   * - 206
     - Interface passages left in force still described release 1.1 (the
       FIFO status introduction, the write timing, the Policer's note, the
       clock gating of the timers)
     - Minor
     - Eighteenth version: listed as replaced, and the timers stated to sit
       in the FIFO status, which clocks on every cycle
     - None needed

The eighteenth version was reviewed by hand in the same way, with most weight
on its own changes. The six common cases and every figure rechecked held. The
fixes are in the change's nineteenth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 207
     - A ring word's lowering that ends no turn can wait for good: with one
       channel streaming at ``MW`` 4 and seven quiet dirty channels, the
       entries at ``MW`` 1 are at least 50 against 47 on every edge, no
       channel waits at the pointer, and the quiet channel whose credit a
       wrong DIP-2 took is never rung
     - Serious
     - Nineteenth version: after ``TURN_CYCLES`` of waiting a ring word's
       lowering ends turns as any lowering does
     - Bench run admission with seven quiet channels and a lost credit
   * - 208
     - The Interface specification's 16-cycle minimum core reset stayed in
       force beside the change's 62; after a 16-cycle reset a word sent
       under the old credit can use up a new one and a good packet is lost
     - Moderate
     - Nineteenth version: the interface's minimum is listed as replaced
     - Bench run credit_edges resetting for 16 and 62 cycles mid-credit
   * - 209
     - Two Policer sentences stayed in force against the change: a marked
       packet keeps storing to EOP, and an early discard is queued at once
       even when it is shorter than its ``mw(c)``, which lets 15 descriptors
       come where 13 are booked
     - Moderate
     - Nineteenth version: both replaced; a short early discard is freed at
       the input
     - Bench run short_packets with a maximum below the minimum
   * - 210
     - Removing the Drops row of a channel disabled at its SOP left the
       discard count of that SOP undefined
     - Minor
     - Nineteenth version: the row stays (dropped, one discard)
     - Bench run credit_edges
   * - 211
     - A broken sentence in the row on a disabling write left unclear
       whether an IDLE channel gets hungry words
     - Minor
     - Nineteenth version: corrected; only the booked channel does
     - None needed
   * - 212
     - "The order of their EOPs" stayed in force, but a cut marked packet is
       queued at its cut, before its EOP
     - Minor
     - Nineteenth version: the order of the closes
     - Bench run errors with a marked over-length packet

The nineteenth version was not reviewed again. Rows 213 to 215 come from the
credit model of the tenth version (Protocol models, section Credit model),
and the twentieth version answers the first two.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 213
     - A word taken from ``replaced(c)`` on the edge of a booking that
       reloads the port window does not lower the exposure, since the window
       term is set back on that edge, yet it takes a page: with the reader
       stopped, three words could still be sent against two free pages
       (model run mixed)
     - Serious
     - Twentieth version: the booking's test counts that word as holding a
       page and, if an SOP, an entry
     - Model run mixed with the rule (undecided at 5 minutes); bench run
       short_packets with the word timed on a second hungry booking
   * - 214
     - A source beyond its credit whose ``replaced(c)`` grew above the window
       term takes pages that the exposure no longer books, including pages
       booked for another channel, against the Guarantee's statement that
       no source can (model run rogue)
     - Moderate
     - Twentieth version: the statement is withdrawn; a rogue with stale
       counts can make other channels lose packets
     - Model run rogue; bench run beyond_credit
   * - 215
     - Row 107 again: outside the settings rule, a parked packet waits for
       good behind a clean channel that the bound refuses (model run
       pages5)
     - Serious outside the settings
     - Open, as row 107: the settings rule excludes it
     - Model run pages5

Rows 216 and 217 come from the seventeenth version's trial (run record
"Credit bookkeeping trial", section Seventeenth version). The fixes are in the
change's twenty-first version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 216
     - The 32 passes of the ring were not said to restart at a ring word,
       so a ring delayed by a lowering was followed by the next one 6
       passes later
     - Minor
     - Twenty-first version: counted from the last ring word's booking
     - Bench run admission measuring the ring period
   * - 217
     - ``Pd`` can never be the largest term of ``Pb`` while ``MAXBURST2`` is
       at most ``MAXBURST1``
     - Minor
     - Twenty-first version: stated; the term may be left out
     - None needed

Rows 218 and 219 come from the twentieth version's trial (run record "Credit
bookkeeping trial", section Twentieth version). The fixes are in the change's
twenty-second version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 218
     - TAPER's hungry words took no claim, so at ``MW`` 1 two streaming
       channels took every entry that the reader freed and a tapering
       channel sat in its hungry state for about 15,100 cycles, its place
       never given back
     - Moderate
     - Twenty-second version: a refused hungry word of TAPER takes the
       claim
     - Scratch bench run "2 channels of 64 bytes beside a mark-policy
       channel of 9,008-byte packets"; bench run admission
   * - 219
     - After a marked packet is cut at its maximum the block sees no open
       packet, so the source's dropped tail got credit only while the
       window was out in OFFERED and none in TAPER: 134 of 467 words sent
       by the end of the run
     - Minor
     - Twenty-second version: the cut packet counts as open for the
       admission states until its EOP
     - The same scratch run; bench run errors with a marked over-length
       packet

The twenty-second version was reviewed by hand in the same way, with most
weight on the rules changed since the eighteenth. The six common cases,
claims between two TAPER channels or against streaming channels, and every
figure used held. The fixes are in the change's twenty-third version, which
has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 220
     - Row 213's fix counted only a word taken from the booked channel's own
       replaced count; when the booking reloads the port window, a word of
       its own credit or of another channel's replaced count on that edge is
       not counted either, and with ``np_ready`` low the pool or the queue
       ends one over
     - Serious
     - Twenty-third version: every word taken on the booking's edge holds a
       page and, if an SOP, an entry in that test
     - Bench run short_stall with words of several channels on booking
       edges and the pool exactly booked
   * - 221
     - A marked packet cut at its maximum and counted as open until its EOP
       could be queued a second time by its EOP, an SOP in its tail or a
       disabling write, with a first page that the reader may already have
       freed and handed on, losing another channel's good packet
     - Serious
     - Twenty-third version: the tail queues nothing; its EOP, an SOP or a
       disabling write ends it without a second descriptor
     - Bench run errors with a marked over-length packet ended each of the
       three ways
   * - 222
     - After ``TURN_CYCLES`` a ring word's lowering ended turns but was not
       said to stop offers, so new channels could keep it waiting for good,
       and its stated bound was short by up to a turn
     - Moderate
     - Twenty-third version: it ends turns and stops offers, bound about
       5,700 cycles
     - Bench run admission with a ring that lowers ``MW``
   * - 223
     - The 600-cycle cost of a lost ring word does not hold when the ring
       lowers ``MW``
     - Moderate
     - Twenty-third version: the wait of row 222 is stated
     - Bench run admission
   * - 224
     - Three bullets of Outside the guarantee and the TAPER line-error
       paragraph still said that only the channel hit loses packets, where a
       source left with more credit than is counted can take other channels'
       pages like the rogue of row 214
     - Moderate
     - Twenty-third version: the other channels may lose packets as well
     - Model run rogue; bench run beyond_credit
   * - 225
     - The Drops sentence that a packet longer than the pool runs out of
       pages stayed in force, though every word is booked, and a maximum
       above the pool can hold it for good
     - Minor
     - Twenty-third version: replaced; such a maximum is outside the
       guarantee
     - None needed
   * - 226
     - The rule for leaving ``MW`` spoke of a channel that stops being
       eligible, which a ring word's inactive channel never was
     - Moderate
     - Twenty-third version: a ring word's channel leaves ``MW`` when its
       word is booked, or when it is disabled or unlisted
     - Bench run admission

The twenty-third version was reviewed by hand in the same way, with most
weight on its own changes. The six common cases and every recomputed figure
held, and no fault lost a good packet inside the guarantee at the reset
values under the reading that the text intends. The fixes are in the
change's twenty-fourth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 227
     - Counting every word of a booking's edge made the stated figures
       wrong (14 entries and 81 pages at ``MW`` 4, not 13 and 83) and at
       ``MW`` 1 failed every top-up of a stream of 16-byte packets even with
       an empty queue
     - Moderate
     - Twenty-fourth version: the word is counted only when the booking
       reloads the port window while the window term is the smaller; the
       figures and the ``MW`` 1 stream's wait are stated
     - Bench run one_chan_64 at a 16-byte minimum, printing the rate
   * - 228
     - Turns and the matching row of Where requests meet did not list a
       ring word's lowering that has waited ``TURN_CYCLES``, so under that
       reading row 207's wait for good came back
     - Moderate
     - Twenty-fourth version: both list it
     - Bench run admission
   * - 229
     - A cut marked packet's tail counted as TAPER's last packet, so the
       place of a 9,216-byte packet came back after about 8,928 cycles and
       the stated waits failed
     - Moderate
     - Twenty-fourth version: the tail is never TAPER's last packet and gets
       no credit there
     - Bench run errors with a marked over-length packet across a turn's end
   * - 230
     - A word beyond the credit inside a cut tail had no outcome, and the
       general rule would queue a second, discarded descriptor whose pages
       may belong to another channel by then
     - Moderate
     - Twenty-fourth version: it ends the tail with no descriptor
     - Bench run beyond_credit inside a cut tail
   * - 231
     - The statements withdrawn for rows 214 and 224 do not follow from the
       rules since the eleventh version: words taken from a replaced count
       never outrun the window term, one word a cycle, since every replaced
       count is cleared as the term ends; the model's rogue run follows the
       tenth version
     - Minor
     - Twenty-fourth version: the statements restored with that reason;
       rows 214 and 224 stand answered by row 131's rule
     - Model run rogue on the current rules, when the model follows them;
       bench run beyond_credit
   * - 232
     - A ring word's channel that turns active before its ring is booked
       had no way out of ``MW``
     - Minor
     - Twenty-fourth version: it leaves ``MW`` on the next edge, its ring
       called off
     - Bench run admission
   * - 233
     - The run credit_edges asked for zero loss with a wrong DIP-2 on a pass
       that carries a smaller credit, which with a lowered ``CREDIT`` the
       text puts outside the guarantee
     - Minor
     - Twenty-fourth version: the run uses a hungry word after a starving
       credit and only records the lowered case
     - Bench run credit_edges

The twenty-fourth version was reviewed by hand in the same way, with most
weight on its own changes and on the statement that no source can take
another channel's booked page, tried with a rogue, a line error, a disabled
channel's words, a cut tail and words at a clear. The six common cases, that
statement apart from row 234, the cut tail and a ring word's channel turning
active held. The fixes are in the change's twenty-fifth version, which has
not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 234
     - Counting the word of a booking's edge only on a window reload missed
       a channel's last replaced word taken on the edge of its clear while
       another channel books with the replaced sum the smaller term; with
       ``np_ready`` low the bookings end one page over and a good packet can
       be lost
     - Serious
     - Twenty-fifth version: every word of a booking's edge holds a page and
       an entry in its test, as the twenty-third version had it
     - Bench run short_stall with a clear and a booking on one edge
   * - 235
     - The streaming figures outside section Bookings were left at 83 pages,
       13 and 34 entries, 24 and 23, 46, 21 and 26
     - Moderate
     - Twenty-fifth version: 81, 14 and 33, 25 and 22, 47, 22 and 25
     - Bench runs one_chan_64 and one_chan_1518 printing the booked figures
   * - 236
     - The Turns sentence on a ring word's wait read as ending a turn as soon
       as the ring had waited ``TURN_CYCLES``, or only once the turn's own
       timer was 0, 1,500 cycles apart in the worked case
     - Moderate
     - Twenty-fifth version: only once the turn's own timer is 0
     - Bench run admission
   * - 237
     - A plain word on a booking's edge can raise the entry figure by one
       through its open packet's ``J``, using the entry kept back
     - Moderate
     - Twenty-fifth version: every such word holds an entry as well as a
       page
     - Bench run short_packets at ``MW`` 4 with words on booking edges
   * - 238
     - An SOP sampled one edge before a disabling write takes effect had no
       outcome; read as staying open on the disabled channel, it makes the
       source's next good packet an SOP inside an open packet after the
       channel is enabled again
     - Moderate
     - Twenty-fifth version: it is open when the write takes effect and the
       write closes it as discarded
     - Bench run credit_edges sweeping an SOP across the write's edge

The twenty-fifth version was reviewed by hand in the same way, and then read
once more as a specification to be built and tested. No serious fault was
found: the six common cases held, one channel keeps one word per cycle at
``MW`` 4 with 14 entries and 81 pages (with no margin at 1,518 bytes), and the
extra page and entry of a word on a booking's edge cannot stop a port, since
the port bound leaves at least one of each. The fixes are in the change's
twenty-sixth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 239
     - Turns ended only with a channel at the pointer, while Credit
       bookkeeping ended every turn during a lowering "as if a channel
       waited"; with two streaming channels and the rest inactive or
       disabled, a ring or a lowered minimum waited for good under the first
       reading
     - Moderate
     - Twenty-sixth version: during such a lowering every run-out turn ends
       whether or not a channel is at the pointer
     - Bench run admission with two streaming channels and a lowered
       minimum
   * - 240
     - An SOP still in the input's pipeline when a disabling write takes
       effect, interrupting an open packet, could leave that packet
       delivered marked, discarded or queued twice, and an interface row
       still allowed either outcome for a packet caught at a write
     - Moderate
     - Twenty-sixth version: the SOP acts first and closes the open packet
       as failed; the interface row gives way to that order
     - Bench run credit_edges sweeping an interrupting SOP across the
       write's edge
   * - 241
     - The 32-pass ring count had no defined start, about 336 cycles apart
       between two readings
     - Minor
     - Twenty-sixth version: from the edge on which the channel went to
       IDLE inactive, or from its last ring word
     - Bench run admission measuring the first ring
   * - 242
     - The 16-channel entry figure was 76 where the word on a booking's edge
       makes it 77, and the landing section still named the twentieth
       version
     - Minor
     - Twenty-sixth version: corrected
     - None needed

The twenty-sixth version was reviewed by hand in the same way, and read once
more as a specification to implement and test from. No serious fault was
found: the six common cases, the loop bound at L = 40 and this version's
three changes held. The fixes are in the change's twenty-seventh version,
which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 243
     - An EOP in flight at a disabling write had no fixed outcome, since
       the interface's either-outcome row for it stayed in force and the
       fixed order covered only SOPs
     - Moderate
     - Twenty-seventh version: every word sampled before the write's edge
       acts first, an EOP completing its packet; the row is replaced
     - Bench run credit_edges sweeping an EOP across the write's edge
   * - 244
     - After traffic on eight channels an SOP taken one edge before a
       booking holds its own entry, so the row needs 23 entries and leaves
       24, not 22 and 25
     - Moderate
     - Twenty-seventh version: corrected
     - Bench run one_chan_64 after the workload printing the booked figure
   * - 245
     - A waiting lowering made by an offer had no rule for its channel
       ceasing to be eligible; read as kept, it held bit 23 and stopped
       offers for about 1,600 cycles
     - Moderate
     - Twenty-seventh version: it is withdrawn on that edge
     - Bench run admission disabling the channel whose offer waits
   * - 246
     - "In force at its SOP" did not name the edge, so a minimum raised from
       16 to 64 bytes judged a 16-byte packet sampled just before the write
       two ways
     - Moderate
     - Twenty-seventh version: the edge on which the SOP is taken from the
       counts
     - Bench run short_packets with the write swept across the SOP
   * - 247
     - The tail of an early discard got credit only slowly, about 1.6 ms for
       a 9,000-byte packet against a 1,518-byte maximum, with no outcome
       stated
     - Minor
     - Twenty-seventh version: it counts as open like a cut marked tail
     - Bench run errors with an over-length discarded packet
   * - 248
     - The rate runs only printed their rates, and the workload gave no
       ``CALENDAR``, so neither could fail on rate
     - Minor
     - Twenty-seventh version: the one-channel runs fail below one word per
       cycle at minimums of 49 bytes and more; the workload lists each
       channel in two slots
     - Bench runs one_chan_64, one_chan_1518 and workload
   * - 249
     - The pointer's speed was not given, so the offer order was not fixed
     - Minor
     - Twenty-seventh version: one channel a cycle
     - Workload run checking the first offers after reset

The twenty-seventh version was reviewed by hand in the same way. No serious
fault was found and none breaks the loss guarantee inside the source model:
the six common cases and rows 245, 246 and 249 held. The fixes are in the
change's twenty-eighth version, which has not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - 250
     - A disabling write's close had no edge against an SOP sampled just
       before it, which takes its page one edge after the write: closed on
       its own edge, the descriptor had no head page
     - Moderate
     - Twenty-eighth version: the close waits until every word sampled
       before the write has taken its page
     - Bench run credit_edges sweeping an SOP across the write
   * - 251
     - No rate was stated for the workload's two-slot ``CALENDAR``; by the
       text's rules the status passes bound it at about 0.99 words per
       cycle, short of 15.1 Gb/s, before any taper
     - Moderate
     - Twenty-eighth version: the bound is stated with the run
     - Workload run
   * - 252
     - Row 244's 23 entries counted the open packet twice: the SOP's entry
       in flight is the open packet's, which ``m`` counts; the row needs 22
       and leaves 25
     - Moderate
     - Twenty-eighth version: 22 and 25
     - Bench run one_chan_64 after the workload printing the booked figure
   * - 253
     - The offer timer could be read as pausing through an NP stall, so
       booked channels tapered about 150 cycles apart between readings
     - Moderate
     - Twenty-eighth version: it runs on every cycle from the first booked
       credit
     - Bench run config with ``np_ready`` low during an offer
   * - 254
     - A minimum lowered from 64 to 49 bytes never raises bit 23, yet a
       52-byte packet already open is discarded by its SOP's minimum, which
       the advice to poll the bit did not say
     - Moderate
     - Twenty-eighth version: software also lets the open packet close
     - Bench run short_packets
   * - 255
     - An SOP that interrupts a discard-policy packet shorter than its
       ``mw(c)`` words allowed a free at the input or a descriptor
     - Minor
     - Twenty-eighth version: freed at the input like any short close
     - Bench run short_packets with an interrupting SOP
   * - 256
     - The Credit rule's "only if it is booked" would stop ring words
     - Minor
     - Twenty-eighth version: a channel due a ring word is given its code
     - Bench run admission
   * - 257
     - The edge from which an enabling write's channel takes words was not
       named
     - Minor
     - Twenty-eighth version: from its effect edge, that edge's words
       included
     - Bench run credit_edges
   * - 258
     - After a fabric reset software was not told to read ``CREDIT`` back,
       and a dropped raise then loses good packets
     - Minor
     - Twenty-eighth version: read back before the PHY is changed
     - Bench run reset_fab with a ``CREDIT`` write in flight
   * - 259
     - The one-channel runs enabled every channel while the traffic table's
       row after the workload disables seven
     - Minor
     - Twenty-eighth version: from reset every channel, after the workload
       the row's sequence
     - Bench runs one_chan_64 and one_chan_1518
   * - 260
     - The last packet's loop range of 45 to 62 cycles is loose by up to
       about 190 cycles over a 1,518-byte packet, if the slot phase is taken
       as fixed
     - Minor
     - Not changed: 62 takes a slot just missed, kept as an upper bound
     - None
   * - 261
     - How an early discard's tail counts in the entry figure was not
       defined, so builds could differ by one entry
     - Minor
     - Twenty-eighth version: an open packet with ``j'`` 0 whose descriptor
       is queued, not counted in ``m``
     - Bench run short_packets
   * - 262
     - The landing section still named the twenty-sixth version
     - Minor
     - Twenty-eighth version: updated
     - None needed

Release 1.1 repairs
-------------------

These faults were found in release 1.1 after its sign-off, the first by a
run against the Interface specification. Release 1.2 carries their fixes and
that of row 170.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 263
     - ``np_ready`` low and every channel OFFERED. A one-word packet of a
       channel on its reservation, then a second SOP of that channel one or
       two cycles later, which no status word allowed. The admission logic
       sees a one-word packet's close only through its page grant, two cycles
       later, so the second packet is admitted on the reservation that the
       first has used. The committed entries reach 33, and a compliant
       one-word packet of another channel then waits as pending and leaves
       after packets whose EOPs came later
     - Serious
     - Release 1.2: an SOP in either of the two cycles after a one-word
       packet of its channel is dropped and counted once as a discard
     - Bench run single_reuse, with the entries probe in
       ``make check-probes``
   * - 264
     - The sign-off's crossing list gave ``u_core_reset_sync.stable`` the
       reset scheme, with a reason saying that the core reset clears the
       fabric side's core-ready synchronizer at once. The synchronizer is
       cleared by the fabric reset and takes the core reset as data, so the
       fabric side sees it two or three ``fab_clk`` edges later
     - Minor
     - Listed under the synchronizer scheme with the true reason
     - Sign-off check crossings
   * - 265
     - The requirements ask for a 16-entry completion queue. Release 1.1
       holds 32 (row 18) and did not list that as a departure
     - Moderate
     - Listed as a departure with its reason in the plan (section Design)
       and in the README
     - None needed
