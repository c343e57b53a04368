set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / 1000.0}]
set die_right [expr {[$die xMax] / 1000.0}]

proc partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "s4rx_port"} {
      return $iterm
    }
  }
  error "port $port reaches no partition pin"
}

proc place_at_pin {port iterm edge_y} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list $x $edge_y] -force_to_die_boundary
}

# PARTITION PORTS
# Every PHY, FIFO status and NP port lies straight below or above the partition pin that it connects to, on
# that pin's layer, so each bus crosses the band or the north strip without a jog.
foreach port [lmap object [get_ports {phy* fs* np*}] { get_full_name $object }] {
  place_at_pin $port [partition_pin $port] [expr {[string match np* $port] ? $die_top : 0}]
}

# Port N's chains run from scan_in[4N+3:4N] to scan_out[4N+3:4N] through u_portN. The scan outputs are tied
# low until the chains are stitched, so their pins are found by name.
for {set index 0} {$index < 16} {incr index} {
  set partition [$block findInst "u_port[expr {$index / 4}]"]
  foreach direction {in out} {
    set iterm [$partition findITerm "scan_$direction\[[expr {$index % 4}]\]"]
    place_at_pin "scan_$direction\[$index\]" $iterm 0
  }
}

# CLOCK, RESET AND TEST
# core_clk enters at the middle of the south edge. The resets, test controls and the top's own scan ports
# stand on both sides of it.
set centre [expr {round([$die xMax] / 2000.0 / 0.48) * 0.48}]
place_pin -pin_name core_clk -layer Metal4 -location [list $centre 0] -force_to_die_boundary

set test_ports {core_rst_n test_mode scan_en}
foreach chain {16 17 18 19} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch 1.44
set west [expr {[llength $test_ports] / 2}]
set index 0
foreach port $test_ports {
  set step [expr {$index < $west ? $index - $west : $index - $west + 1}]
  place_pin -pin_name $port -layer Metal2 -location [list [expr {$centre + $step * $pitch}] 0] -force_to_die_boundary
  incr index
}

# FABRIC PORTS
# The AHB slave sits at the band's east end, so its ports rise from the south-east corner over the band.
set fabric_ports [concat fab_clk fab_rst_n [lmap object [get_ports ahb_*] { get_full_name $object }]]
set y 12.6
foreach port $fabric_ports {
  place_pin -pin_name $port -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
  set y [expr {$y + 2.52}]
}
