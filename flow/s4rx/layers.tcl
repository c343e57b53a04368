# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, clock nets above the leaves on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# The RAMs block Metal2 to Metal4 over most of the band's height, so every net to a RAM pin or past a
# RAM runs on Metal3 in the strip above it or on Metal5 over it, and the short vertical hops at the ends
# of that strip need every Metal2 track: with 80% of them, global routing was 26 to 40 tracks short at
# the corners of the statistics RAMs. Metal5 has already lost its reserved tracks to obstructions.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
