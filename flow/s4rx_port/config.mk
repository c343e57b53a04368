# DESIGN
export DESIGN_NAME = s4rx_port
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(PORT_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/s4rx_port/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# LIBRARIES
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# FLOORPLAN
HOOKS = $(PROJECT_ROOT)/flow/s4rx_port
COMMON = $(PROJECT_ROOT)/flow/common
export PRE_FLOORPLAN_TCL = $(HOOKS)/outline.tcl
# The outline is the specification's (1,030.56 x 1,436.40 um), which the script derived from the netlist
# of commit 14bb6d1. It is frozen here, so that later netlists keep it, and the script only reports the
# utilization that they start at.
export DIE_AREA = 0 0 1030.56 1436.40
export CORE_AREA = 4.80 3.99 1025.76 1432.41
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/layers.tcl
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export SOUTH_BAND_UNITS = u_path.u_input.* u_path.u_alloc.* u_path.u_link.*
export NORTH_BAND_UNITS = u_path.u_cq.* u_path.u_reader.*
export INPUT_REGISTERS = u_path.u_input.i0_* u_path.u_input.u_data_gate.*
export ROOT_GATES = u_path.u_input_gate.u_cell u_path.u_alloc_gate.u_cell u_path.u_buffer_gate.u_cell \
  u_path.u_reader_gate.u_cell u_regs_gate.u_cell u_events_gate.u_cell
export TAPCELL_TCL = $(HOOKS)/cut_rows.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pdn_checks.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/capture.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/placed.tcl

# CLOCK TREE
# The flags are given in full, so that the leaves keep within the fanout limit of 8. The skew bound
# is the partition's 0.30 ns share less some room for routing, and the clock slew bound keeps the
# typical corner under 0.15 ns. CTS_TOOL_ARGS carries the bounds in the tree builder's own terms.
# The tree's nets get no non-default rule. Every net above the leaves may use only Metal4 and
# Metal5, and with double spacing there the router ran out of tracks among the root gates.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export CTS_MAX_SLEW = 0.20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none \
  $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(HOOKS)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/clock_built.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export CLOCK_PIN_ACCESS = 1.5
# The flow stops if rerouting leaves any such wire.
export CLOCK_ACCESS_STOP = 1
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/global_routed.tcl
# Hold is repaired once more on the routed design, to this margin in ns: an SRAM address pin read 0.02 ns
# worse at sign-off's fast corner, with its minimum RC, than on the layout's own extraction.
export ROUTED_HOLD_MARGIN = 0.05
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/before_route.tcl
export POST_DETAIL_ROUTE_TCL = $(HOOKS)/routed.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(HOOKS)/final.tcl
