include tools/sim.mk

.PHONY: check-scan check-scan-port check-scan-top check-x check-x-port check-x-top check-idle-power check-probes

GATE_CHECKS ?= $(BUILD)/gate_checks
bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["bench"]["files"]))')
first_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')

# NETLISTS
# The partition's routed netlist serves alone and in every copy at the top. The top's own netlist is
# the routed one, or until then one written from its placed database. CHECK_PORT_NETLIST and
# CHECK_TOP_NETLIST take other netlists.
CHECK_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v
CHECK_TOP_NETLIST ?=
TOP_ROUTED = $(wildcard $(TOP_RESULTS)/6_final.v)
TOP_GATES = $(or $(CHECK_TOP_NETLIST),$(TOP_ROUTED),$(GATE_CHECKS)/s4rx.placed.v)

present_inputs = for file in $(1); do test -s $$file || { echo "$$file is missing" >&2; exit 1; }; done

define placed_top_netlist
if test -z "$(CHECK_TOP_NETLIST)$(TOP_ROUTED)"; then \
  $(call present_inputs,$(TOP_RESULTS)/3_place.odb); \
  echo "The top is not routed, so its netlist is written from $(TOP_RESULTS)/3_place.odb."; \
  NETLIST_DB=$(TOP_RESULTS)/3_place.odb NETLIST_OUT=$(GATE_CHECKS)/s4rx.placed.v $(PNR) scripts/write_netlist.tcl \
    > $(GATE_CHECKS)/s4rx.placed.log 2>&1 || { tail -5 $(GATE_CHECKS)/s4rx.placed.log; exit 1; }; \
fi
endef

# A run passes on its PASS line and no FAIL line. Its lines that match the pattern are shown first.
verdict = grep '$(3)' $(1); grep -q '^$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1)

# SCAN FLUSH
# The chains are traced in the netlist first, and their lengths and polarities go to the flush.
SCAN_FILES = scripts/scan_flush_check.sv
trace_chains = CHAINS_LEFS="$(PORT_LEFS)" CHAINS_LIBS="$(PORT_LIBS_slow)" CHAINS_NETLISTS="$(2)" CHAINS_TOP=$(3) \
  CHAINS_OUT=$(1) $(PNR) scripts/scan_chains.tcl > $(1).log 2>&1 \
    || { grep -v -e '^\[INFO' -e '^read ' -e 'generated-by' $(1).log | tail -5; exit 1; }; \
  grep 'flops,' $(1).log
chain_plusargs = $$(awk '{ printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3 }' $(1))

check-scan: check-scan-port check-scan-top

check-scan-port:
	@mkdir -p $(GATE_CHECKS)/scan
	@$(call present_inputs,$(CHECK_PORT_NETLIST))
	@echo "s4rx_port: $(CHECK_PORT_NETLIST)"
	@$(call trace_chains,$(GATE_CHECKS)/scan/port.chains,$(CHECK_PORT_NETLIST),s4rx_port)
	@$(SIM_GATES) $(CHECK_PORT_NETLIST) $(SCAN_FILES) scripts/scan_flush_port.sv $(call SIM_TOP,scan_flush_port) \
	  $(call chain_plusargs,$(GATE_CHECKS)/scan/port.chains) > $(GATE_CHECKS)/scan/port.log 2>&1 \
	  || { tail -5 $(GATE_CHECKS)/scan/port.log; exit 1; }
	@$(call verdict,$(GATE_CHECKS)/scan/port.log,SCAN,^chain\|SCAN)

check-scan-top:
	@mkdir -p $(GATE_CHECKS)/scan
	@$(placed_top_netlist)
	@$(call present_inputs,$(CHECK_PORT_NETLIST) $(TOP_GATES))
	@echo "s4rx: $(TOP_GATES) with $(CHECK_PORT_NETLIST)"
	@$(call trace_chains,$(GATE_CHECKS)/scan/top.chains,$(CHECK_PORT_NETLIST) $(TOP_GATES),s4rx)
	@$(SIM_GATES) $(CHECK_PORT_NETLIST) $(TOP_GATES) $(SCAN_FILES) scripts/scan_flush_top.sv \
	  $(call SIM_TOP,scan_flush_top) $(call chain_plusargs,$(GATE_CHECKS)/scan/top.chains) \
	  > $(GATE_CHECKS)/scan/top.log 2>&1 || { tail -5 $(GATE_CHECKS)/scan/top.log; exit 1; }
	@$(call verdict,$(GATE_CHECKS)/scan/top.log,SCAN,^chain\|SCAN)

# CONTROL OUTPUTS AFTER RESET
check-x: check-x-port check-x-top

