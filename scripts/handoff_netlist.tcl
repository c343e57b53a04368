read_db $::env(NETLIST_DB)

# Fill, tap and other cells without a signal pin stay in the layout and out of the netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_OUT).pg.v
