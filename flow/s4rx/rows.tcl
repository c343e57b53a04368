# ROWS
# Rows stay only in the band and the north strip. The channels and side margins beside the partitions hold
# no cells, so they need no rails either.
set block [ord::get_db_block]
set partition_box [[$block findInst u_port0] getBBox]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [$partition_box yMin] && [$box yMin] < [$partition_box yMax]} {
    odb::dbRow_destroy $row
  }
}

# Rows keep 10 um from the RAMs' sides and one row from their pin edges and from the partitions.
cut_rows -halo_width_x 10.08 -halo_width_y 3.78 -row_min_width 20
