source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] buffer_chains.tcl]
source [file join [file dirname [info script]] arrivals.tcl]
source [file join [file dirname [info script]] strips.tcl]

# RESET BUFFER CHAINS
# Setup repair in placement strings buffers one after another on the core reset, 23 levels deep to the
# band stage of u_port3, though its recovery checks keep over 3 ns in hand. Buffer trees deeper than 8
# levels are taken out whole, and the net is buffered again for slew and load alone.
estimate_parasitics -placement
strip_buffer_chains 8

# STATIC TEST INPUT
# Repair leaves test_mode unbuffered, because the constraints hold it constant, but sign-off still judges
# the slew on its net, which runs from the south edge to the reset muxes at both ends of the band. The
# loads more than 500 um from the port get a buffer at their centre, and the port a buffer of its own.
set port_box [[lindex [[[ord::get_db_block] findBTerm test_mode] getBPins] 0] getBBox]
set far {}
set xs {}
set ys {}
foreach pin [get_pins -of_objects [get_nets test_mode] -filter "direction == input"] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  if {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin]) > 500000} {
    lappend far $pin
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
}
if {[llength $far]} {
  set centre [list [expr {[mean $xs] / 1000.0}] [expr {[mean $ys] / 1000.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $far -location $centre -buffer_name test_mode_far
}
insert_buffer -buffer_cell sg13g2_buf_4 -net test_mode -buffer_name test_mode_port

# CLOCK GATES AT THEIR REGISTERS
# The placer puts a clock gate between its enable logic and the clock net, which left the core access's
# root gate 900 um from its registers and their tree 0.4 ns late. Every gate moves to the middle of the
# registers that it clocks, the gates below the root gates first, and the legalizer finds it a site
# there.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
      lappend loads $inst {*}[clock_loads [[$inst findITerm GCLK] getNet]]
    } else {
      lappend loads $inst
    }
  }
  return $loads
}
proc move_to_loads {inst} {
  set xs {}
  set ys {}
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "clock gate [$inst getName] clocks nothing" }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
}
set inner 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
  set root 0
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern [$inst getName]]} { set root 1 }
  }
  if {$root} continue
  move_to_loads $inst
  incr inner
}
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set root 0
  foreach pattern $::env(ROOT_GATES) {
    if {[string match $pattern $name]} { set root 1 }
  }
  if {!$root} continue
  set xs {}
  set ys {}
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    lassign [$load getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "root gate $name clocks nothing" }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  incr moved
}
if {$moved != [llength $::env(ROOT_GATES)] + 3} {
  error "$moved root gates found for the patterns in ROOT_GATES"
}
utl::info FLW 27 "Moved $inner clock gates and $moved root gates to the middle of their registers."

# CLOCK CELLS OUT OF THE RAM STRIPS
# The band's nets across a RAM crowd Metal4 and Metal5 in its strip, and a clock net above the leaves that
# reached a cell in the capture rows took Metal2 and Metal3 there, away from its pins. So no cell that
# passes the clock on stands in a strip: a gate whose registers' middle lies in one goes to its nearer end,
# and while the tree is built the capture rows are closed to new cells, so that the tree's buffers stand
# at the ends too and only leaf nets run along the strips. The cells already in the capture rows are held
# in place meanwhile; the tree step opens the rows again.
set ::ram_strips [ram_strips]
set block [ord::get_db_block]
set out 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set strip [strip_at $::ram_strips [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![llength $strip]} continue
  $inst setLocation [strip_end_x $strip [$box xMin] [$box getDX] 2000] [$box yMin]
  incr out
}
set ::capture_closed [close_capture_rows $::ram_strips]
utl::info FLW 46 "Moved $out clock gates to the ends of the RAM strips; [llength [lindex $::capture_closed 1]] cells held in the capture rows while the tree is built."

repair_design
detailed_placement
