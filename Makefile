include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= build
RTL = $(wildcard rtl/*.v)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: all synth floorplan place check-floorplan picture early clean-port
all: place

# PARTITION S4RX_PORT
PORT = $(BUILD)/s4rx_port
PORT_RTL = $(call design_files,designs/s4rx_port.json)
PORT_SDC = constraints/s4rx_port/func.sdc
PORT_NETLIST = $(PORT)/synth/s4rx_port.v
PORT_RESULTS = $(PORT)/results/ihp-sg13g2/s4rx_port/base
PORT_DEF = $(PORT)/s4rx_port.placed.def
PORT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
PORT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/s4rx_port/config.mk WORK_HOME=$(abspath $(PORT)) \
  PROJECT_ROOT=$(CURDIR) PORT_NETLIST=$(abspath $(PORT_NETLIST)) $(FLOW_TOOLS)
PORT_FLOORPLAN_FILES = flow/s4rx_port/config.mk flow/s4rx_port/outline.tcl flow/s4rx_port/layers.tcl \
  flow/s4rx_port/pins.tcl flow/s4rx_port/scan_swap.tcl flow/s4rx_port/macros.tcl flow/s4rx_port/cut_rows.tcl \
  flow/s4rx_port/pdn.tcl flow/s4rx_port/pdn_checks.tcl flow/common/grid.tcl flow/common/tracks.tcl \
  flow/common/checks.tcl
PORT_PLACE_FILES = flow/s4rx_port/padding.tcl flow/s4rx_port/capture.tcl flow/s4rx_port/scan_stitch.tcl \
  flow/s4rx_port/placed.tcl

synth: $(PORT_NETLIST)
floorplan: $(PORT_RESULTS)/2_floorplan.odb
place: $(PORT_DEF)
check-floorplan: $(PORT)/floorplan_check.rpt
picture: $(PORT)/s4rx_port.placed.png

$(PORT_NETLIST): $(PORT_RTL) $(PORT_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) s4rx_port $(abspath $(PORT_SDC)) $(abspath $(@D)) $(abspath $(PORT_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.rpt

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_NETLIST) $(PORT_SDC) $(PORT_FLOORPLAN_FILES)
	$(PORT_FLOW) do-yosys do-1_synth do-floorplan

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PORT_PLACE_FILES)
	$(PORT_FLOW) do-place

$(PORT_DEF): $(PORT_RESULTS)/3_place.odb
	cp $(PORT_RESULTS)/3_place.def $@
	head -3 $(PORT)/reports/ihp-sg13g2/s4rx_port/base/3_place_timing.rpt

$(PORT)/floorplan_check.rpt: $(PORT_DEF) scripts/check_floorplan.tcl flow/s4rx_port/config.mk
	CHECK_LEFS="$(PORT_LEFS)" CHECK_DEF=$< CHECK_CONFIG=flow/s4rx_port/config.mk \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { grep -v '^\[INFO' $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@

$(PORT)/s4rx_port.placed.png: $(PORT_DEF) flow/common/picture.tcl
	PICTURE_LEFS="$(PORT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/common/picture.tcl > $(PORT)/picture.log 2>&1

early: $(PORT_DEF)
	signoff run signoff/s4rx_port.toml --early $(PORT_DEF)

clean-port:
	rm -rf $(PORT)

-include flow/s4rx/s4rx.mk
