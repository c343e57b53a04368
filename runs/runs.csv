run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_state,note
trial-synthesis-ch16,2026-12-25,s4rx_port,synthesis,,,,,,,7104f62,"22,584 logic cells, 6,201 flops at CHANNELS 16"
trial-synthesis-ch8,2026-12-25,s4rx_port,synthesis,,,,,,,14dca27,"15,692 logic cells, 4,893 flops; CHANNELS set to 8"
place-ch16,2026-12-25,s4rx_port,placement,0.680,0.000,-0.67,,,,7104f62,"ideal clocks, slow corner; worst path i0_chan to free_pages"
place-ch8,2026-12-25,s4rx_port,placement,0.985,0.000,-0.670,,,,14dca27,"ideal clocks, slow corner; worst path SRAM B_DOUT to capture flop; outline 1022.40 x 1436.40 um"
