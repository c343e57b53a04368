# FILL
# Fill cells go in before detailed routing, so that the router sees every row complete.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
