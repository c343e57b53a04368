source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

# CLOCK LAYERS BY NET
# The router takes the clock layer range only for nets that reach no register clock pin, and a
# clock gate's clock pin counts as one, so the nets into the root gates would get the signal
# layers. Every net above the leaves is therefore given the clock layers net by net.
source $::env(NET_LAYERS_TCL)
set nets [clock_nets_above_leaves]
restrict_net_layers $nets $::env(CLOCK_ROUTING_LAYERS)
utl::info FLW 41 "[llength $nets] clock nets above the leaves held to $::env(CLOCK_ROUTING_LAYERS)."
