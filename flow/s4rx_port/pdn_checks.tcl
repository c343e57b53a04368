source [file join [file dirname [info script]] ../common/grid.tcl]
source [file join [file dirname [info script]] ../common/checks.tcl]

# RESERVED METAL5 TRACKS
set removed [grid::remove_crowded_stacks]
utl::info FLW 5 "Removed $removed supply vias that crowded reserved tracks."
grid::block_reserved_tracks
set left [grid::reserved_conflicts]
if {[llength $left]} {
  error "[llength $left] Metal5 shapes still crowd reserved tracks, such as [lindex $left 0]"
}

# SUPPLIES AND MACROS
checks::supplies -floorplanning
checks::macros
