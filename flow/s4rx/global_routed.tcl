source [file join [file dirname [info script]] report_stage.tcl]
source [file join [file dirname [info script]] strips.tcl]

# OVERFLOW CHECK
# An empty incremental round reroutes only the nets on overfull gcell edges, and it writes a congestion
# report only if overflow is left, which then stops the flow. The database is kept for a look at the
# crowded gcells.
set congestion $::env(REPORTS_DIR)/congestion_left.rpt
file delete $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  write_db $::env(RESULTS_DIR)/5_1_grt.failed.odb
  error "global routing left overflow, see $congestion"
}

# SLEW AND LOAD ON THE GLOBAL ROUTES
# The nets held to Metal4 and Metal5 across the statistics RAMs run longer than the placement estimate,
# so slew and load are repaired on the global routes, and the routes follow the cells that moved. The
# capture rows stay closed to the new buffers, since a band net that reaches into a strip can enter it
# only at its ends and took the RAM's edge gcells, which have no vertical track.
estimate_parasitics -global_routing
set capture_closed [close_capture_rows [ram_strips]]
global_route -start_incremental
repair_design
detailed_placement
open_capture_rows $capture_closed
set crossing [band_nets_across_rams]
restrict_net_layers [get_nets $crossing] Metal4-Metal5
utl::info FLW 48 "[llength $crossing] nets of the band across a statistics RAM held to Metal4 and Metal5 after the slew repair."
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  write_db $::env(RESULTS_DIR)/5_1_grt.failed.odb
  error "global routing left overflow after the slew repair, see $congestion"
}

# REPORTS
report_stage 5_1_grt
