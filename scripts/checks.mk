# OWN SIGN-OFF CHECKS
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

CHECKS ?= $(BUILD)/checks
PORT_RUN ?= $(BUILD)/signoff/s4rx_port
TOP_RUN ?= $(BUILD)/signoff/s4rx
CHECK_PORT_DEF ?= $(BUILD)/s4rx_port/s4rx_port.final.def
CHECK_PORT_GDS ?= $(BUILD)/s4rx_port/results/ihp-sg13g2/s4rx_port/base/6_final.gds
CHECK_PORT_LEF ?= $(BUILD)/s4rx_port/views/s4rx_port.lef
CHECK_PORT_LIB ?= $(BUILD)/s4rx_port/views/s4rx_port_slow.lib
CHECK_TOP_DEF ?= $(BUILD)/s4rx/s4rx.final.def
CHECK_TOP_GDS ?= $(BUILD)/s4rx/results/ihp-sg13g2/s4rx/base/6_final.gds
CHECK_TOP_PLACED ?= $(BUILD)/s4rx/s4rx.placed.def
CHECK_INSTANCES = u_port0 u_port1 u_port2 u_port3

CHECK_CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_SPEF_slow = slow_1p08V_125C.spef         # the sign-off run's extraction at maximum RC
CHECK_SPEF_fast = fast_1p32V_m40C.spef         # and at minimum RC

.PHONY: own-checks check-rules check-rules-port check-rules-top check-flat-timing check-clock-tree check-ir-sum

own-checks: check-rules check-flat-timing check-clock-tree check-ir-sum

checks_present = for file in $(1); do test -s $$file || { echo "$$file is missing" >&2; exit 1; }; done
checks_quiet = grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' $(1)

# A sign-off run counts only for the layout that it judged, which its report lists by hash.
checks_current = test -s $(2) || { echo "$(2) is missing" >&2; exit 1; }; \
  hash=$$(sha256sum $(2) | cut -d' ' -f1); \
  grep -q "\"$$hash\"" $(1)/report.json 2>/dev/null || { echo "$(1) is not a finished sign-off run of $(2)" >&2; exit 1; }

# MANUFACTURABILITY RULES
# check_rules NAME DEF GDS SDC BLOCKS LEFS LIBS
define check_rules
	@$(call checks_present,$(2) $(3) $(4) $(6) $(7))
	@mkdir -p $(CHECKS)
	@RULES_LEFS="$(6)" RULES_LIBS="$(7)" RULES_DEF=$(2) RULES_SDC=$(4) RULES_BLOCKS="$(5)" \
	  $(PNR) scripts/check_rules.tcl > $(CHECKS)/$(1)_rules.log 2>&1; status=$$?; \
	  $(call checks_quiet,$(CHECKS)/$(1)_rules.log) > $(CHECKS)/$(1)_rules.rpt; \
	  echo >> $(CHECKS)/$(1)_rules.rpt; \
	  python3 scripts/check_top_metal2.py $(3) $(1) >> $(CHECKS)/$(1)_rules.rpt 2>&1 || status=1; \
	  cat $(CHECKS)/$(1)_rules.rpt; exit $$status
endef

check-rules: check-rules-port check-rules-top

check-rules-port:
	$(call check_rules,s4rx_port,$(CHECK_PORT_DEF),$(CHECK_PORT_GDS),constraints/s4rx_port/func.sdc,,\
	  $(CHECK_CELL_LEFS),$(CHECK_LIBS_slow))

check-rules-top:
	@test -s $(CHECK_TOP_DEF) || { echo "the top is not routed: $(CHECK_TOP_DEF) is missing" >&2; exit 1; }
	$(call check_rules,s4rx,$(CHECK_TOP_DEF),$(CHECK_TOP_GDS),constraints/s4rx/func.sdc,s4rx_port,\
	  $(CHECK_CELL_LEFS) $(CHECK_PORT_LEF),$(CHECK_LIBS_slow))

# FLAT TIMING
# Until the top is routed, its netlist and wires come from the placed DEF, and every session
# fails after reporting, because the top's tree is not built yet.
FLAT_STAGE = $(if $(wildcard $(CHECK_TOP_DEF)),routed,placed)
ifeq ($(FLAT_STAGE),routed)
FLAT_TOP_NETLIST = $(TOP_RUN)/layout/final.v
FLAT_TOP_SPEF_slow = $(TOP_RUN)/parasitics/$(CHECK_SPEF_slow)
FLAT_TOP_SPEF_fast = $(TOP_RUN)/parasitics/$(CHECK_SPEF_fast)
else
FLAT_TOP_NETLIST = $(CHECKS)/s4rx.placed.v
FLAT_TOP_SPEF_slow = $(CHECKS)/s4rx.placed.spef
FLAT_TOP_SPEF_fast = $(CHECKS)/s4rx.placed.spef
endif
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast

