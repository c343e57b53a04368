source [file join [file dirname [info script]] report_stage.tcl]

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
# so slew and load are repaired on the global routes, and the routes follow the cells that moved.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion]} {
  write_db $::env(RESULTS_DIR)/5_1_grt.failed.odb
  error "global routing left overflow after the slew repair, see $congestion"
}

# REPORTS
report_stage 5_1_grt
