# CLOCK ARRIVALS
# Arrival of core_clk at a pin, midway between early and late, as the port budgets count it.
proc clock_arrival {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc macro_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
  }
  return $names
}

# Clock pins of the registers, SRAMs left out.
proc register_clock_pins {} {
  set macros [macro_names]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { lappend pins $pin }
  }
  return $pins
}

# Clock pins of one SRAM that core_clk reaches.
proc sram_clock_pins {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == true"] {
    if {[clock_arrival slow $pin] ne ""} { lappend pins $pin }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
