# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, clock nets above the leaves on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Metal2 keeps some room for pin access. The tightest places are the mouths of the pin channels,
# where about 180 nets cross 60 um on Metal3 and Metal5, and the corners of the SRAM column. So
# Metal3 keeps most of its tracks, and Metal4 and Metal5, which carry no cell pins, keep all.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
