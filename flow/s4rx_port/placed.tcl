source [file join [file dirname [info script]] ../common/checks.tcl]

# CHECKS
checks::constraints $::env(FLOW_SDC)
checks::timing_setup $::env(REPORTS_DIR)/3_check_setup.rpt
checks::macros
checks::supplies
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_faults.rpt

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end >> $report

# PLACED DESIGN
write_def $::env(RESULTS_DIR)/3_place.def
