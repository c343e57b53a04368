source [file join [file dirname [info script]] ../common/grid.tcl]

# DESIGN
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)

# ABSTRACT
# Each layer in use is blocked over the whole outline. TopMetal1 holds only the supply straps,
# which are pins, so it gets no blockage and the top's own straps can land on them. Metal5 is
# opened along every reserved track, 0.31 um each side of the centre (half a 0.20 um wire and the
# 0.21 um spacing), which the partition keeps free by its own obstructions.
set lef $::env(VIEW_DIR)/s4rx_port.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

set die [[ord::get_db_block] getDieArea]
set die_top [expr {[$die yMax] / 1000.0}]
set keep [expr {$grid::reserved_width / 2 + 0.21}]

proc metal5_strips {x0 x1 y0 y1 keep} {
  set strips {}
  set bottom $y0
  set track [expr {ceil(($y0 - $keep) / $grid::reserved_pitch) * $grid::reserved_pitch}]
  for {} {$track - $keep < $y1} {set track [expr {$track + $grid::reserved_pitch}]} {
    if {$track - $keep > $bottom} {
      lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $bottom $x1 [expr {$track - $keep}]]
    }
    set bottom [expr {max($bottom, $track + $keep)}]
  }
  if {$bottom < $y1} {
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $bottom $x1 $y1]
  }
  return $strips
}

set input [open $lef.raw]
set output [open $lef w]
set in_obs 0
set layer ""
set opened 0
foreach line [split [read $input] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ne "TopMetal1"} { puts $output $line }
    continue
  }
  if {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    # The obstruction stays inside the outline.
    set y0 [expr {max($y0, 0.0)}]
    set y1 [expr {min($y1, $die_top)}]
    switch -- $layer {
      TopMetal1 {}
      Metal5 {
        foreach strip [metal5_strips $x0 $x1 $y0 $y1 $keep] { puts $output $strip }
        incr opened
      }
      default { puts $output [format "     RECT  %s %.3f %s %.3f ;" $x0 $y0 $x1 $y1] }
    }
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $lef.raw
if {!$opened} {
  error "the abstract has no Metal5 obstruction to open along the reserved tracks"
}
utl::info FLW 20 "Wrote $lef with the reserved Metal5 tracks open."
