# DESIGN
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Routed views read the sign-off's extraction of their corner. Earlier views have only estimates.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# Behind a tree the port delays count from the mean register arrival, which needs the parasitics
# in place before the constraints are read.
set built [regexp {^[456]_} [file tail $::env(VIEW_DB)]]
set ::clock_tree_built $built
read_sdc $::env(VIEW_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# The model carries the tree's own delay, so the source latency stays out of it.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
set corner $::env(VIEW_CORNER)
write_timing_model -library_name s4rx_port_$corner $::env(VIEW_DIR)/s4rx_port_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $::env(VIEW_DIR)/s4rx_port_$corner.paths
