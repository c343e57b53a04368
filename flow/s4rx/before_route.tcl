# FILL
# Plain fill cells go in before detailed routing, so that the router sees every row complete. Decap cells
# are left out because they break the Metal1 spacing rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
