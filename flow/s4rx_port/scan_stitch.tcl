# SCAN CHAINS
# Four chains are stitched by location once the cells have places: the scan flops are walked in
# serpentine strips from south to north and cut into four runs of equal length. Chain i runs from
# scan_in[i] to scan_out[i].
set chains 4
set strip_height 30.24

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  lassign [$inst getLocation] x y
  set strip [expr {int($y / ($strip_height * 1000))}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend flops [list $strip $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Buffer between a port and the chain, placed at the pin so that the port has a driver or load of its own.
proc port_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  list [$box xMin] [expr {max([$box yMin], [$core yMin])}]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set members [lrange $flops $first [expr {($chain + 1) * [llength $flops] / $chains - 1}]]

  # chain input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  port_buffer $block $buffer_master "scan_in_buffer$chain" $in_net $previous {*}[port_location $in_port]

  # flops in order
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $q connect $previous
    }
  }

  # chain output: the port's own buffer takes the last Q in place of the constant
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set constant $out_net
    set out_net [odb::dbNet_create $block "scan_out${chain}_port"]
    $out_port disconnect
    $out_port connect $out_net
    port_buffer $block $buffer_master "scan_out_buffer$chain" $previous $out_net {*}[port_location $out_port]
  }

  # constant drivers that nothing reads any more
  if {$constant ne "NULL" && [llength [$constant getITerms]] + [llength [$constant getBTerms]] == 1} {
    set tie [[$constant getFirstOutput] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  utl::info FLW 6 "Chain $chain: [llength $members] flops."
}

# The port buffers take their supplies like every other cell.
global_connect
