# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
THREADS ?= 4

# Synthesis: script, top, constraints, output folder, sources.
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(THREADS) \
  $(SYNTH_EXE) $(abspath tools/synth.tcl)

# The layout flow runs the router in place of OpenROAD.
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
