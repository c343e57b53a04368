run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_state,note
trial-synthesis-ch16,2026-12-25,s4rx_port,synthesis,,,,,,,7104f62,"22,584 logic cells, 6,201 flops at CHANNELS 16"
trial-synthesis-ch8,2026-12-25,s4rx_port,synthesis,,,,,,,14dca27,"15,692 logic cells, 4,893 flops; CHANNELS set to 8"
place-ch16,2026-12-25,s4rx_port,placement,0.680,0.000,-0.67,,,,7104f62,"ideal clocks, slow corner; worst path i0_chan to free_pages"
place-ch8,2026-12-25,s4rx_port,placement,0.985,0.000,-0.670,,,,14dca27,"ideal clocks, slow corner; worst path SRAM B_DOUT to capture flop; outline 1022.40 x 1436.40 um"
port-cts-1,2026-12-25,s4rx_port,cts,0.986,0.000,0.100,,,,64b2d4e + uncommitted flow,"first tree: 970 buffers, 9 levels; spread 0.237 ns with the SRAMs, insertion 1.90 ns (slow, estimate)"
port-route-1,2026-12-25,s4rx_port,global route,,,,7535,,,64b2d4e + uncommitted flow,"stopped: 299 nets across the 60 um mouth of channel A, 155 tracks there"
port-route-2,2026-12-25,s4rx_port,global route,,,,271/225,,,64b2d4e + uncommitted flow,"channel flops fixed, soft blockages over the channels; stopped in the stage report"
port-route-3,2026-12-25,s4rx_port,detailed route,1.111,0.000,0.067,28/15,0,471456,64b2d4e + uncommitted flow,"Metal3 0.3, Metal5 0; slacks at global route; SRAM clocks 0.29 ns early after the tree"
port-final-4,2026-12-25,s4rx_port,final,1.007,0.000,0.046,14/10,0,468637,64b2d4e + uncommitted flow,"Metal4 0; spread 0.354 ns with the SRAMs (slow), registers alone 0.190 ns"
port-final-5,2026-12-25,s4rx_port,final,0.871,0.000,0.071,7/6,0,474737,64b2d4e + uncommitted flow,"SRAM clock buffers, Metal2 0.5; spread 0.225 ns with the SRAMs"
port-final-6,2026-12-25,s4rx_port,final,0.947,0.000,0.019,3/1,0,470573,64b2d4e + uncommitted flow,"Metal2 0.4; spread 0.273 ns; overflow left in the strip west of bank 0"
port-final-7,2026-12-25,s4rx_port,final,0.939,0.000,0.017,3/1/4,0,470557,64b2d4e + uncommitted flow,"second full route after repair: 4 tracks, worse than the repair rounds"
port-final-8,2026-12-25,s4rx_port,final,0.900,0.000,0.043,2/1/8,0,467258,64b2d4e + uncommitted flow,"Metal2 0.3, Metal3 0.25"
port-final-9,2026-12-25,s4rx_port,final,0.990,0.000,0.047,2/1/1,0,470987,64b2d4e + uncommitted flow,"142 I0 registers held to the south band east of the SRAMs; overflow moved to the mouth of channel B"
port-final-10,2026-12-25,s4rx_port,final,0.989,0.000,0.073,0/0/3,0,,64b2d4e + uncommitted flow,"Metal3 0.2; repair rounds end at zero, second full route 3"
port-final-11,2026-12-25,s4rx_port,final,0.999,0.000,0.072,0/0,0,468906,64b2d4e + uncommitted flow,"overflow check in place of the second route; spread 0.262 ns slow, 0.119 ns fast; insertion 1.70 ns; nominal extraction; the same figures again in two later runs on 0f205ab"
port-place-2,2026-12-25,s4rx_port,placement,0.685,0.000,-0.658,,,,0f205ab + uncommitted flow,"ideal clocks, slow corner; channel flops fixed, channels blocked to the placer, I0 registers held east; worst path read_addr to read_addr; channels 36.7% full"
port-signoff-1,2026-12-25,s4rx_port,final,0.952,0.000,0.058,0/0,0,468906,0f205ab + uncommitted flow,"sign-off slack, electrical, clocks, placement, macros, grid, antenna, routing, lvs on port-final-11: all pass; skew 0.247 ns, latency 1.793 ns, clock slew 128.8 ps"
top-cts-1,2026-12-25,s4rx,cts,0.950,0.000,0.098,,,,b848156 + uncommitted flow,"first tree on the placed top; estimate: spread over both levels 0.339 ns slow, top registers 2.58 ns; 45 reset buffers in 23 levels taken out"
top-route-trial-1,2026-12-25,s4rx,detailed route,1.014,0.000,-0.266,,0,,b848156 + uncommitted flow,"trial route of top-cts-1, overflow allowed; extraction: top registers 3.16 ns, spread 1.081 ns slow; Metal5 capacitance in the layer table about half the extracted"
top-route-trial-2,2026-12-25,s4rx,detailed route,1.037,0.000,0.057,,0,,b848156 + uncommitted flow,"Metal5 at 0.145 fF/um: estimate 2.42 ns and spread 0.369 ns, extraction 2.22 ns and 0.377 ns; global-route estimate reads setup -0.54 ns"
top-route-1,2026-12-25,s4rx,global route,,,,4750/12000,,,b848156 + uncommitted flow,"stopped: 382 nets across 240 tracks in the strip over the byte RAM; floorplan adjustments 0.5/0.4/0.2/0.2"
top-route-2,2026-12-25,s4rx,global route,,,,43,,,b848156 + uncommitted flow,"Metal3-5 at 0, strip blockages, RAMs at 11.76 um; repair at global route added 1,791 hold buffers; then switched off: 5 edges"
top-route-3,2026-12-25,s4rx,global route,,,,0-2,,,b848156 + uncommitted flow,"RAMs low, hard strip blockages, band 302.40 um: 0 to 2 edges by Metal2 setting; band 317.52 um: 0"
top-final-1,2026-12-25,s4rx,final,1.088,0.000,0.047,0,0,,b848156 + uncommitted flow,"band 317.52 um, RAMs at 6.72 um; partition views 1022.40 x 1436.40 um; sign-off setup in shift -7.855 ns on core_rst_n to the core-ready synchronizer (constraint)"
top-final-2,2026-12-25,s4rx,final,1.058,0.000,0.038,0,0,176790,b848156 + uncommitted flow,"final partition views 1032.96 x 1451.52 um; sign-off hold -0.030 ns at count RAM A_DIN[30], shift removal -0.007 ns at the core reset synchronizer, test_mode slew 2.62 ns"
top-final-3,2026-12-25,s4rx,final,1.061,0.000,0.066,0,0,177853,b848156 + uncommitted flow,"RAM inputs repaired to 0.1 ns extra, delay cells at the reset synchronizers, test_mode buffered; sign-off setup +1.057 ns, hold +0.032 ns; spread over both levels 0.377 ns slow, insertion 2.48 ns"
top-final-4,2026-12-25,s4rx,final,1.061,0.000,0.045,0,0,175683,404b60c + uncommitted flow,"new synthesis of the top; RAM inputs repaired to 0.2 ns extra after A_DIN[31] read -0.006 ns at sign-off with 0.1; sign-off setup +1.052 ns, hold +0.059 ns; spread over both levels 0.284 ns slow, insertion 2.60 ns; drc, lvs and the strict antenna deck pass"
port-rules-1,2026-12-25,s4rx_port,final,0.980,0.000,0.062,0/0,0,,404b60c + uncommitted flow,"old netlist; clock nets above the leaves held to Metal4-Metal5 net by net, padding set for detailed routing, one clock net routed again; clock layers 0.0 um, 0 crowded sides"
port-rules-2,2026-12-25,s4rx_port,final,0.900,0.000,0.061,0/0,0,,404b60c + uncommitted flow,"old netlist, final settings: no non-default rules on the tree, soft blockage at the corner of bank 0; both rules met, no reroute needed; spread 0.202 ns"
port-rules-3,2026-12-25,s4rx_port,final,0.968,0.000,0.032,0/0,0,479730,483ded5 + uncommitted flow,"rebuilt from synthesis: 16,861 cells, 4,917 flops, outline 1029.60 x 1436.40 um; 416 clock nets above the leaves, both rules met; spread 0.271 ns, insertion 1.83 ns"
port-signoff-2,2026-12-25,s4rx_port,final,0.977,0.000,0.022,0/0,0,479730,483ded5 + uncommitted flow,"sign-off logic, timing, layout, decks on port-rules-3: 20 groups pass, power and ir fail on the workload run of the testbench; skew 0.326 ns, latency 1.927 ns, clock slew 127.0 ps"
port-signoff-full,2026-12-25,s4rx_port,sign-off,0.746,0.000,0.031,0,0,483226,4dbcf62,"SIGNOFF PASS: 28 checks pass; skew 0.246 ns, latency 1.890 ns, IR 0.313%, power 24.04 mW, port_gbps 15.105"
top-signoff-full,2026-12-25,s4rx,sign-off,1.082,0.000,0.059,0,0,176205,ae799ba,"SIGNOFF OPEN: 29 checks pass, mutants 25 of 30 open; flat setup +0.746 ns, hold +0.032 ns; skew 0.428 ns and insertion 2.813 ns over both levels; IR sum 0.428%"
gating-4bits,2026-12-26,s4rx_port,global route,,,,1/1,,,2ee79fa with -min_bits 4,"synthesized clock gates on enables of 4 bits or more: 158 gates for 698 bits; one Metal2 track short at the south-east corner of bank 0, not routed"
gating-1,2026-12-26,s4rx,final,,,,0,0,,ffd28e3,"gates on enables of 8 bits or more (95 gates, 677 bits) and FIFO status and bitmap written on change: check-idle-power 26.7% (11.571 against 43.321 mW), from 37.8%"
port-signoff-cg1,2026-12-26,s4rx_port,sign-off,0.673,0.000,0.032,0,0,482327,ffd28e3,"whole run on gating-1: 28 checks pass, record fails (power 20.94 mW against the recorded 24.04); build/signoff/port_cg1"
gating-2-trial,2026-12-26,s4rx,final,,,,1 to 4,0,,uncommitted RTL on 70c1a65,"more registers written on change and two root gates: check-idle-power 21.5% (9.470 against 44.135 mW) with the overflow check bypassed; global route 1 to 4 Metal2 tracks short at the corner of bank 0 in six variants; not committed"
top-clock-nudge,2026-12-26,s4rx,route,,,,0,0,,14bb6d1,"two nudge rounds moved three clock cells; check-rules passes at both levels, no clock wire above the leaves below Metal4 beyond 1.5 um of a pin (before: 4.8 um on two nets)"
e2e-port,2026-12-26,s4rx_port,sign-off,0.673,0.000,0.032,0,0,482327,14bb6d1,"make signoff from a clean clone: SIGNOFF PASS, 28 checks; skew 0.244 ns, latency 1.599 ns, IR 0.293%, 20.94 mW, port_gbps 15.105; die 1030.56 x 1436.40 um"
e2e-top,2026-12-26,s4rx,sign-off,1.070,0.000,0.059,0,0,177494,14bb6d1,"make signoff from a clean clone: SIGNOFF PASS, 30 checks; own checks: rules, flat timing (+0.672 / +0.032 ns), skew 0.434 ns, insertion 2.553 ns, IR sum 0.389%, scan and reset pass; idle power 26.7% fails; die 4283.52 x 1784.16 um"
ci-clean,2026-12-26,both,CI,,,,,,,0016f7e,".ci/run from a clean clone with an empty HOME and a new build folder: 9 steps passed in 695 s (coverage now in the two RTL steps)"
gating-2-metal2,2026-12-26,s4rx_port,global route,,,,1/1,,,uncommitted RTL on 4db96f1,"second round's RTL with Metal2 kept at 75% of its tracks in place of 70%: still one track short at the corner of bank 0 (the router stops once no edge is short of real tracks); not committed"
ci-clean-2,2026-12-26,both,CI,,,,,,,4db96f1,".ci/run from a clean clone with an empty HOME and a new build folder, after the shared scan swap: 9 steps passed in 631 s"
port-input-region,2026-12-26,s4rx_port,global route,,,,0,,,b8b8791,"input-register region cut to 13 rows under the pins: first-route overflow 1568 tracks (2920 before), clean after 4 extra rounds (17), tightest area 103% away from bank 0 (113% at its corner)"
port-root-gates,2026-12-26,s4rx_port,final,0.976,0,0.016,0,0,,ef8c749,"root gates by unit, synthesis gates below them (158 gates, 1088 bits): routed in 85 s, tightest area 105%; partition outline still derived from the netlist (1032.00 x 1451.52 um)"
port-signoff-1,2026-12-26,s4rx_port,sign-off,0.984,,0.040,,0,1498000,5df34e8,"SIGNOFF FAIL on goals (die 1,497,969 um2 over 1,480,300) and record; outline then frozen to the specification's"
port-signoff-2,2026-12-26,s4rx_port,sign-off,,,-0.012,,0,1480296,35a41e1,"SIGNOFF FAIL on slack: hold -0.012 ns at the slow corner, phy_data into the I0 registers behind u_data_gate; 0.05 ns more hold margin on the I0 registers followed"
port-signoff-3,2026-12-26,s4rx_port,sign-off,0.956,,0.036,,0,1480296,ba401ea,"SIGNOFF PASS, 29 checks: 14.81 mW (20.94 before root gates), mutants 28 of 30 and 20 of 20"
top-grt-root-gates,2026-12-26,s4rx,global route,,,,26-48,,,5df34e8,"root-gated top: the west mouth of the byte RAM's strip 26 to 48 tracks short in every variant with band nets on Metal3 (Metal2 at 80% and 100%, density 0.40, routing blockage under the RAMs, RAM straps at twice the pitch)"
top-grt-over-rams,2026-12-26,s4rx,global route,,,,0,,,35a41e1,"332 band nets across a statistics RAM held to Metal4 and Metal5: 0 overflow, tightest area 122%; detailed routing reports a hard die and takes 2 to 11 minutes"
top-signoff-1,2026-12-26,s4rx,sign-off,1.134,,0.013,,0,7642485,ba401ea,"SIGNOFF FAIL on mutants (25 of 30, bar 85%); a directed case for the service path followed (27 of 30); flat timing then read hold -0.029 ns on scan paths and skew 0.799 ns over both levels"
idle-power-3,2026-12-26,s4rx,idle power,,,,,,,ba401ea,"check-idle-power 4.469 mW idle against 42.725 mW, 10.5% (26.7% before); partition 0.998 mW idle a copy, top's own cells 0.508 mW"
top-final-3c22ed2,2026-12-26,s4rx,final,0.918,0,0.123,0,0,,3c22ed2,"partitions aimed 0.20 ns late, routed hold repair to 0.14 ns (211 buffers): on sign-off's extraction flat timing passes both modes and corners, skew 0.592 ns, insertion 3.469 ns"
top-signoff-2,2026-12-26,s4rx,sign-off,1.076,,0.046,,0,7642485,3c22ed2,"SIGNOFF PASS, 30 checks, mutants 27 of 30 and 18 of 20, 63.11 mW; figures recorded in runs/signoff.csv"
release-port,2026-12-26,s4rx_port,sign-off --release,0.956,,0.036,,0,1480296,d6c2ce7,"release run from a clean clone: SIGNOFF PASS, 30 checks (record included), layout byte for byte the working build's"
release-top,2026-12-26,s4rx,sign-off --release,1.076,,0.046,,0,7642485,d6c2ce7,"release run: SIGNOFF PASS, 31 checks; make signoff 35 min 55 s on 8 threads, exit 2 for the top's clock-layer rule alone"
release-own,2026-12-26,both,own checks,0.955,0,0.035,,,,d6c2ce7,"release run: flat timing passes (func slow +0.955/+0.186, fast +3.391/+0.035 ns), skew 0.592, insertion 3.469 ns, IR sum 0.422%, scan 4 and 20 chains, reset 14 and 30 outputs, probes, idle power 10.4% (4.501 against 43.085 mW); clock layers at the top FAIL, 57.0 um on 10 nets"
release-handoff,2026-12-26,both,handoff,,,,,,,d6c2ce7,"make handoff in 14 s: every view of both levels; the top's model within 0.008 ns of flat timing on every port at both corners; read-back of the abstract routes all 1,287 pins"
ci-release,2026-12-26,both,CI,,,,,,,d6c2ce7,".ci/run from a clean clone of the release commit with an empty HOME and a new build folder: 10 steps passed in 574 s"
top-strip-metal5,2026-12-26,s4rx,global route,,,,short,,,4ef6058 with a change not committed,"Metal5 global-routing capacity cut by 50% and then 25% in each statistics RAM strip, to send the held band nets over the RAMs and free the clock layers: both failed global routing; not committed"
top-nudges-16,2026-12-26,s4rx,route,,,,,,,01ac9f9 with a change not committed,"clock-access nudges raised from 8 to 16 rounds: 16 pieces of clock wire below Metal4 left (22 with 8), the last rounds moved cells without rerouting any net; partitions aimed 0.12 ns late in place of 0.20 left 55 pieces; neither committed"
top-eco-first,2026-12-26,s4rx,route ECO,,,,,,,"d78bd22 layout, scratch script not committed","three reroute rounds of the clock nets with faults and every net beside them, the clock nets routed first: 22 pieces of clock wire below Metal4 became 25 on 13 nets; with the router's timing off, 42 on 16 nets; not committed"
top-strips-1,2026-12-26,s4rx,final,1.233,0,0.137,0,0,,"d78bd22 with the strip change, not committed","no clock cell in the RAM strips, from the tree step on: clock_layers 0.0 um (57.0 before), detailed route about a minute; padding FAIL 46 crowded sides (routed hold repair without padding); skew over both levels 0.907 ns (layout), 0.927 ns (sign-off extraction): the old aims no longer fit"
top-strips-2,2026-12-26,s4rx,final,1.232,0,0.136,0,0,,"d78bd22 with the strip change, not committed","padding set again before the routed hold repair: all rules met; skew unchanged (0.907 ns)"
top-strips-3,2026-12-26,s4rx,final,1.054,0,0.140,0,0,,"d78bd22 with the strip change, not committed","partitions aimed 0.10 ns before the top's middle (TOP_TREE_ALLOWANCE -0.10), RAM clock pins 0.20 ns ahead: skew 0.489 ns (layout), 0.517 ns (sign-off extraction), flat timing passes (fast hold +0.035 ns); one RAM clock delay buffer legalized into a strip"
top-final-b3e755d,2026-12-26,s4rx,final,1.108,0,0.059,0,0,,b3e755d,"RAM clock buffers legalized before the capture rows open: 0 clock cells in the strips, all rules met, clock_layers 0.0 um; sign-off extraction: skew 0.524 ns, insertion 2.657 ns, flat func slow +0.955/+0.187, fast +3.555/+0.028 ns; the stricter copy of the kit's antenna deck that 'signoff help closing' gives, flat on the merged GDS: 0 markers in 10 min 13 s"
top-record-078f655,2026-12-26,both,sign-off --record,1.076,,0.028,,0,7642485,b3e755d,"working build: partition --record SIGNOFF PASS, 29 checks, with the kit's extra DRC rules (862), figures unchanged; top --record with every group but drc, all 29 passed: hold +0.028 ns, 62.81 mW, cell area 178,196 um2; top drc alone with the extra rules (862) passed in 896 s; the full top run before it was stopped, its LVS in error because the partition's GDS had a new date and no sign-off"
release-1.1-first,2026-12-26,both,sign-off --release,1.076,,0.028,,0,7642485,078f655,"clean clone outside the project's usual place: SIGNOFF PASS 29 and 30 checks, lock not applicable (no lock to compare there); every own check passed; 32 min 6 s; replaced by the run below"
release-1.1-port,2026-12-26,s4rx_port,sign-off --release,0.956,,0.036,,0,1480296,078f655,"release run from a clean clone: SIGNOFF PASS, 30 checks (record included), final DEF byte for byte release 1.0's"
release-1.1-top,2026-12-26,s4rx,sign-off --release,1.076,,0.028,,0,7642485,078f655,"release run: SIGNOFF PASS, 31 checks, DRC with the kit's extra rules (862, 876 s); make signoff 30 min 15 s on 8 threads, exit 0"
release-1.1-own,2026-12-26,both,own checks,0.955,0,0.028,,,,078f655,"release run: every own check passed: rules of both levels (clock layers 0.0 um), flat timing (func slow +0.955/+0.187, fast +3.555/+0.028 ns), skew 0.524, insertion 2.657 ns, IR sum 0.395%, scan 4 and 20 chains, reset 14 and 30 outputs, probes, idle power 10.4% (4.441 against 42.701 mW); by hand: flat typical func +2.902/+0.107 ns"
release-1.1-handoff,2026-12-26,both,handoff,,,,,,,078f655,"make handoff in 15 s: every view of both levels; the top's model within 0.008 ns of flat timing on every port at both corners; read-back of the abstract routes all 1,287 pins"
ci-release-1.1,2026-12-26,both,CI,,,,,,,078f655,".ci/run from a clean clone of the release commit with an empty HOME and a new build folder: 10 steps passed in 624 s"
top-density,2026-12-26,s4rx,density (kit deck),,,,,,,078f655 layout (working build),"the kit's density deck flat on the merged GDS, 18 min 35 s: no fill in the block; Activ 33.7% (min 35), Metal1-5 28.2/19.8/22.3/22.3/11.8% (min 35), TopMetal1 5.6% (min 25), GatPoly 20.7% (min 15, met); 110 fill-window markers on Metal1-5, one on Activ; left to the chip's fill"
credit-trial,2026-12-26,s4rx_port,placement (floorplan check),,,,,,570876,runs/credit-trial/rtl.diff on 2c3a639,"first implementation of flow control by credits, outside main: 24,741 cells (16,811 in release 1.1), starting utilization 66.7%, placed 71.2% against the 65% limit; scratch credit source: no loss, 1.000 words/cycle on one channel at a 40-cycle loop, 0.60-0.96 on eight"
top-views-trial,2026-12-26,s4rx,final (layout flow),+0.496,0.000,+0.072,0,0,,runs/top-views-trial/flow.diff on 3414e41,"partition views from the sign-off extraction: views optimistic by up to 0.124 ns (slow, outputs) and 0.036 ns (fast, outputs); route needed the capture rows closed and new RAM-crossing nets on Metal4-Metal5; tree deeper, skew over both levels 0.726 ns at slow (limit 0.7); not taken"
credit-trial-v3,2026-12-26,s4rx_port,placement (floorplan check),,,,,,,runs/credit-trial/rtl-v3.diff on 2c3a639,"third version of flow control by credits, outside main: 18,843 cells (16,811 in release 1.1; queue 3,323, FIFO status 5,058), starting utilization 57.4%, three regions over 65%; scratch bench: no loss, 1.000 words/cycle on one chaining channel, 0.756-0.901 on eight, 0.17-0.56 for one channel after eight"
credit-trial-v4,2026-12-26,s4rx_port,placement (floorplan check),,,,,,386700,runs/credit-trial/rtl-v4.diff on 2c3a639,"fourth version of flow control by credits, outside main: 18,110 cells (queue 2,561 at 48 entries), starting utilization 54.1%, every floorplan region within 65% (south band at 65.0%); scratch bench: no loss, minimum 64 bytes: one channel 1.000 words/cycle, eight 0.848-0.960; minimum 1 byte: one channel 0.27-0.53"
credit-bench-v3,2026-12-26,s4rx_port,bench (trial RTL),,,,,,,runs/credit-trial/bench-v3.diff with rtl-v3.diff on 2c3a639,"project testbench for the third credit version: 11 of 12 run lists pass; errors,beyond_credit fails on a deadlock of the rules (re-offered idle channels keep the window loaded, a channel with an open packet never gets credit); workload port_gbps 12.466, one_chan 15.105, one_chan_64 after traffic 2.568, short_stall 12.371"
credit-trial-v5,2026-12-26,s4rx_port,placement (floorplan check),,,,,,402800,runs/credit-trial/rtl-v5.diff on 2c3a639,"fifth version of flow control by credits, outside main: 19,159 cells, starting utilization 56.3%, south band 66.6% and east column 65.7% over the 65% limit; scratch bench: no lost close, but a lowered minimum never took effect (good short packets discarded); minimum 64: one channel 1.000, eight 0.788-0.963; minimum 1: one channel 0.26"
credit-bench-v5,2026-12-26,s4rx_port,bench (trial RTL),,,,,,,runs/credit-trial/bench-v5.diff with rtl-v5.diff on 2c3a639,"project testbench for the fifth credit version: Verilator 11 of 12 lists, four-state 10, with probes 7; failures from the trial RTL (port bound test registered before a booking counted, a dropped word taking a booking, entries 49 of 48 for a few cycles); workload port_gbps 13.378 (Verilator 14.565), one_chan 15.105 at a 64-byte minimum, 3.9 at 1 byte"
top-views-trial-2,2026-12-26,s4rx,sign-off (whole),+0.852,0.000,+0.033,0,0,,runs/top-views-trial/flow-nested-gates.diff on 4332fb2,"partition views from the sign-off extraction with nested clock gates hung nearer their root: partition SIGNOFF PASS, top every check but record; skew over both levels 0.640 ns (limit 0.7); flat hold -0.017 ns on one scan-data pin at fast, so not taken; the routed hold repair undoes both rounds here and in release 1.1's flow"
top-views-3,2026-12-26,s4rx,sign-off (whole),+0.856,0.000,+0.076,0,0,182527,18d7fe0 (flow on main),"partition views from the sign-off extraction, nested clock gates nearer their root, routed delay cells on 13 scan-data pins: both levels SIGNOFF PASS (--record run), skew over both levels 0.644 ns, insertion 3.379 ns, flat func slow +0.855/+0.186 ns, fast +3.523/+0.035 ns, IR 0.381%, idle 10.4%"
top-views-3-release,2026-12-26,s4rx,sign-off (whole),+0.856,0.000,+0.076,0,0,182527,18d7fe0 (flow on main),"make signoff SIGNOFF_ARGS=--release on the layout of top-views-3: both levels SIGNOFF PASS (29 and 30 checks, record included), every own check passing, exit 0, 33 min"
main-clean-signoff,2026-12-26,both,sign-off (whole),+0.856,0.000,+0.076,0,0,182527,b558304 (clean clone; empty build folder),"make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release from a clean clone: partition and top rebuilt, both levels SIGNOFF PASS (30 and 31 checks, lock included), every own check passing, exit 0 in 41 min 15 s; same figures as top-views-3"
credit-trial-v10,2026-12-27,s4rx_port,global route,+0.958,0.000,+0.100,1,,398900,runs/credit-trial/rtl-v10.diff on 1ad99de,"tenth version of flow control by credits, outside main: 18,667 cells, south band 66.8% over the 65% limit; after the tree setup +0.958 / hold +0.100 ns; first routes 4,580 tracks over, 1 track left at bank 0's south-east corner (flow stops); scratch bench: no loss in 20 runs, one channel 1.000 words/cycle at a 64-byte minimum"
credit-trial-v10-band47,2026-12-27,s4rx_port,global route,+0.893,0.000,+0.102,0,,398900,runs/credit-trial/rtl-v10.diff on 1ad99de with the south band at 47%,"the same with the south band forced to 47% of the band height (rule gives 43%, release 1.1 48%): global route clean (first routes 3,488 over), but the south band region fills to 67.3%"
credit-bench-v10,2026-12-27,s4rx_port,bench (trial RTL),,,,,,,runs/credit-trial/bench-v10.diff with rtl-v10.diff on 1ad99de,"project testbench for the tenth credit version: 8 of 12 lists pass in both simulators; failures from the trial RTL (shared ring count, coarse offer timer, an enable not seen as a rise, two channels booked where the bound holds one, the rogue's dropped word); workload port_gbps 11.951 (Verilator) / 13.073, port_in_gbps 12.950 / 13.553, one_chan 15.105, short_stall 12.602"
credit-trial-v13,2026-12-27,s4rx_port,sign-off (logic layout timing decks),+0.535,0.000,+0.019,0,0,388100,runs/credit-trial/rtl-v13.diff on 1ad99de,"thirteenth version of flow control by credits, outside main: 18,106 cells, every floorplan region within 65% (south 64.6%); global route clean at the rule's 43% band; detailed route 0 violations; sign-off 19 checks pass (DRC and LVS included), structure fails on two constant read-data bits, power and ir fail because release 1.1's workload bench gets no credit"
credit-trial-v17,2026-12-27,s4rx_port,sign-off (logic layout timing),+0.426,0.000,-0.025,0,0,387400,runs/credit-trial/rtl-v17.diff on 1ad99de,"seventeenth version of flow control by credits, outside main: 18,129 cells, every floorplan region within 65% (south 63.5%); routed with no violation; sign-off 16 checks pass, hold -0.025 ns at two reader-to-SRAM address endpoints (fast corner), structure fails on two constant read-data bits, power and ir on release 1.1's workload; decks not run"
credit-trial-v20,2026-12-27,s4rx_port,sign-off (logic layout timing decks),+0.250,0.000,+0.041,0,0,388200,runs/credit-trial/rtl-v20.diff on 1ad99de,"twentieth version of flow control by credits, outside main: 18,123 cells, every floorplan region within 65% (south 64.7%); routed with no violation; sign-off 20 checks pass with DRC, LVS and structure; power and ir fail only because release 1.1's workload bench gets no credit from the new RTL"
credit-bench-v20,2026-12-27,both,bench (trial RTL),,,,,,,runs/credit-trial/bench-v20.diff with rtl-v20.diff on 1ad99de,"project testbench for the twentieth credit version: 9 of 12 lists pass on the twentieth trial in both simulators (partition bench 12 of 15 items, top 13 of 16), failures on the trial's recorded departures (shared ring count, coarse timers, CREDIT 0/0); workload port_gbps 11.888 / port_in_gbps 11.988 (Verilator), one_chan_64 and one_chan_1518 15.105, short_stall 8.448"
release-1.2-trial-1,2026-12-27,both,sign-off --only logic/layout/timing,+0.903,,-0.001,0,0,,working tree (new RTL),"partition hold -0.001 ns at an SRAM address pin (fast corner); top capacitance 313 fF against 300 on u_access.word[3]: routed hold repair on the partition and a routed capacitance margin on the top followed"
release-1.2-trial-2,2026-12-27,s4rx,layout (global route),,,,146,,,working tree,"a 15% capacitance margin at placement overflowed global routing by the byte RAM (GRT-0232); dropped for a margin on the routed design"
release-1.2-record-1,2026-12-27,both,sign-off --record (whole),+0.903,0.000,+0.058,0,0,,893111d (clean clone),"both levels SIGNOFF PASS; own clock check failed: skew over both levels 0.726 ns (limit 0.7), top registers 0.18 ns later than the placement estimate; the partitions were then aimed at the top's middle"
release-1.2-record-2,2026-12-27,s4rx,sign-off --record (whole),,,,,,,f9b3b53 (clean clone),"partition SIGNOFF PASS; top antenna 219 against 200 on Metal2 at u_port1/phy_data[37], which the router's own check passed; stopped, and the router given the abstract with its gate area on every layer"
release-1.2-record,2026-12-27,both,sign-off --record (whole),+0.903,0.000,+0.058,0,0,7642485,42b0283 (clean clone; empty build folder),"both levels rebuilt; SIGNOFF PASS 29 and 30 checks, record not compared; every own check passed; exit 0, 30 min 58 s for the sign-off; runs/signoff.csv renewed (37ac1dd)"
release-1.2-port,2026-12-27,s4rx_port,sign-off --release,+0.903,,+0.058,,0,1480296,37ac1dd,"release run on the record run's build: SIGNOFF PASS, 30 checks (record included); coverage 98.7/98.5%, mutants 28 of 30 and 19 of 20"
release-1.2-top,2026-12-27,s4rx,sign-off --release,+0.984,,+0.063,,0,7642485,37ac1dd,"release run: SIGNOFF PASS, 31 checks, DRC with the kit's extra rules; make signoff 19 min 46 s on 8 threads, exit 0"
release-1.2-own,2026-12-27,both,own checks,+0.907,0,+0.058,,,,37ac1dd,"release run: every own check passed: rules of both levels (clock layers 0.0 um), flat timing (func slow +0.907/+0.237, fast +3.525/+0.058 ns; shift slow +3.679), skew 0.560, insertion 3.099 ns, IR sum 0.327% VDD / 0.551% VSS, scan 4 and 20 chains, reset 14 and 30 outputs, probes, idle power 10.6% (4.653 against 44.011 mW)"
release-1.2-handoff,2026-12-27,both,handoff,,,,,,,37ac1dd,"make handoff: every view of both levels; the top's model within 0.008 ns of flat timing on every port at both corners; read-back of the abstract routes all 1,287 pins, 61 antenna nets mended by jumpers"
ci-release-1.2,2026-12-27,both,CI,,,,,,,04532fa,".ci/run from a clean clone with an empty HOME and a new build folder: 10 steps passed in 541 s; a first try with every environment variable cleared failed the four layout steps on an unset PDK_ROOT"
