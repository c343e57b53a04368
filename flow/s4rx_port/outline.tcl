source [file join [file dirname [info script]] ../common/grid.tcl]

# OUTLINE
# The outline follows from the synthesized netlist with every flop counted as the scan flop
# that replaces it, at the starting utilization and a die 1.4 times as tall as wide.
set utilization 0.50
set aspect 1.4
set margin_x 4.8
set margin_y 3.99
set y_step 15.12                        ;# partitions stand on this grid in the top

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_dfrbpq?_\d+$} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area = macros + cells / utilization, with the core inside fixed margins; solve for the die width.
set need [expr {$macro_area + $cell_area / $utilization}]
set b [expr {-($aspect * 2 * $margin_x + 2 * $margin_y)}]
set c [expr {4 * $margin_x * $margin_y - $need}]
set width [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set width [expr {ceil($width / 0.48) * 0.48}]
set height [expr {round($aspect * $width / $y_step) * $y_step}]
set core_top [expr {$height - $margin_y}]

# An outline frozen in the configuration stands; the derived one is then only reported.
set derived [format "%.2f x %.2f um" $width $height]
if {[info exists ::env(DIE_AREA)]} {
  lassign $::env(DIE_AREA) - - width height
  lassign $::env(CORE_AREA) - - - core_top
} else {
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $width $height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x [grid::row_origin $margin_y] [expr {$width - $margin_x}] $core_top]
}

set core_free [expr {($width - 2 * $margin_x) * ($core_top - [grid::row_origin $margin_y]) - $macro_area}]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
puts $report [format "flops %d, cell area with scan flops %.0f um2, macro area %.0f um2" $flops $cell_area $macro_area]
puts $report [format "die %.2f x %.2f um, aspect %.3f (the netlist alone would give %s)" $width $height \
  [expr {$height / $width}] $derived]
puts $report [format "starting utilization %.1f%%" [expr {100 * $cell_area / $core_free}]]
close $report
utl::info FLW 2 [format "Outline %.2f x %.2f um for %.0f um2 of cells with scan flops." $width $height $cell_area]
