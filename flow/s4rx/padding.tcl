# PADDING
# One free site each side of scan flops and four-input muxes, for pin access.
set_placement_padding -masters {sg13g2_sdfrbpq_1 sg13g2_mux4_1} -left 1 -right 1
