# SCAN CHAINS
# The top's flops are stitched by location once they have places. Chains 16 to 18 take the core domain in
# three runs from west to east, chain 19 the fabric domain, so no chain crosses domains. Within a run the
# flops are walked in serpentine columns. Chains 0 to 15 belong to the partitions: their scan_in ports feed
# the partitions already, and their scan_out ports are joined to the partitions' scan_out pins here.
namespace eval scan {
  variable column_width 30.24
  variable buffer sg13g2_buf_2
}
set block [ord::get_db_block]

# Flops of a list of instance names in serpentine column order, as instances.
proc scan::serpentine {names} {
  variable column_width
  set block [ord::get_db_block]
  set column_dbu [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_dbu}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc scan::flops {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[get_property $cell ref_name] eq "sg13g2_sdfrbpq_1"} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# A buffer beside a port, so that the port has a driver or load of its own.
proc scan::port_buffer {name input output bterm} {
  variable buffer
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $cell setLocation [$box xMin] [expr {max([$box yMin], [$core yMin])}]
  $cell setPlacementStatus PLACED
}

# The scan_out port's own buffer takes the chain's last net in place of its constant, whose tie goes if
# nothing else reads it.
proc scan::drive_out {index net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set constant $port_net
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out${index}_port"]
    $bterm connect $port_net
    port_buffer "scan_out_buffer$index" $net $port_net $bterm
  }
  if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] == 1} {
    odb::dbInst_destroy [[$constant getFirstOutput] getInst]
    odb::dbNet_destroy $constant
  }
}

proc scan::stitch {index flops} {
  set block [ord::get_db_block]
  # A synchronizer's first stage must feed only its second stage, so it never ends a chain.
  if {[regexp {\.meta($|\$)} [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_chain${index}_in"]
  port_buffer "scan_in_buffer$index" $port_net $previous $bterm
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
      $q connect $previous
    }
  }
  drive_out $index $previous
  utl::info FLW 15 "Chain $index: [llength $flops] flops."
}

# PARTITION CHAINS
for {set index 0} {$index < 16} {incr index} {
  set iterm [[$block findInst "u_port[expr {$index / 4}]"] findITerm "scan_out\[[expr {$index % 4}]\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain${index}_out"]
    $iterm connect $net
  }
  scan::drive_out $index $net
}

# TOP CHAINS
set core_flops [scan::serpentine [scan::flops core_clk]]
set fabric_flops [scan::serpentine [scan::flops fab_clk]]
set count [llength $core_flops]
set all_flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_sdfrbpq_1]]
if {$count + [llength $fabric_flops] != $all_flops} {
  error "only [expr {$count + [llength $fabric_flops]}] of $all_flops scan flops belong to core_clk or fab_clk"
}
foreach index {16 17 18} {
  set run [expr {$index - 16}]
  scan::stitch $index [lrange $core_flops [expr {$run * $count / 3}] [expr {($run + 1) * $count / 3 - 1}]]
}
scan::stitch 19 $fabric_flops

# The port buffers take their supplies like every other cell.
global_connect
