# SIMULATION
# Gate-level runs take the kit's cell and SRAM models in four states, without their timing. Every
# register starts at X.
SIM_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_GATES = $(SIM_EXE) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps -nospecify \
  -DFUNCTIONAL $(SIM_CELL_MODELS)

# Top module of a run.
SIM_TOP = --top $(1)

# Modules that no listed file defines are taken from the files of their names in a folder.
SIM_LIBRARY = -y $(1) +libext+.v

# Switching activity of one instance as SAIF, over a window given in ns: file, instance path with
# dots, start, end. The simulator counts time in ps here. It stops at the window's end with exit
# status 1, and SIM_STOPPED tells that stop from a failure by the status file beside the activity.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) \
  --activity-from $$(awk -v t=$(3) 'BEGIN { printf "%.0f", t * 1000 }') \
  -timeout $$(awk -v t=$(4) 'BEGIN { printf "%.0f", t * 1000 }') --status $(1).status --status-ended
SIM_STOPPED = grep -q '^timeout ' $(1).status
