# TEST ENABLE OF THE SYNTHESIZED CLOCK GATES
# Synthesis turns register enables into sg13g2_slgcp_1 gates with their test enable tied low. Each
# such gate gets scan_en there, as the gates of the RTL have it, so that shift mode clocks every
# register. A tie cell that drives nothing afterwards is removed with its net.
proc connect_gate_test_enables {block scan_en} {
  set joined 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set iterm [$inst findITerm SCE]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} continue
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set driver_inst [$driver getInst]
          if {![string match sg13g2_tielo* [[$driver_inst getMaster] getName]]} {
            error "[$inst getName] has its test enable on [$net getName], which no low tie drives"
          }
          lappend ties $driver_inst
        }
      }
      $iterm disconnect
    }
    $iterm connect $scan_en
    incr joined
  }
  set removed 0
  foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L_LO] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return [list $joined $removed]
}

# SCAN FLOPS
# At both levels every flop becomes sg13g2_sdfrbpq_1 under its own name, with its enable on scan_en.
# The masters differ in pins, so each cell is made anew and takes over the nets of the old one.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_dfrbpq?_\d+$} [$master getName]]} continue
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
utl::info FLW 3 "Swapped $swapped flops for scan flops."

lassign [connect_gate_test_enables $block $scan_en] joined removed
utl::info FLW 9 "Put $joined synthesized clock gates' test enables on scan_en and removed $removed idle ties."
