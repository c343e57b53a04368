source [file join [file dirname [info script]] plan.tcl]

# OUTLINE
set partition_master [[ord::get_db] findMaster s4rx_port]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
set plan [outline::plan $partition_width $partition_height]
set ::env(DIE_AREA) [lmap value [dict get $plan die] { format %.2f $value }]
set ::env(CORE_AREA) [lmap value [dict get $plan core] { format %.2f $value }]

# The band's starting utilization counts every flop as the scan flop that replaces it.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
set ram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_dfrbpq?_\d+$} [$master getName]]} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set ram_area [expr {$ram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
set band_area [expr {($core_x1 - $core_x0) * ([dict get $plan partition_y] - $core_y0) - $ram_area}]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "partition %.2f x %.2f um" $partition_width $partition_height]
puts $report [format "die %.2f x %.2f um, partitions at x = %s um, y = %.2f um" \
  {*}[lrange [dict get $plan die] 2 3] [dict get $plan partition_x] [dict get $plan partition_y]]
puts $report [format "cell area with scan flops %.0f um2, band less the RAMs %.0f um2, starting utilization %.1f%%" \
  $cell_area $band_area [expr {100 * $cell_area / $band_area}]]
close $report
utl::info FLW 11 [format "Outline %.2f x %.2f um around a %.2f x %.2f um partition." \
  {*}[lrange [dict get $plan die] 2 3] $partition_width $partition_height]
