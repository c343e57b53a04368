source [file join [file dirname [info script]] padding.tcl]

# READ CAPTURE FLOPS
# Each flop that captures a statistics RAM output is fixed in the rows above its DOUT pin, because the read
# path keeps under 1 ns after the RAM's clock-to-output. A flop takes the nearest free place in the first
# three rows over the pin edge, clear of the supply vias on the rails and of the flops placed before it.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_\d+$} $master]} {
      lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_sdfrbpq_1" && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

# The three rows nearest to the RAM's north pin edge that span its width.
proc pin_rows {ram} {
  set box [$ram getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] || [$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
  }
  lmap entry [lrange [lsort -integer -index 0 $rows] 0 2] { lindex $entry 1 }
}

set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc is_free {x0 y0 x1 y1} {
  upvar blocked boxes
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 <= $y1 && $by1 >= $y0} {
      return 0
    }
  }
  return 1
}

set placed 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  if {[$ram getOrient] ne "MX"} {
    error "[$ram getName] must be mirrored so that its pins face north"
  }
  set rows [pin_rows $ram]
  if {[llength $rows] < 3} {
    error "no rows above the pins of [$ram getName]"
  }
  foreach iterm [$ram getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    foreach flop [capture_flops [$iterm getNet]] {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set target [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set spot ""
      foreach row $rows {
        set row_box [$row getBBox]
        set rise [expr {[$row_box yMin] - [$pin yMax]}]
        set base [expr {[$row_box xMin] + round(double($target - [$row_box xMin]) / $site_width) * $site_width}]
        for {set step -60} {$step <= 60} {incr step} {
          set left [expr {$base + $step * $site_width}]
          set distance [expr {abs($left - $target) + $rise}]
          if {$spot ne "" && $distance >= [lindex $spot 2]} continue
          if {![is_free [expr {$left - $site_width}] [$row_box yMin] [expr {$left + $width + $site_width}] [expr {[$row_box yMin] + $height}]]} continue
          set spot [list $row $left $distance]
        }
      }
      if {$spot eq ""} {
        error "no free place for [$flop getName] above its RAM pin"
      }
      lassign $spot row x
      set y [[$row getBBox] yMin]
      $flop setOrient [$row getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend blocked [list [expr {$x - $site_width}] [expr {$y + 1}] [expr {$x + $width + $site_width}] [expr {$y + $height - 1}]]
      incr placed
    }
  }
}
utl::info FLW 14 "Fixed $placed capture flops above the statistics RAM outputs."

# RAM PIN STRIPS
# The strip between a RAM's pin edge and the partition above it is closed on Metal2 and Metal4 by both, so
# every net that reaches into it runs in through its ends on Metal3 and Metal5. A placement blockage over
# the strip above the capture rows leaves it to the RAM's own nets. Tie cells, capture flops and the RAM
# inputs' hold delays keep the rows along the pins.
set partition_bottom [[[$block findInst u_port0] getBBox] yMin]
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} continue
  set box [$ram getBBox]
  set capture_top [tcl::mathfunc::max {*}[lmap row [pin_rows $ram] { [$row getBBox] yMax }]]
  odb::dbBlockage_create $block [$box xMin] $capture_top [$box xMax] $partition_bottom
}
