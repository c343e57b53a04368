include tools/equiv.mk

.PHONY: ci-place ci-equivalence ci-early-port ci-early-top ci-floorplan-check

PORT_REPORTS = $(PORT)/reports/ihp-sg13g2/s4rx_port/base
PORT_PLACED_NETLIST = $(PORT)/s4rx_port.placed.v
PORT_EQUIV_NETLIST = $(PORT)/s4rx_port.equiv.v
TOP_DEF = $(TOP)/s4rx.placed.def
TOP_CHECK = $(TOP)/floorplan_check.rpt
design_clocks = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(1)"))["clocks"]))')
views_exist = $(if $(filter-out $(wildcard $(PORT_ABSTRACT)),$(PORT_ABSTRACT)),,yes)

# Until the partition is routed, the top is placed on views written from its placed database.
CI_VIEW_STAGE = $(if $(wildcard $(PORT_RESULTS)/6_final.odb),6_final,3_place)

# A check whose tool or report is missing fails, so that nothing passes by being skipped.
require = for tool in $(1); do command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; done
present = for file in $(1); do test -s $$file || { echo "$$file is missing" >&2; exit 1; }; done
ROUTER = $(or $(PNR_EXE),router)

# PARTITION THROUGH PLACEMENT
# The placement hooks stop the flow on an unconstrained endpoint, a constraint that matches
# nothing, a macro that is loose, overlapping or off the core, and supply shapes that are cut off.
ci-place:
	@$(call require,python3 $(SYNTH_EXE) $(ROUTER))
	@$(MAKE) --no-print-directory place
	@$(call present,$(PORT_DEF) $(PORT_REPORTS)/3_check_setup.rpt $(PORT_REPORTS)/3_place_timing.rpt)
	@if grep -q '[^[:space:]]' $(PORT_REPORTS)/3_check_setup.rpt; then cat $(PORT_REPORTS)/3_check_setup.rpt; exit 1; fi

# EQUIVALENCE OF THE PLACED NETLIST
$(PORT_PLACED_NETLIST) $(PORT_EQUIV_NETLIST) &: $(PORT_DEF) tools/equiv_netlist.tcl
	EQUIV_DB=$(PORT_RESULTS)/3_place.odb EQUIV_NETLIST=$(PORT_PLACED_NETLIST) EQUIV_COPY=$(PORT_EQUIV_NETLIST) \
	  EQUIV_REMOVE=scan_out $(EQUIV_NETLIST) > $(PORT)/netlist.log 2>&1 || { tail -20 $(PORT)/netlist.log; exit 1; }

# Scan is compared in functional mode. The scan outputs, which the RTL ties low, are left out.
ci-equivalence:
	@$(call require,python3 tclsh realpath $(SYNTH_EXE) $(EQUIV_EXE) $(ROUTER))
	@$(MAKE) --no-print-directory $(PORT_EQUIV_NETLIST)
	EQUIV_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  EQUIV_CLOCKS="$(call design_clocks,designs/s4rx_port.json)" EQUIV_HOLD=scan_en=0 EQUIV_REMOVE=scan_out \
	  $(EQUIV) s4rx_port $(PORT)/equiv $(PORT_EQUIV_NETLIST) $(PORT)/synth/stages $(PORT_RTL)

# EARLY SIGN-OFF
ci-early-port:
	@$(call require,signoff)
	@$(MAKE) --no-print-directory place
	signoff run signoff/s4rx_port.toml --early $(PORT_DEF)
	@$(call present,build/signoff/s4rx_port.early/report.json)

# Without the partition's views the top is not placed, and its synthesized netlist is judged instead.
ci-early-top:
	@$(call require,signoff python3 $(SYNTH_EXE))
ifeq ($(views_exist),yes)
	@$(MAKE) --no-print-directory top-place PORT_VIEW_STAGE=$(CI_VIEW_STAGE)
	signoff run signoff/s4rx.toml --early $(TOP_DEF)
else
	@echo "The views of s4rx_port are missing, so the top's synthesized netlist is judged."
	@$(MAKE) --no-print-directory top-synth
	signoff run signoff/s4rx.toml --early $(TOP_NETLIST)
endif
	@$(call present,build/signoff/s4rx.early/report.json)

# FLOORPLAN AND SCAN TARGETS
$(TOP_CHECK): $(TOP_DEF) scripts/check_floorplan_top.tcl flow/s4rx/config.mk flow/common/grid.tcl
	CHECK_LEFS="$(TOP_LEFS)" CHECK_DEF=$< CHECK_CONFIG=flow/s4rx/config.mk \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan_top.tcl > $@.log 2>&1 \
	  || { grep -v '^\[INFO' $@.log; exit 1; }
	grep -v '^\[INFO' $@.log > $@

ci-floorplan-check:
	@$(call require,openroad python3 $(SYNTH_EXE) $(ROUTER))
	@$(MAKE) --no-print-directory check-floorplan
	@cat $(PORT)/floorplan_check.rpt
	@$(MAKE) --no-print-directory top-place PORT_VIEW_STAGE=$(CI_VIEW_STAGE) \
	  || { echo "The top could not be placed, so its floorplan is not checked." >&2; exit 1; }
	@$(MAKE) --no-print-directory $(TOP_CHECK) PORT_VIEW_STAGE=$(CI_VIEW_STAGE)
	@cat $(TOP_CHECK)
