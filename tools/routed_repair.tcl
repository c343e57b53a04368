# ROUTED REPAIR
# Hold, setup and limits on extracted parasitics of the routed design, with the router's own repair
# loop, which routes and extracts again after each round and undoes a round that makes things worse.
proc repair_routed_hold {margin drc_report} {
  repair_routed_timing -rounds 2 -hold_margin $margin -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $drc_report]
}

# Parasitics of the routed design for the timer, from the layout's own extraction.
proc routed_timing_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
