source [file join [file dirname [info script]] plan.tcl]

set partition_master [[ord::get_db] findMaster s4rx_port]
set plan [outline::plan [expr {[$partition_master getWidth] / 1000.0}] [expr {[$partition_master getHeight] / 1000.0}]]

# PARTITIONS
set partitions [lsort [lmap cell [get_cells -filter "ref_name == s4rx_port" *] { get_full_name $cell }]]
if {$partitions ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected the partitions u_port0 to u_port3, found: $partitions"
}
foreach name $partitions x [dict get $plan partition_x] {
  place_macro -macro_name $name -location [list $x [dict get $plan partition_y]] -orientation R0 -exact
}

# STATISTICS RAMS
# The RAMs are mirrored so that their pin edge faces north, towards the capture rows and the partitions.
# They stand on a reserved track near the bottom of the core, under the west spans of u_port2 and u_port3
# and clear of those partitions' south pins, because every net to a RAM pin runs along the strip between
# the pin edge and the partition above. One track lower, the via stack of the band's first Metal5 strap
# stands 0.75 um over the pin edge and shuts the router out of two BIST pins.
set ram_y 6.72
set rams [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" *] { get_full_name $cell }]]
if {[llength $rams] != 2} {
  error "expected two statistics RAMs, found: $rams"
}
foreach name $rams x [lrange [dict get $plan partition_x] 2 3] {
  place_macro -macro_name $name -location [list $x $ram_y] -orientation MX -exact
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
