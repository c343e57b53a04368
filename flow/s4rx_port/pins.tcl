# PINS
# South pins start east of the top's statistics RAMs, north pins stand over the east column.
# Each edge alternates Metal2 and Metal4 in bus order, at the widest pitch that fits.
set edge_start 705.12
set edge_end_margin 10.08

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc place_edge {names y start end widest} {
  set span [expr {$end - $start}]
  set pitch [expr {min($widest, floor($span / [llength $names] / 0.48) * 0.48)}]
  if {$pitch < 0.48} {
    error "[llength $names] pins do not fit in $span um"
  }
  set x $start
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    # The clock pin stays on a clock layer, so the top's net into it never drops below Metal4.
    if {$name eq "core_clk"} {
      set layer Metal4
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

set south [port_names {
  phy_valid phy_data[*] phy_chan[*] phy_sop phy_eop phy_bytes[*] phy_abort phy_dip4_err
  core_clk core_rst_n scan_en scan_in[*] scan_out[*]
  fs_stat[*]
  cfg_req cfg_wr cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]
  st_valid st_chan[*] st_discard st_count[*] st_bytes[*] st_credit
}]
set north [port_names {
  np_valid np_data[*] np_chan[*] np_sop np_eop np_bytes[*] np_mark np_ready
}]

set all_ports [llength [get_ports *]]
if {[llength $south] + [llength $north] != $all_ports} {
  error "pin plan covers [expr {[llength $south] + [llength $north]}] of $all_ports ports"
}
set edge_end [expr {$die_width - $edge_end_margin}]
place_edge $south 0 $edge_start $edge_end 0.96
place_edge $north $die_height $edge_start $edge_end 1.92