# flat_session MODE_CORNER: one timer session with one corner loaded, as the sign-off command times.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_session = ( rm -f $(CHECKS)/clock_latency_$(1).txt; \
  FLAT_TOP=s4rx FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_STAGE=$(FLAT_STAGE) \
  FLAT_LIBS="$(CHECK_LIBS_$(call flat_corner,$(1)))" FLAT_SDC=constraints/s4rx/$(call flat_mode,$(1)).sdc \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$(1))) \
  FLAT_BLOCK_NETLIST=$(PORT_RUN)/layout/final.v \
  FLAT_BLOCK_SPEF=$(PORT_RUN)/parasitics/$(CHECK_SPEF_$(call flat_corner,$(1))) \
  FLAT_BLOCK_INSTANCES="$(CHECK_INSTANCES)" $(if $(filter func_slow func_fast,$(1)),FLAT_LATENCY=$(CHECKS)/clock_latency_$(1).txt) \
  $(PNR) scripts/flat_timing.tcl > $(CHECKS)/flat_$(1).log 2>&1; code=$$?; \
  $(call checks_quiet,$(CHECKS)/flat_$(1).log) > $(CHECKS)/flat_$(1).rpt; \
  grep -q '^pass\|^FAIL' $(CHECKS)/flat_$(1).rpt || { tail -5 $(CHECKS)/flat_$(1).rpt; code=1; }; exit $$code )

flat_inputs = $(PORT_RUN)/layout/final.v $(FLAT_TOP_NETLIST) \
  $(foreach corner,slow fast,$(PORT_RUN)/parasitics/$(CHECK_SPEF_$(corner)) $(FLAT_TOP_SPEF_$(corner)))

.PHONY: flat-prepare
ifeq ($(FLAT_STAGE),routed)
flat-prepare:
	@$(call checks_current,$(PORT_RUN),$(CHECK_PORT_DEF))
	@$(call checks_current,$(TOP_RUN),$(CHECK_TOP_DEF))
	@$(call checks_present,$(flat_inputs))
	@mkdir -p $(CHECKS)
else
flat-prepare:
	@$(call checks_current,$(PORT_RUN),$(CHECK_PORT_DEF))
	@$(call checks_present,$(CHECK_TOP_PLACED) $(CHECK_PORT_LEF) $(CHECK_PORT_LIB))
	@mkdir -p $(CHECKS)
	@echo "The top is not routed, so it is timed from its placed DEF $(CHECK_TOP_PLACED)."
	@ESTIMATE_LEFS="$(CHECK_CELL_LEFS) $(CHECK_PORT_LEF)" ESTIMATE_LIBS="$(CHECK_LIBS_slow) $(CHECK_PORT_LIB)" \
	  ESTIMATE_DEF=$(CHECK_TOP_PLACED) ESTIMATE_NETLIST=$(FLAT_TOP_NETLIST) ESTIMATE_SPEF=$(FLAT_TOP_SPEF_slow) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) scripts/estimate_top.tcl > $(CHECKS)/s4rx.placed.log 2>&1 \
	  || { tail -20 $(CHECKS)/s4rx.placed.log; exit 1; }
	@$(call checks_present,$(flat_inputs))
endif

check-flat-timing: flat-prepare
	@status=0; \
	  $(foreach session,$(FLAT_SESSIONS),$(call flat_session,$(session)) || status=1; ) \
	  printf '%-12s %10s %10s %10s %10s\n' session setup_ns setup_tns hold_ns hold_tns; \
	  for session in $(FLAT_SESSIONS); do \
	    awk -v session=$$session 'BEGIN {s = t = h = u = "-"} /^setup_slack_ns/ {s = $$2} /^setup_tns_ns/ {t = $$2} \
	      /^hold_slack_ns/ {h = $$2} /^hold_tns_ns/ {u = $$2} END {printf "%-12s %10s %10s %10s %10s\n", session, s, t, h, u}' \
	      $(CHECKS)/flat_$$session.rpt; \
	  done; \
	  grep -h '^unannotated\|^unread_inputs\|^check_setup\|^pass\|^FAIL' $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat_$(session).rpt); \
	  exit $$status

# CLOCK TREE ACROSS BOTH LEVELS
# The latencies come from the functional session at the slow corner, which is run again here.
check-clock-tree: flat-prepare
	@$(call flat_session,func_slow) || grep '^FAIL' $(CHECKS)/flat_func_slow.rpt; \
	  tclsh scripts/check_clock_tree.tcl $(CHECKS)/clock_latency_func_slow.txt > $(CHECKS)/clock_tree.rpt; \
	  status=$$?; cat $(CHECKS)/clock_tree.rpt; exit $$status

# IR DROP OVER BOTH LEVELS
# CLOCK LATENCIES AT THE FAST CORNER
# A report for the integration notes, not a check: the limits are judged at the slow corner above, so the
# summary's own verdict on the corner is left out.
.PHONY: clock-report-fast
clock-report-fast: flat-prepare
	@$(call flat_session,func_fast) || grep '^FAIL' $(CHECKS)/flat_func_fast.rpt; \
	  tclsh scripts/check_clock_tree.tcl $(CHECKS)/clock_latency_func_fast.txt | grep -v '^clock_\|not func at slow' \
	  | tee $(CHECKS)/clock_tree_fast.rpt; test -s $(CHECKS)/clock_tree_fast.rpt

check-ir-sum:
	@$(call checks_current,$(PORT_RUN),$(CHECK_PORT_DEF))
	@$(call checks_current,$(TOP_RUN),$(CHECK_TOP_DEF))
	@mkdir -p $(CHECKS)
	@tclsh scripts/check_ir_sum.tcl $(PORT_RUN)/report.json $(TOP_RUN)/report.json > $(CHECKS)/ir_sum.rpt; \
	  status=$$?; cat $(CHECKS)/ir_sum.rpt; exit $$status
