# PADDING
# The router places antenna diodes after the fill, and keeps to the padding only if it is set
# again in this step.
source [file join [file dirname [info script]] padding.tcl]

# FILL
# Fill cells go in before detailed routing, so that the router sees every row complete.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
