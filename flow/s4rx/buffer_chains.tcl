# BUFFER CHAINS
# Buffers below one net: the deepest level, their names, and whether the tree reaches a clock pin.
proc buffer_tree {net depth} {
  set deepest $depth
  set names {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} { set clocked 1 }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lappend names [$inst getName]
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lassign [buffer_tree $output [expr {$depth + 1}]] below more below_clocked
    set deepest [expr {max($deepest, $below)}]
    lappend names {*}$more
    set clocked [expr {$clocked || $below_clocked}]
  }
  list $deepest $names $clocked
}

# Every buffer tree deeper than the given number of levels is taken out whole. Clock trees and the
# buffers of ports stay. Returns the number of buffers removed.
proc strip_buffer_chains {levels} {
  set removed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [buffer_tree $net 0] depth names clocked
    if {$depth <= $levels || $clocked} continue
    utl::info FLW 42 "[$net getName] from [[$driver getInst] getName]: $depth levels, [llength $names] buffers taken out"
    lappend removed {*}$names
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  llength $removed
}
