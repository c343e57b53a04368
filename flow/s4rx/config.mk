# DESIGN
export DESIGN_NAME = s4rx
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/s4rx/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# LIBRARIES
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PORT_FLOW_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PORT_VIEWS)/s4rx_port.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PORT_VIEWS)/s4rx_port_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PORT_VIEWS)/s4rx_port_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PORT_VIEWS)/s4rx_port_typ.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# FLOORPLAN
HOOKS = $(PROJECT_ROOT)/flow/s4rx
COMMON = $(PROJECT_ROOT)/flow/common
export LAYER_PARASITICS_FILE = $(HOOKS)/wire_rc.tcl
export PRE_FLOORPLAN_TCL = $(HOOKS)/outline.tcl
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/layers.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins.tcl
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pdn_checks.tcl

# PLACEMENT
# The band starts below 20% full. A target of 45% keeps each unit's cells together instead of
# spreading them over the whole band.
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/capture.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/placed.tcl

# CLOCK TREE
# The flags are given in full, so that the leaves keep within the fanout limit of 8. The skew bound
# covers the tree's own spread, with the partitions' insertion from their timing views, and leaves the
# rest of the 0.7 ns to the spread inside the partitions.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
export CTS_MAX_SLEW = 0.20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(HOOKS)/clock.tcl
# ns by which the partitions' register windows are aimed later than the middle of the top's on the placement
# estimate; negative is earlier (see clock_built.tcl)
export TOP_TREE_ALLOWANCE = 0.0
export ROOT_GATES = u_stats_gate.u_cell u_access_gate.u_cell u_ahb_gate.u_cell u_band*.u_band_gate.u_cell
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/clock_built.tcl
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
# Wire below the clock layers counts as pin access within 1.5 um of a pin, as in the partition and in the
# rule check. A net whose wire reaches further is routed again with its neighbours. In the band the router
# still reaches a few clock pins along Metal2 or Metal3 from a via several um away, under crowded clock
# layers or a strap: the clock cell there is then moved a few sites at a time (CLOCK_ACCESS_NUDGES
# tries). Where that leaves such wire, the flow goes on and the rule check reports it as a miss.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CLOCK_ROUTING_LAYERS = Metal4-Metal5
export CLOCK_PIN_ACCESS = 1.5
export CLOCK_ACCESS_STOP = 0
export CLOCK_ACCESS_NUDGES = 8
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/before_global_route.tcl

# Timing is repaired behind the tree only. There the placement estimate came within 0.05 ns of the
# routed extraction, while the estimate on global routes read setup 0.5 ns worse and hold repair on it
# added 1,800 buffers that crowded the north strip.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/global_routed.tcl
# Hold is repaired once more on the routed design, to this margin in ns: the scan paths of the band read
# up to 0.10 ns worse at sign-off's fast corner, with its minimum RC, than on the layout's own extraction.
export ROUTED_HOLD_MARGIN = 0.14
# Scan-data pins below this hold slack on the routed extraction get a delay cell (routed.tcl).
export ROUTED_SCAN_HOLD = 0.10
# Nets are kept this share of their capacitance limit, in percent, below it on the routed extraction, since
# sign-off's slow corner takes 1.12 times that capacitance (routed.tcl).
export ROUTED_CAP_MARGIN = 15
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/before_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/s4rx_port/routed.tcl

# FINAL
export POST_FINAL_REPORT_TCL = $(HOOKS)/final.tcl
