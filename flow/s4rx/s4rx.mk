# S4RX TOP
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TOP = $(BUILD)/s4rx
TOP_RTL = $(wildcard rtl/*.v)
TOP_SDC = constraints/s4rx/func.sdc
TOP_NETLIST = $(TOP)/synth/s4rx.v
TOP_RESULTS = $(TOP)/results/ihp-sg13g2/s4rx/base
PORT_VIEWS ?= $(BUILD)/s4rx_port/views
PORT_ABSTRACT = $(PORT_VIEWS)/s4rx_port.lef $(PORT_VIEWS)/s4rx_port_slow.lib \
  $(PORT_VIEWS)/s4rx_port_fast.lib $(PORT_VIEWS)/s4rx_port_typ.lib
TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(PORT_VIEWS)/s4rx_port.lef
# The router applies a pin's antenna gate area only from the layer that the abstract names (Metal4), while
# sign-off's check applies it from the pin's own layer (Metal2) up, where one partition input read a ratio
# of 219 against 200. The layout reads a copy of the abstract with the gate area on every layer, so that its
# antenna repair sees those wires too.
PORT_FLOW_LEF = $(TOP)/s4rx_port.antenna.lef
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/s4rx/config.mk WORK_HOME=$(abspath $(TOP)) PROJECT_ROOT=$(CURDIR) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) PORT_VIEWS=$(abspath $(PORT_VIEWS)) PORT_FLOW_LEF=$(abspath $(PORT_FLOW_LEF)) \
  $(FLOW_TOOLS)
TOP_FLOORPLAN_HOOKS = flow/s4rx/config.mk flow/s4rx/wire_rc.tcl flow/s4rx/plan.tcl flow/s4rx/outline.tcl \
  flow/s4rx/layers.tcl flow/common/scan_swap.tcl flow/s4rx/macros.tcl flow/s4rx/pins.tcl flow/s4rx/rows.tcl \
  flow/s4rx/pdn.tcl flow/s4rx/pdn_checks.tcl flow/common/grid.tcl flow/common/tracks.tcl flow/common/checks.tcl
TOP_PLACE_HOOKS = flow/s4rx/padding.tcl flow/s4rx/capture.tcl flow/s4rx/scan_stitch.tcl flow/s4rx/placed.tcl
TOP_CTS_HOOKS = flow/s4rx/clock.tcl flow/s4rx/clock_built.tcl flow/s4rx/buffer_chains.tcl flow/s4rx/report_stage.tcl \
  flow/s4rx/arrivals.tcl flow/s4rx/strips.tcl flow/s4rx_port/clock_nets.tcl
TOP_ROUTE_HOOKS = tools/routed_repair.tcl flow/s4rx/layers.tcl flow/s4rx/before_global_route.tcl flow/s4rx/global_routed.tcl \
  flow/s4rx/strips.tcl \
  flow/s4rx/before_route.tcl flow/s4rx/report_stage.tcl flow/s4rx_port/clock_nets.tcl flow/s4rx_port/routed.tcl \
  tools/net_layers.tcl
TOP_FINAL_HOOKS = flow/s4rx/final.tcl flow/common/grid.tcl
TOP_REPORTS = $(TOP)/reports/ihp-sg13g2/s4rx/base

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-early top-picture clean-top
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/s4rx.placed.def
top-picture: $(TOP)/s4rx.placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP)/s4rx.final.def

# The partitions stay black boxes. A netlist that defines s4rx_port has taken them in and is refused.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_BLACKBOXES=s4rx_port $(SYNTH) s4rx $(abspath $(TOP_SDC)) $(abspath $(@D)) $(abspath $(TOP_RTL)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	if grep -q '^module s4rx_port\b' $@; then echo "$@ holds the partition" >&2; rm $@; exit 1; fi
	cat $(@D)/counts.rpt

$(PORT_FLOW_LEF): $(PORT_VIEWS)/s4rx_port.lef
	mkdir -p $(@D)
	sed 's/\(ANTENNAGATEAREA [0-9.]*\) LAYER [A-Za-z0-9]* ;/\1 ;/' $< > $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(PORT_ABSTRACT) $(PORT_FLOW_LEF) $(TOP_FLOORPLAN_HOOKS)
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) do-place

$(TOP)/s4rx.placed.def: $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.def $@
	head -3 $(TOP)/reports/ihp-sg13g2/s4rx/base/3_place_timing.rpt
	cat $(TOP)/reports/ihp-sg13g2/s4rx/base/3_regions.rpt

# The long stages run on eight threads.
$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.odb: THREADS = 8

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS)
	$(TOP_FLOW) do-cts
	head -4 $(TOP_REPORTS)/4_cts_summary.rpt
	grep 'core_clk over both levels' $(TOP_REPORTS)/4_cts_summary.rpt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_HOOKS)
	$(TOP_FLOW) do-route
	head -4 $(TOP_REPORTS)/5_1_grt_summary.rpt

# The merged GDS holds the partitions' own layouts under the top cell s4rx.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL_HOOKS) $(PORT_VIEWS)/s4rx_port.gds
	$(TOP_FLOW) do-finish do-gds
	head -4 $(TOP_REPORTS)/6_final_summary.rpt
	grep 'core_clk over both levels' $(TOP_REPORTS)/6_final_summary.rpt

$(TOP)/s4rx.final.def: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $@

top-early: $(TOP)/s4rx.placed.def
	signoff run signoff/s4rx.toml --early $<

$(TOP)/s4rx.placed.png: $(TOP)/s4rx.placed.def scripts/layout_picture.tcl
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1

clean-top:
	rm -rf $(TOP)

# LAYOUT PICTURES
# Drawn from the merged GDS and the final DEFs into the documents: the README's picture of the top
# and the plan's picture of the routed partition.
.PHONY: layout-pictures
PYTHON_EXE ?= /opt/eda/bin/python
layout-pictures: doc/images/s4rx_layout.png doc/images/s4rx_port_layout.png

doc/images/s4rx_layout.png: $(TOP_RESULTS)/6_final.odb scripts/layout_picture.py
	LAYOUT_GDS=$(TOP_RESULTS)/6_final.gds LAYOUT_DEF=$(TOP)/s4rx.final.def LAYOUT_PNG=$@ LAYOUT_WIDTH=1000 \
	  PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/layout_picture.py

doc/images/s4rx_port_layout.png: $(BUILD)/s4rx_port/results/ihp-sg13g2/s4rx_port/base/6_final.odb scripts/layout_picture.py
	LAYOUT_GDS=$(BUILD)/s4rx_port/results/ihp-sg13g2/s4rx_port/base/6_final.gds \
	  LAYOUT_DEF=$(BUILD)/s4rx_port/s4rx_port.final.def LAYOUT_PNG=$@ LAYOUT_WIDTH=450 \
	  PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) scripts/layout_picture.py

# PLACED INSTANCES
# Final instances of both levels by kind, fill left out, and their total over four partitions and the top.
.PHONY: instance-counts
instance-counts: $(TOP)/s4rx.final.def
	python3 scripts/instance_counts.py $(BUILD)/s4rx_port/s4rx_port.final.def $< | tee $(TOP)/instance_counts.rpt
