source [file join [file dirname [info script]] arrivals.tcl]

# STAGE REPORT
# Slack at each corner, the worst ends, limits, and the clock arrival at the registers and the
# SRAM clock pins.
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

  set registers [register_clock_pins]
  set report [open $file a]
  foreach scene {slow fast} {
    set times [lmap pin $registers { clock_arrival $scene $pin }]
    set average [mean $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%s registers %d: insertion mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
      $scene [llength $times] $average $low $high [expr {$high - $low}]]
    foreach name [macro_names] {
      foreach pin [sram_clock_pins $name] {
        set time [clock_arrival $scene $pin]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        puts $report [format "%s %s arrival %.3f ns, %+.3f ns from the register mean" $scene \
          [get_full_name $pin] $time [expr {$time - $average}]]
      }
    }
    puts $report [format "%s spread %.3f ns with the SRAMs" $scene [expr {$high - $low}]]
  }
  close $report
}
