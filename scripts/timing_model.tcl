# DESIGN
# At the top the partitions enter as their LEF and their Liberty of the same corner.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The sign-off extraction of the same corner, so that every wire is at the corner's RC.
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The port delays count from the mean register arrival, which needs the parasitics in place first.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's own delay, so the source latency stays out of it. Its checks at the
# inputs include the derates, and its delays to the outputs do not.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
set corner $::env(VIEW_CORNER)
set name $::env(VIEW_NAME)
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 5 > $::env(VIEW_DIR)/${name}_$corner.paths
