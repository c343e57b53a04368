source [file join [file dirname [info script]] padding.tcl]

# READ CAPTURE FLOPS
# Each flop that captures an SRAM output is fixed in the channel beside its DOUT pin, because the
# read path keeps under 1 ns after the SRAM's clock-to-output. The pins stand 17.68 um apart, less
# than a padded scan flop, so each flop takes the nearest free place in the first three rows from the
# bank, clear of the supply vias on the rails.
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

# The three rows on the pin side of a bank, nearest first: above an MX bank, below an R0 bank.
proc pin_rows {bank} {
  set box [$bank getBBox]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    if {[$bank getOrient] eq "MX" && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {[$bank getOrient] ne "MX" && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  lmap entry [lrange [lsort -integer -index 0 $rows] 0 2] { lindex $entry 1 }
}

# Supply vias on the rails, which no cell may cover, and the padded capture flops placed so far.
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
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
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 <= $y1 && $by1 >= $y0} { return 0 }
  }
  return 1
}

set placed 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set rows [pin_rows $bank]
  if {[llength $rows] < 3} {
    error "no rows beside the pins of [$bank getName]"
  }
  set outputs {}
  foreach iterm [$bank getITerms] {
    if {[regexp {^B_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] && [$iterm getNet] ne "NULL"} {
      lappend outputs [list $bit $iterm]
    }
  }
  foreach output [lsort -integer -index 0 $outputs] {
    lassign $output bit iterm
    set pin [$iterm getBBox]
    foreach flop [capture_flops [$iterm getNet]] {
      set width [[$flop getMaster] getWidth]
      set height [[$flop getMaster] getHeight]
      set target [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set spot ""
      set best 0
      foreach row $rows {
        set row_box [$row getBBox]
        set base [expr {[$row_box xMin] + round(double($target - [$row_box xMin]) / $site_width) * $site_width}]
        set rise [expr {min(abs([$row_box yMin] - [$pin yMax]), abs([$row_box yMax] - [$pin yMin]))}]
        for {set step -80} {$step <= 80} {incr step} {
          set left [expr {$base + $step * $site_width}]
          set distance [expr {abs($left - $target) + $rise}]
          if {$spot ne "" && $distance >= $best} continue
          if {$left < [$row_box xMin] + $site_width || $left + $width > [$row_box xMax] - $site_width} continue
          if {[is_free [expr {$left - $site_width}] [$row_box yMin] [expr {$left + $width + $site_width}] [expr {[$row_box yMin] + $height}]]} {
            set spot [list $row $left]
            set best $distance
          }
        }
      }
      if {$spot eq ""} {
        error "no free place for [$flop getName] beside its SRAM pin"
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
utl::info FLW 7 "Fixed $placed capture flops beside the SRAM outputs."
