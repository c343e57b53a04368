set scan_flop sg13g2_sdfrbpq_1
set through {^sg13g2_(buf_|dlygate|inv_)}

proc fail {message} {
  puts stderr "scan chains: $message"
  exit 1
}

# DESIGN
foreach lef $::env(CHAINS_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHAINS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHAINS_NETLISTS) {
  if {![file readable $netlist]} {
    fail "$netlist can't be read"
  }
  read_verilog $netlist
}
link_design $::env(CHAINS_TOP)
set block [ord::get_db_block]

# CHAIN STEPS
# Scan inputs and scan outputs that a net reaches, directly or through buffers, delay cells and
# inverters, each with the parity of the inverters on the way. Repair puts inverter pairs on some Q
# nets. A Q net also feeds functional logic, where the search ends.
proc next_stops {net {inverted 0}} {
  global scan_flop through
  set stops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $scan_flop && $pin eq "SCD"} {
      lappend stops [list flop $inst $inverted]
    } elseif {[regexp $through $master]} {
      set parity [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet] $parity]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend stops [list port $index $inverted]
    }
  }
  return $stops
}

# CHAINS
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chains $chain
  }
}
if {[llength $chains] == 0} {
  fail "$::env(CHAINS_TOP) has no scan_in port"
}
set on_chain [dict create]
set lines {}
foreach chain [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set length 0
  set inverted 0
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] == 0} {
      fail "chain $chain: after $length flops, net [$net getName] reaches no scan input and no scan_out port"
    }
    if {[llength $stops] > 1} {
      set names [lmap stop $stops { expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : "scan_out\[[lindex $stop 1]\]"} }]
      fail "chain $chain: after $length flops, net [$net getName] reaches [llength $stops] scan inputs or ports: [join $names {, }]"
    }
    lassign [lindex $stops 0] kind target parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} {
      if {$target != $chain} {
        fail "chain $chain ends on scan_out\[$target\] after $length flops"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $chain: $name is already on chain [dict get $on_chain $name]"
    }
    dict set on_chain $name $chain
    incr length
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: $name has no Q net"
    }
  }
  lappend lines "$chain $length $inverted"
  puts "chain $chain: $length flops[expr {$inverted ? ", inverting" : ""}]"
}

# FLOPS OFF EVERY CHAIN
set flops 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $scan_flop && ![regexp {^sg13g2_(s?df|dl[lh])} $master]} continue
  incr flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing "[$inst getName] ($master)"
  }
}
puts "$flops flops, [dict size $on_chain] on chains"
if {[llength $missing] > 0} {
  fail "[llength $missing] flops are on no chain, such as [join [lrange $missing 0 4] {, }]"
}

set file [open $::env(CHAINS_OUT) w]
puts $file [join $lines \n]
close $file
