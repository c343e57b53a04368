source [file join [file dirname [info script]] ../common/grid.tcl]
source [file join [file dirname [info script]] ../common/checks.tcl]

# RESERVED METAL5 TRACKS
grid::block_reserved_tracks
set crowding [grid::reserved_conflicts]
if {[llength $crowding]} {
  error "[llength $crowding] Metal5 shapes crowd reserved tracks, such as [lindex $crowding 0]"
}

# SUPPLIES AND MACROS
checks::supplies -floorplanning
checks::macros
