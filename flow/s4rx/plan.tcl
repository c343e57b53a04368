source [file join [file dirname [info script]] ../common/grid.tcl]

# OUTLINE
# The die follows from the partition's size: four partitions in a row with their channels and side margins,
# the south band below them and the north strip above. Partition origins stay on the 0.48 um site grid in x
# and on the 15.12 um grid in y, so rows, tracks and reserved tracks line up across both levels.
namespace eval outline {
  variable site 0.48
  variable y_step 15.12
  variable channel 40.0
  variable side_margin 20.0
  variable band_height 310.0             ;# the strips over the RAMs overflowed in routing at 287 and 302 um
  variable north_strip 30.0
  variable core_margin_x 4.8
  variable core_margin_y 3.78
}

proc outline::round_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Die, core and partition origins in microns, from the partition's width and height.
proc outline::plan {width height} {
  variable site
  variable y_step
  variable channel
  variable side_margin
  variable band_height
  variable north_strip
  variable core_margin_x
  variable core_margin_y
  set west [round_up $side_margin $site]
  set step [round_up [expr {$width + $channel}] $site]
  set south [round_up $band_height $y_step]
  set die_width [round_up [expr {2 * $west + 3 * $step + $width}] $site]
  set die_height [round_up [expr {$south + $height + $north_strip}] $y_step]
  dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $core_margin_x [grid::row_origin $core_margin_y] [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    partition_x [lmap index {0 1 2 3} { expr {$west + $index * $step} }] \
    partition_y $south
}
