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
