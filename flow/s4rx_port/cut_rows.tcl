# ROWS AROUND THE SRAMS
# Rows keep 10 um from the SRAMs' sides and one row from their pin edges.
cut_rows -halo_width_x 10.08 -halo_width_y 3.78 -row_min_width 20
