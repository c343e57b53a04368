source [file join [file dirname [info script]] ../common/checks.tcl]

# CHECKS
# The asynchronous resets carry a bound in place of an input delay, so inputs without one are checked apart
# and must be exactly the resets.
checks::constraints $::env(FLOW_SDC)
set report $::env(REPORTS_DIR)/3_check_setup.rpt
with_output_to_variable gaps {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating
}
with_output_to_variable missing {
  check_setup -verbose -no_input_delay
}
set file [open $report w]
puts $file $gaps$missing
close $file
set undelayed [lsort [lmap line [lrange [split [string trim $missing] \n] 1 end] { string trim $line }]]
if {[string trim $gaps] ne "" || ($undelayed ne "" && $undelayed ne {core_rst_n fab_rst_n})} {
  error "check_setup found gaps in the constraints, see $report"
}
checks::macros
checks::supplies
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_faults.rpt

# REGIONS
# Cell area over the free row area of the band (below the partitions) and of the north strip.
set block [ord::get_db_block]
set partition_box [[$block findInst u_port0] getBBox]
foreach region {band strip} {
  set cells($region) 0.0
  set rows($region) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [expr {[$box yMax] <= [$partition_box yMin] ? "band" : "strip"}]
  set rows($region) [expr {$rows($region) + double([$box dx]) * [$box dy] / 1e6}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  set region [expr {$y < [$partition_box yMin] ? "band" : "strip"}]
  set cells($region) [expr {$cells($region) + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
set report [open $::env(REPORTS_DIR)/3_regions.rpt w]
foreach region {band strip} {
  puts $report [format "%-6s cells %9.0f um2, rows %9.0f um2, utilization %5.1f%%" \
    $region $cells($region) $rows($region) [expr {100 * $cells($region) / $rows($region)}]]
}
close $report

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -format end >> $report
report_worst_slack -min -digits 3 >> $report

# PLACED DESIGN
write_def $::env(RESULTS_DIR)/3_place.def
