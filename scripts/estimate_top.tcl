foreach name {ESTIMATE_LEFS ESTIMATE_LIBS ESTIMATE_DEF ESTIMATE_NETLIST ESTIMATE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "$name is not set"
    exit 1
  }
}

# PLACED TOP
# Wires are estimated from the placement, so that the flat session can be tried before the top
# is routed. Its clock is still one net from the port.
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
