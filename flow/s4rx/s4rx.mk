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
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/s4rx/config.mk WORK_HOME=$(abspath $(TOP)) PROJECT_ROOT=$(CURDIR) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) PORT_VIEWS=$(abspath $(PORT_VIEWS)) $(FLOW_TOOLS)
TOP_FLOORPLAN_HOOKS = flow/s4rx/config.mk flow/s4rx/plan.tcl flow/s4rx/outline.tcl flow/s4rx/layers.tcl flow/s4rx/scan_swap.tcl \
  flow/s4rx/macros.tcl flow/s4rx/pins.tcl flow/s4rx/rows.tcl flow/s4rx/pdn.tcl flow/s4rx/pdn_checks.tcl \
  flow/common/grid.tcl flow/common/tracks.tcl flow/common/checks.tcl
TOP_PLACE_HOOKS = flow/s4rx/padding.tcl flow/s4rx/capture.tcl flow/s4rx/scan_stitch.tcl flow/s4rx/placed.tcl

.PHONY: top-synth top-floorplan top-place top-early top-picture clean-top
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/s4rx.placed.def
top-picture: $(TOP)/s4rx.placed.png

# The partitions stay black boxes. A netlist that defines s4rx_port has taken them in and is refused.
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_BLACKBOXES=s4rx_port $(SYNTH) s4rx $(abspath $(TOP_SDC)) $(abspath $(@D)) $(abspath $(TOP_RTL)) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	if grep -q '^module s4rx_port\b' $@; then echo "$@ holds the partition" >&2; rm $@; exit 1; fi
	cat $(@D)/counts.rpt

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(PORT_ABSTRACT) $(TOP_FLOORPLAN_HOOKS)
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_FLOW) do-place

$(TOP)/s4rx.placed.def: $(TOP_RESULTS)/3_place.odb
	cp $(TOP_RESULTS)/3_place.def $@
	head -3 $(TOP)/reports/ihp-sg13g2/s4rx/base/3_place_timing.rpt
	cat $(TOP)/reports/ihp-sg13g2/s4rx/base/3_regions.rpt

top-early: $(TOP)/s4rx.placed.def
	signoff run signoff/s4rx.toml --early $<

$(TOP)/s4rx.placed.png: $(TOP)/s4rx.placed.def scripts/layout_picture.tcl
	LAYOUT_LEFS="$(TOP_LEFS)" LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl > $(TOP)/picture.log 2>&1

clean-top:
	rm -rf $(TOP)
