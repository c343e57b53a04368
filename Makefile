include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= build
RTL = $(wildcard rtl/*.v)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

.PHONY: all synth floorplan place cts route final views check-floorplan picture early clean-port
all: final views top-final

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
  flow/s4rx_port/pins.tcl flow/common/scan_swap.tcl flow/s4rx_port/macros.tcl flow/s4rx_port/cut_rows.tcl \
  flow/s4rx_port/pdn.tcl flow/s4rx_port/pdn_checks.tcl flow/common/grid.tcl flow/common/tracks.tcl \
  flow/common/checks.tcl
PORT_PLACE_FILES = flow/s4rx_port/padding.tcl flow/s4rx_port/capture.tcl flow/s4rx_port/scan_stitch.tcl \
  flow/s4rx_port/placed.tcl
PORT_CTS_FILES = flow/s4rx_port/clock.tcl flow/s4rx_port/clock_built.tcl flow/s4rx_port/report_stage.tcl \
  flow/s4rx_port/arrivals.tcl
PORT_ROUTE_FILES = tools/routed_repair.tcl flow/s4rx_port/layers.tcl flow/s4rx_port/before_global_route.tcl flow/s4rx_port/global_routed.tcl \
  flow/s4rx_port/before_route.tcl flow/s4rx_port/routed.tcl flow/s4rx_port/clock_nets.tcl flow/s4rx_port/padding.tcl \
  flow/s4rx_port/report_stage.tcl tools/net_layers.tcl
PORT_FINAL_FILES = flow/s4rx_port/final.tcl flow/s4rx_port/clock_nets.tcl flow/common/grid.tcl

synth: $(PORT_NETLIST)
floorplan: $(PORT_RESULTS)/2_floorplan.odb
place: $(PORT_DEF)
cts: $(PORT_RESULTS)/4_cts.odb
route: $(PORT_RESULTS)/5_route.odb
final: $(PORT)/s4rx_port.final.def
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

# The long stages run on eight threads.
$(PORT_RESULTS)/4_cts.odb $(PORT_RESULTS)/5_route.odb $(PORT_RESULTS)/6_final.odb: THREADS = 8

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_CTS_FILES)
	$(PORT_FLOW) do-cts
	head -4 $(PORT)/reports/ihp-sg13g2/s4rx_port/base/4_cts_summary.rpt
	tail -2 $(PORT)/reports/ihp-sg13g2/s4rx_port/base/4_cts_summary.rpt

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/4_cts.odb $(PORT_ROUTE_FILES)
	$(PORT_FLOW) do-route
	head -4 $(PORT)/reports/ihp-sg13g2/s4rx_port/base/5_1_grt_summary.rpt

$(PORT_RESULTS)/6_final.odb: $(PORT_RESULTS)/5_route.odb $(PORT_FINAL_FILES)
	$(PORT_FLOW) do-finish do-gds
	head -4 $(PORT)/reports/ihp-sg13g2/s4rx_port/base/6_final_summary.rpt

$(PORT)/s4rx_port.final.def: $(PORT_RESULTS)/6_final.odb
	cp $(PORT_RESULTS)/6_final.def $@

# VIEWS FOR THE TOP
# Each corner's Liberty is written in a session of its own, from the constraints without their
# driving cells. PORT_VIEW_STAGE = 3_place or 4_cts gives early views before routing. The routed
# views take the sign-off's extraction of each corner, the same that the hand-off models take.
PORT_VIEW_STAGE ?= 6_final
PORT_VIEWS = $(PORT)/views
PORT_VIEW_DB = $(PORT_RESULTS)/$(PORT_VIEW_STAGE).odb
PORT_VIEW_RUN = $(BUILD)/signoff/s4rx_port_views
VIEW_RC_slow = slow_1p08V_125C
VIEW_RC_typ = typ_1p20V_25C
VIEW_RC_fast = fast_1p32V_m40C
PORT_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PORT_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
PORT_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
PORT_VIEW_FILES = $(PORT_VIEWS)/s4rx_port.lef $(PORT_VIEWS)/s4rx_port.sdc \
  $(foreach corner,slow typ fast,$(PORT_VIEWS)/s4rx_port_$(corner).lib)
ifeq ($(PORT_VIEW_STAGE),6_final)
PORT_VIEW_FILES += $(PORT_VIEWS)/s4rx_port.gds $(PORT_VIEWS)/s4rx_port.v $(PORT_VIEWS)/s4rx_port.spef
endif

views: $(PORT_VIEW_FILES)

$(PORT_VIEWS)/s4rx_port.sdc: $(PORT_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

ifeq ($(PORT_VIEW_STAGE),6_final)
PORT_VIEW_PARASITICS = $(PORT_VIEW_RUN)/report.json
view_spef = VIEW_SPEF=$(PORT_VIEW_RUN)/parasitics/$(VIEW_RC_$(1)).spef
endif

# The sign-off's extraction alone, in a run folder of its own.
$(PORT_VIEW_RUN)/report.json: $(PORT)/s4rx_port.final.def $(PORT_RESULTS)/6_final.gds $(PORT_NETLIST)
	mkdir -p $(@D)
	signoff run signoff/s4rx_port.toml --only parasitics --out $(PORT_VIEW_RUN) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }
	$(foreach corner,slow typ fast,test -s $(PORT_VIEW_RUN)/parasitics/$(VIEW_RC_$(corner)).spef &&) true

$(PORT_VIEWS)/s4rx_port_%.lib: $(PORT_VIEW_DB) $(PORT_VIEWS)/s4rx_port.sdc flow/s4rx_port/views.tcl $(PORT_VIEW_PARASITICS)
	VIEW_LEFS="$(PORT_LEFS)" VIEW_LIBS="$(PORT_LIBS_$*)" VIEW_DB=$(PORT_VIEW_DB) VIEW_CORNER=$* \
	  VIEW_SDC=$(PORT_VIEWS)/s4rx_port.sdc VIEW_DIR=$(PORT_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) $(call view_spef,$*) \
	  $(PNR) flow/s4rx_port/views.tcl > $(PORT_VIEWS)/views_$*.log 2>&1 \
	  || { tail -20 $(PORT_VIEWS)/views_$*.log; exit 1; }

$(PORT_VIEWS)/s4rx_port.lef: $(PORT_VIEW_DB) flow/s4rx_port/abstract.tcl flow/common/grid.tcl
	mkdir -p $(@D)
	VIEW_LEFS="$(PORT_LEFS)" VIEW_DB=$(PORT_VIEW_DB) VIEW_DIR=$(PORT_VIEWS) \
	  $(PNR) flow/s4rx_port/abstract.tcl > $(PORT_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(PORT_VIEWS)/abstract.log; exit 1; }

$(PORT_VIEWS)/s4rx_port.gds: $(PORT_RESULTS)/6_final.odb
	cp $(PORT_RESULTS)/6_final.gds $@

$(PORT_VIEWS)/s4rx_port.v: $(PORT_RESULTS)/6_final.odb
	cp $(PORT_RESULTS)/6_final.v $@

$(PORT_VIEWS)/s4rx_port.spef: $(PORT_RESULTS)/6_final.odb
	cp $(PORT_RESULTS)/6_final.spef $@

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
-include flow/ci.mk
include model/model.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
include flow/handoff.mk

# SIGN-OFF
# Each level is judged whole, the partition first, since the top's run reads its verdict. The
# project's own checks follow; every step runs, and the target fails if any of them failed.
OWN_CHECKS = check-rules check-flat-timing check-clock-tree check-ir-sum check-scan check-x check-probes check-idle-power
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS = --record renews runs/signoff.csv from the runs, after a change that moves their figures.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-port signoff-top own-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-port || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-port: final views
	signoff run signoff/s4rx_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: top-final
	signoff run signoff/s4rx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)
