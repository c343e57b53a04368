source [file join [file dirname [info script]] ../common/grid.tcl]

# SRAM COLUMN
# The four banks stand flush with the west edge of the core, south to north: bank 0 (MX) and bank 1 (R0)
# with their pin edges facing channel A, a gap, then bank 2 (MX) and bank 3 (R0) around channel B.
# What is left of the height is shared by the south and north bands in proportion to the cell area
# of the units that each band holds.
set channel_height 60.48              ;# 16 rows: write registers, capture flops, hold delays and ties
set gap_height 7.56                   ;# between the pin-less edges of banks 1 and 2

set block [ord::get_db_block]
set banks {}
set south_area 0.0
set north_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend banks $name
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach pattern $::env(SOUTH_BAND_UNITS) {
    if {[string match $pattern $name]} { set south_area [expr {$south_area + $area}] }
  }
  foreach pattern $::env(NORTH_BAND_UNITS) {
    if {[string match $pattern $name]} { set north_area [expr {$north_area + $area}] }
  }
}
if {$south_area == 0 || $north_area == 0} {
  error "no cells match the units of the south or north band"
}
set south_share [expr {$south_area / ($south_area + $north_area)}]
utl::info FLW 8 [format "South band takes %.0f%% of the band height." [expr {100 * $south_share}]]

set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four SRAM banks, found [llength $banks]: $banks"
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set sram_height [expr {[$master getHeight] / 1000.0}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set bands [expr {$core_top - $core_bottom - 4 * $sram_height - 2 * $channel_height - $gap_height}]
if {$bands < 0} {
  error "the core is [expr {$core_top - $core_bottom}] um tall, too short for the SRAM column"
}

# Each bank's lower edge sits on the reserved Metal5 grid, so its Metal5 straps fall between reserved tracks.
proc snap {y} {
  expr {ceil($y / $grid::reserved_pitch - 1e-9) * $grid::reserved_pitch}
}
set y0 [snap [expr {$core_bottom + $south_share * $bands}]]
set y1 [snap [expr {$y0 + $sram_height + $channel_height}]]
set y2 [snap [expr {$y1 + $sram_height + $gap_height}]]
set y3 [snap [expr {$y2 + $sram_height + $channel_height}]]
if {$y3 + $sram_height > $core_top} {
  error "bank 3 ends above the core"
}

foreach name $banks y [list $y0 $y1 $y2 $y3] orient {MX R0 MX R0} {
  place_macro -macro_name $name -location [list $core_x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  utl::info FLW 4 [format "%s %s at (%.2f, %.2f)" $name $orient $core_x $y]
}

# CHANNEL BLOCKAGES
# Every net into a pin channel passes its mouth on the horizontal layers, so logic that the placer
# puts inside only adds crossings. Soft blockages keep global placement out of both channels and
# a strip east of their mouths. The fixed channel flops and later hold delays still go in.
set mouth_width 20.16
foreach {lower upper} $banks {
  set low [[$block findInst $lower] getBBox]
  set high [[$block findInst $upper] getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$low yMax] \
    [expr {[$low xMax] + [grid::dbu $mouth_width]}] [$high yMin]]
  $blockage setSoft
}

# CORNER OF BANK 0
# Wires from the south band turn north into the east column round the south-east corner of bank 0,
# where the input registers' nets cross them. A soft blockage keeps global placement out of the six
# rows below the corner, from 10 um west of the bank's east edge to 28.8 um east of it, because
# cells there left global routing one track short.
set bank0 [[$block findInst [lindex $banks 0]] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockage [odb::dbBlockage_create $block [expr {[$bank0 xMax] - [grid::dbu 10.0]}] \
  [expr {[$bank0 yMin] - 6 * $row_height}] [expr {[$bank0 xMax] + [grid::dbu 28.8]}] [$bank0 yMin]]
$blockage setSoft

# INPUT REGISTERS
# I0 registers the PHY word at the pins, so its flops are held to the 13 rows under the pins east of
# the SRAM column. Left free, the placer pulls them west under bank 0 towards the write registers in
# the channels, and their 128 nets then crowd north past the corners of bank 0. The region is kept
# to the rows they need, because the placer keeps all other cells out of it: over the whole band
# east of the column it left that band 13% full, and the logic between the south band and the east
# column crowded round the corner of bank 0 instead.
set input_rows 13
set region [odb::dbRegion_create $block input_registers]
odb::dbBox_create $region [$bank0 xMax] [$core yMin] [$core xMax] [expr {[$core yMin] + $input_rows * $row_height}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region input_registers]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} continue
  foreach pattern $::env(INPUT_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr held
    }
  }
}
utl::info FLW 22 "Held $held input registers to the south band under the pins."