check-x-port:
	@mkdir -p $(GATE_CHECKS)/x
	@$(call present_inputs,$(CHECK_PORT_NETLIST))
	@echo "s4rx_port: $(CHECK_PORT_NETLIST)"
	@$(SIM_GATES) $(CHECK_PORT_NETLIST) scripts/reset_x_watch.sv scripts/reset_x_port.sv $(call SIM_TOP,reset_x_port) \
	  > $(GATE_CHECKS)/x/port.log 2>&1 || { tail -5 $(GATE_CHECKS)/x/port.log; exit 1; }
	@$(call verdict,$(GATE_CHECKS)/x/port.log,RESET,known\|RESET)

check-x-top:
	@mkdir -p $(GATE_CHECKS)/x
	@$(placed_top_netlist)
	@$(call present_inputs,$(CHECK_PORT_NETLIST) $(TOP_GATES))
	@echo "s4rx: $(TOP_GATES) with $(CHECK_PORT_NETLIST)"
	@$(SIM_GATES) $(CHECK_PORT_NETLIST) $(TOP_GATES) scripts/reset_x_watch.sv scripts/reset_x_top.sv \
	  $(call SIM_TOP,reset_x_top) > $(GATE_CHECKS)/x/top.log 2>&1 || { tail -5 $(GATE_CHECKS)/x/top.log; exit 1; }
	@$(call verdict,$(GATE_CHECKS)/x/top.log,RESET,known\|RESET)

# PROBES INSIDE THE DESIGN
# The testbench runs on the RTL with its probes, which the sign-off's bench may not hold because they
# reach inside the design. The RTL takes the kit's clock gate and SRAM models, as the netlists do. A run
# passes on the simulator's exit status, its PASS line with no FAIL line, and a summary from the probe
# of every port. PROBE_RTL takes another copy of the RTL.
PROBE_DIR = $(BUILD)/probes
PROBE_RUNS = workload overflow backpressure idle_wake single_reuse
PROBE_RTL ?= $(call design_files,designs/s4rx.json)
PROBE_FILES = $(PROBE_RTL) tb/s4rx_probes_on.sv $(call bench_files,designs/s4rx.json)
PROBE_PERIOD = $(call first_period,designs/s4rx.json)

check-probes:
	@mkdir -p $(PROBE_DIR)
	@$(call present_inputs,$(PROBE_FILES))
	@status=0; \
	for run in $(PROBE_RUNS); do \
	  log=$(PROBE_DIR)/$$run.log; \
	  echo "$$run:"; \
	  $(SIM_GATES) $(PROBE_FILES) $(call SIM_TOP,s4rx_tb) +test=$$run +period_ns=$(PROBE_PERIOD) > $$log 2>&1 \
	    || { tail -5 $$log; status=1; continue; }; \
	  test $$(grep -c '^probe port [0-3]:' $$log) -eq 4 || { echo "$$log has no summary from every probe"; status=1; }; \
	  grep -m 3 'BENCH FAIL' $$log; \
	  { $(call verdict,$$log,BENCH,^probe port\|^BENCH PASS\|checks failed); } || status=1; \
	done; \
	exit $$status

# IDLE POWER
# The testbench's workload and idle runs drive the routed netlists, first whole for their windows
# and verdicts, then again for the activity inside the window. The top's activity needs the top routed;
# until then the partition is measured alone, as dut.u_port0 with the other copies also as netlists.
POWER_DIR = $(GATE_CHECKS)/power
POWER_LEVEL = $(if $(TOP_ROUTED),s4rx,s4rx_port)
POWER_BENCH = $(call bench_files,designs/s4rx.json)
POWER_PERIOD = $(call first_period,designs/s4rx.json)
POWER_RUN_FILES = $(if $(TOP_ROUTED),$(CHECK_PORT_NETLIST) $(TOP_ROUTED),\
  $(CHECK_PORT_NETLIST) rtl/s4rx.v $(call SIM_LIBRARY,rtl)) $(POWER_BENCH)
POWER_INSTANCE = $(if $(TOP_ROUTED),s4rx_tb.dut,s4rx_tb.dut.u_port0)
POWER_ENV = POWER_LEVEL="$(if $(TOP_ROUTED),s4rx with its four partitions,s4rx_port alone: dut.u_port0 under the top's testbench)" \
  POWER_TOP=$(POWER_LEVEL) POWER_LEFS="$(PORT_LEFS)" POWER_LIBS="$(PORT_LIBS_slow)" POWER_LIMIT=0.15 POWER_DIR=$(POWER_DIR) \
  POWER_NETLISTS="$(CHECK_PORT_NETLIST) $(TOP_ROUTED)" POWER_SCOPE=$(subst .,/,$(POWER_INSTANCE))
