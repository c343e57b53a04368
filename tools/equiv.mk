# EQUIVALENCE
EQUIV_BUDGET ?= 900

# Layout database to netlist, and a copy without the ports that only the layout drives.
# Environment: EQUIV_DB, EQUIV_NETLIST, EQUIV_COPY, EQUIV_REMOVE.
EQUIV_NETLIST = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS) $(abspath tools/equiv_netlist.tcl)

# Proof of a netlist against the RTL: top, work folder, netlist, synthesis stages, sources.
# Environment: EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_HOLD (PORT=VALUE), EQUIV_REMOVE.
EQUIV = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
  tclsh $(abspath tools/equiv_job.tcl)
