# SCAN FLOPS
# Every flop of the top becomes sg13g2_sdfrbpq_1 under its own name, with its enable on scan_en. The two
# masters differ in pins, so each cell is made anew and takes over the nets of the old one.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_dfrbpq?_\d+$} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {[$scan_master findMTerm $pin] eq "NULL"} {
      error "$name uses pin $pin, which the scan flop lacks"
    }
    lappend connections $pin $net
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}
utl::info FLW 13 "Swapped $swapped flops for scan flops."

source [file join [file dirname [info script]] .. common gate_test_enable.tcl]
lassign [connect_gate_test_enables $block $scan_en] joined removed
utl::info FLW 16 "Put $joined synthesized clock gates' test enables on scan_en and removed $removed idle ties."
