source $::env(PLATFORM_DIR)/setRC.tcl

# METAL5
# Extraction of the routed top gives Metal5 about 0.157 fF/um on plain nets and 0.134 fF/um on clock nets
# under their spacing rule, where the platform's table has 0.086. With the table's figure the clock
# branches to the top's registers, which run mostly on Metal5 along the band, came out 0.6 ns later once
# routed than the tree had balanced them for, while the short branches to the partitions hardly moved.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.45E-04
