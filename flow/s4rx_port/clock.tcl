source [file join [file dirname [info script]] padding.tcl]

# CLOCK TREE WIRES
# The trunks are estimated on the layers they will take.
set_wire_rc -clock -layers {Metal4 Metal5}
