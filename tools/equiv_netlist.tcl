read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

# PORTS THE RTL LEAVES OPEN
# Ports that only the layout drives (scan outputs) come off the copy for the proof. Their
# nets stay, so the chains keep their buffers.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port in $::env(EQUIV_REMOVE)} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no port matches $::env(EQUIV_REMOVE)"
}
write_verilog $::env(EQUIV_COPY)