CHECK_PORT_SPEF ?= $(PORT_RESULTS)/6_final.spef
POWER_SPEF = $(if $(TOP_ROUTED),$(TOP_RESULTS)/6_final.spef \
  $(foreach port,0 1 2 3,u_port$(port)=$(CHECK_PORT_SPEF)),$(CHECK_PORT_SPEF))
POWER_SDC = $(if $(TOP_ROUTED),constraints/s4rx/func.sdc,constraints/s4rx_port/func.sdc)
POWER_IDLE_LOW = $(if $(TOP_ROUTED),phy0_valid phy1_valid phy2_valid phy3_valid ahb_htrans[1],phy_valid cfg_req)
POWER_IDLE_HIGH = $(if $(TOP_ROUTED),np0_ready np1_ready np2_ready np3_ready,np_ready)

# The bench run whole, then again up to the end of its window with the activity of that window.
# Arguments: run name, first and last figure of its window.
power_run = $(SIM_GATES) $(POWER_RUN_FILES) $(call SIM_TOP,s4rx_tb) +test=$(1) +period_ns=$(POWER_PERIOD) \
    > $(POWER_DIR)/$(1).log 2>&1 || { tail -5 $(POWER_DIR)/$(1).log; exit 1; }; \
  start=$$(sed -n 's/^FIGURE $(2) //p' $(POWER_DIR)/$(1).log); end=$$(sed -n 's/^FIGURE $(3) //p' $(POWER_DIR)/$(1).log); \
  test -n "$$start" -a -n "$$end" || { echo "$(POWER_DIR)/$(1).log has no window" >&2; exit 1; }; \
  echo "$(1): window from $$start to $$end ns"; \
  $(SIM_GATES) $(POWER_RUN_FILES) $(call SIM_TOP,s4rx_tb) +test=$(1) +period_ns=$(POWER_PERIOD) \
    $(call SIM_ACTIVITY,$(POWER_DIR)/$(1).saif,$(POWER_INSTANCE),$$start,$$end) > $(POWER_DIR)/$(1).activity.log 2>&1 \
    || $(call SIM_STOPPED,$(POWER_DIR)/$(1).saif) || { tail -5 $(POWER_DIR)/$(1).activity.log; exit 1; }

POWER_WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif
POWER_IDLE_SAIF ?= $(POWER_DIR)/idle.saif

check-idle-power:
	@mkdir -p $(POWER_DIR)
	@$(call present_inputs,$(CHECK_PORT_NETLIST) $(CHECK_PORT_SPEF) $(if $(TOP_ROUTED),$(TOP_RESULTS)/6_final.spef))
	@echo "$(POWER_LEVEL): $(CHECK_PORT_NETLIST) $(TOP_ROUTED)"
	@$(call power_run,workload,window_start_ns,window_end_ns)
	@$(call power_run,idle,idle_start_ns,idle_end_ns)
	@rm -f $(POWER_DIR)/idle_power.rpt
	@$(POWER_ENV) POWER_SDC=$(POWER_SDC) POWER_SPEF="$(POWER_SPEF)" POWER_IDLE_LOW="$(POWER_IDLE_LOW)" \
	  POWER_IDLE_HIGH="$(POWER_IDLE_HIGH)" \
	  POWER_WORKLOAD="$(POWER_DIR)/workload.log $(POWER_WORKLOAD_SAIF) window_start_ns window_end_ns" \
	  POWER_IDLE="$(POWER_DIR)/idle.log $(POWER_IDLE_SAIF) idle_start_ns idle_end_ns" \
	  $(PNR) scripts/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1; status=$$?; \
	  if test -s $(POWER_DIR)/idle_power.rpt; then cat $(POWER_DIR)/idle_power.rpt; \
	  else grep -v '^\[INFO' $(POWER_DIR)/idle_power.log | tail -5; fi; exit $$status

# IDLE POWER BY UNIT
# The idle run's cell power from the last check-idle-power, by unit and kind of cell, and the
# partition's clock buffers and registers by whether a clock gate stands above them.
.PHONY: power-breakdown
power-breakdown:
	@$(call present_inputs,$(POWER_DIR)/idle_cells.rpt $(CHECK_PORT_NETLIST) $(TOP_GATES))
	@python3 scripts/power_breakdown.py $(POWER_DIR)/idle_cells.rpt $(CHECK_PORT_NETLIST) $(TOP_GATES) \
	  | tee $(POWER_DIR)/idle_breakdown.rpt
