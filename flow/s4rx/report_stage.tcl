source [file join [file dirname [info script]] arrivals.tcl]

# STAGE REPORT
# Slack at each corner, the worst paths, limits, the top's own skew and insertion, and the spread of
# core_clk across both levels.
proc report_stage {stage} {
  set file $::env(REPORTS_DIR)/${stage}_summary.rpt
  set paths $::env(REPORTS_DIR)/${stage}_paths.rpt
  file delete $file $paths

  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  foreach scene {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $scene -format end -group_path_count 8 -endpoint_path_count 1 \
        -digits 3 >> $file
      report_checks -path_delay $side -scenes $scene -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $paths
    }
    report_clock_latency -scenes $scene -digits 3 >> $file
    report_clock_skew -scenes $scene -digits 3 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set report [open $file a]
  foreach scene {slow fast} {
    foreach clock {core_clk fab_clk} {
      set times [lmap pin [register_clock_pins $clock] { clock_arrival $scene $pin $clock }]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%s %s top registers %d: insertion mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
        $scene $clock [llength $times] [mean $times] $low $high [expr {$high - $low}]]
    }
    set spread [core_clock_spread $scene]
    foreach entry [dict get $spread rams] {
      lassign $entry pin time
      puts $report [format "%s %s arrival %.3f ns, %+.3f ns from the top's register mean" $scene $pin $time \
        [expr {$time - [dict get $spread register_mean]}]]
    }
    foreach entry [dict get $spread partitions] {
      lassign $entry name at_pin slew earliest latest
      puts $report [format "%s %s/core_clk arrival %.3f ns, slew %.3f ns, registers inside %.3f to %.3f ns" \
        $scene $name $at_pin $slew $earliest $latest]
    }
    puts $report [format "%s core_clk over both levels: earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
      $scene [dict get $spread low] [dict get $spread high] [dict get $spread spread]]
  }
  close $report
}
