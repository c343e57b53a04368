# ROUTING LAYERS
# Signals stay on Metal2 to Metal5, clock nets above the leaves on Metal4 and Metal5.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# Metal2 and Metal4 carry the PHY buses straight across the band. Metal5 has already lost its reserved tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2
