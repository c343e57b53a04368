# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
THREADS ?= 4

# Synthesis: script, top, constraints, output folder, sources.
SYNTH = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(THREADS) \
  $(SYNTH_EXE) $(abspath tools/synth.tcl)

# The layout flow runs laypnr in place of OpenROAD. Its tree builder takes the skew and clock slew
# bounds that the layout settings give (CTS_MAX_SKEW, CTS_MAX_SLEW) as options of its own.
FLOW_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  'CTS_TOOL_ARGS=-max_skew $$(CTS_MAX_SKEW) -max_slew $$(CTS_MAX_SLEW)' \
  NET_LAYERS_TCL=$(abspath tools/net_layers.tcl) ROUTED_REPAIR_TCL=$(abspath tools/routed_repair.tcl)

# Layout scripts outside the flow's stages, such as the partition views.
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(THREADS)
