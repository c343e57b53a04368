source [file join [file dirname [info script]] ../common/grid.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach the TopMetal1 straps, which are the partition's supply pins, through single
# stacks: one cut column keeps the Metal5 pad under 1 um long and so at the narrow spacing.
# Metal2 ties beside each strap join every rail to its neighbours of the same net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid::rail_width -followpins
add_pdn_stripe -grid core -layer Metal2 -width $grid::tie_width -pitch $grid::strap_pitch -starts_with POWER \
  -offset [expr {$grid::strap_offset + ($grid::strap_width + $grid::tie_width) / 2 + $grid::tie_gap}]
add_pdn_stripe -grid core -layer TopMetal1 -width $grid::strap_width -pitch $grid::strap_pitch -starts_with POWER \
  -offset $grid::strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal2}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# SRAM GRID
# Metal5 straps centred between reserved tracks cross the banks' Metal4 supply pins. Offsets
# give strap centres, and each bank's lower edge lies on a reserved track.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $grid::sram_strap_width -pitch $grid::sram_strap_pitch \
  -offset [expr {$grid::reserved_pitch / 2}] -spacing [expr {$grid::sram_strap_pitch / 2 - $grid::sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
