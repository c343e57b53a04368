# HAND-OFF VIEWS
# Every view of both levels, from the final databases and the sign-off runs' extraction, which must
# be of the same layouts. The Liberty of each corner is written in a session of its own.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
PORT_HANDOFF = $(HANDOFF)/s4rx_port
TOP_HANDOFF = $(HANDOFF)/s4rx
HANDOFF_PORT_DB = $(PORT_RESULTS)/6_final.odb
HANDOFF_TOP_DB = $(TOP_RESULTS)/6_final.odb
HANDOFF_CORNERS = slow typ fast
HANDOFF_RC_slow = slow_1p08V_125C
HANDOFF_RC_typ = typ_1p20V_25C
HANDOFF_RC_fast = fast_1p32V_m40C
HANDOFF_TOP_LEFS = $(PORT_LEFS) $(PORT_HANDOFF)/s4rx_port.lef

handoff_level_files = $(addprefix $(1)/$(2),.gds .lef .v .pg.v _func.sdc _shift.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef)
PORT_HANDOFF_FILES = $(call handoff_level_files,$(PORT_HANDOFF),s4rx_port)
TOP_HANDOFF_FILES = $(call handoff_level_files,$(TOP_HANDOFF),s4rx)
HANDOFF_REPORTS = $(HANDOFF)/model_check.rpt $(HANDOFF)/readback.rpt
HANDOFF_DOCS = $(foreach level,s4rx_port s4rx,doc/handoff/$(level)_pins.csv doc/handoff/$(level)_tracks.txt \
  doc/images/$(level)_tracks.png)

handoff_run = $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

.PHONY: handoff handoff-current
handoff: $(PORT_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_REPORTS) $(HANDOFF_DOCS)
	cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(PORT_HANDOFF_FILES) $(TOP_HANDOFF_FILES) $(HANDOFF_REPORTS)); do \
	  printf '%-28s %12s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16); \
	done > manifest.txt
	cat $(HANDOFF)/manifest.txt

# The views rest on the sign-off runs' parasitics, which count only for the layouts that they judged.
handoff-current:
	@$(call checks_current,$(PORT_RUN),$(CHECK_PORT_DEF))
	@$(call checks_current,$(TOP_RUN),$(CHECK_TOP_DEF))
	@mkdir -p $(HANDOFF_WORK) $(PORT_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/maps

# LAYOUTS AND ABSTRACTS
$(PORT_HANDOFF)/s4rx_port.gds: $(HANDOFF_PORT_DB) | handoff-current
	cp $(PORT_RESULTS)/6_final.gds $@

$(TOP_HANDOFF)/s4rx.gds: $(HANDOFF_TOP_DB) | handoff-current
	cp $(TOP_RESULTS)/6_final.gds $@

# The partition's abstract is the one that the top was laid out and signed off with.
$(PORT_HANDOFF)/s4rx_port.lef: $(PORT_VIEWS)/s4rx_port.lef | handoff-current
	@test "$(PORT_VIEW_STAGE)" = 6_final || { echo "the partition's views are from $(PORT_VIEW_STAGE)" >&2; exit 1; }
	cp $< $@

$(TOP_HANDOFF)/s4rx.lef: $(HANDOFF_TOP_DB) $(PORT_HANDOFF)/s4rx_port.lef flow/s4rx/abstract.tcl flow/common/grid.tcl
	$(call handoff_run,VIEW_LEFS="$(HANDOFF_TOP_LEFS)" VIEW_DB=$(HANDOFF_TOP_DB) VIEW_DIR=$(TOP_HANDOFF) \
	  $(PNR) flow/s4rx/abstract.tcl,$(HANDOFF_WORK)/s4rx_abstract.log)

# NETLISTS
$(PORT_HANDOFF)/s4rx_port.v $(PORT_HANDOFF)/s4rx_port.pg.v &: $(HANDOFF_PORT_DB) scripts/handoff_netlist.tcl | handoff-current
	$(call handoff_run,NETLIST_DB=$(HANDOFF_PORT_DB) NETLIST_OUT=$(PORT_HANDOFF)/s4rx_port \
	  $(PNR) scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/s4rx_port_netlist.log)

# The top's netlists carry the partition's module ahead of their own.
$(TOP_HANDOFF)/s4rx.v $(TOP_HANDOFF)/s4rx.pg.v &: $(HANDOFF_TOP_DB) $(PORT_HANDOFF)/s4rx_port.v scripts/handoff_netlist.tcl
	$(call handoff_run,NETLIST_DB=$(HANDOFF_TOP_DB) NETLIST_OUT=$(HANDOFF_WORK)/s4rx_own \
	  $(PNR) scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/s4rx_netlist.log)
	cat $(PORT_HANDOFF)/s4rx_port.v $(HANDOFF_WORK)/s4rx_own.v > $(TOP_HANDOFF)/s4rx.v
	cat $(PORT_HANDOFF)/s4rx_port.pg.v $(HANDOFF_WORK)/s4rx_own.pg.v > $(TOP_HANDOFF)/s4rx.pg.v

# PARASITICS
define handoff_parasitics
$(PORT_HANDOFF)/s4rx_port_$(1).spef: $(PORT_RUN)/parasitics/$(HANDOFF_RC_$(1)).spef | handoff-current
	cp $$< $$@

$(TOP_HANDOFF)/s4rx_$(1).spef: $(TOP_RUN)/parasitics/$(HANDOFF_RC_$(1)).spef | handoff-current
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

# TIMING MODELS
$(HANDOFF_WORK)/%_model.sdc: constraints/%/func.sdc | handoff-current
	sed '/set_driving_cell/d' $< > $@

$(PORT_HANDOFF)/s4rx_port_%.lib: $(HANDOFF_PORT_DB) $(PORT_HANDOFF)/s4rx_port_%.spef $(HANDOFF_WORK)/s4rx_port_model.sdc \
  scripts/timing_model.tcl
	$(call handoff_run,VIEW_LEFS="$(PORT_LEFS)" VIEW_LIBS="$(PORT_LIBS_$*)" VIEW_DB=$(HANDOFF_PORT_DB) \
	  VIEW_SPEF=$(PORT_HANDOFF)/s4rx_port_$*.spef VIEW_SDC=$(HANDOFF_WORK)/s4rx_port_model.sdc VIEW_CORNER=$* \
	  VIEW_NAME=s4rx_port VIEW_DIR=$(PORT_HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) scripts/timing_model.tcl,$(HANDOFF_WORK)/s4rx_port_model_$*.log)
	mv $(PORT_HANDOFF)/s4rx_port_$*.paths $(HANDOFF_WORK)

$(TOP_HANDOFF)/s4rx_%.lib: $(HANDOFF_TOP_DB) $(TOP_HANDOFF)/s4rx_%.spef $(PORT_HANDOFF)/s4rx_port_%.lib \
  $(PORT_HANDOFF)/s4rx_port.lef $(HANDOFF_WORK)/s4rx_model.sdc scripts/timing_model.tcl
	$(call handoff_run,VIEW_LEFS="$(HANDOFF_TOP_LEFS)" VIEW_LIBS="$(PORT_LIBS_$*) $(PORT_HANDOFF)/s4rx_port_$*.lib" \
	  VIEW_DB=$(HANDOFF_TOP_DB) VIEW_SPEF=$(TOP_HANDOFF)/s4rx_$*.spef VIEW_SDC=$(HANDOFF_WORK)/s4rx_model.sdc \
	  VIEW_CORNER=$* VIEW_NAME=s4rx VIEW_DIR=$(TOP_HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) scripts/timing_model.tcl,$(HANDOFF_WORK)/s4rx_model_$*.log)
	mv $(TOP_HANDOFF)/s4rx_$*.paths $(HANDOFF_WORK)

# CONSTRAINTS
# Written from the routed layouts at the slow corner, with the driving cells and the register that
# each budget counts from.
$(PORT_HANDOFF)/s4rx_port_%.sdc: constraints/s4rx_port/%.sdc $(HANDOFF_PORT_DB) $(PORT_HANDOFF)/s4rx_port_slow.spef \
  scripts/handoff_sdc.tcl
	$(call handoff_run,SDC_LEFS="$(PORT_LEFS)" SDC_LIBS="$(PORT_LIBS_slow)" SDC_DB=$(HANDOFF_PORT_DB) \
	  SDC_SPEF=$(PORT_HANDOFF)/s4rx_port_slow.spef SDC_SOURCE=$< SDC_OUT=$@ \
	  $(PNR) scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/s4rx_port_sdc_$*.log)

$(TOP_HANDOFF)/s4rx_%.sdc: constraints/s4rx/%.sdc $(HANDOFF_TOP_DB) $(TOP_HANDOFF)/s4rx_slow.spef \
  $(PORT_HANDOFF)/s4rx_port_slow.lib $(PORT_HANDOFF)/s4rx_port.lef scripts/handoff_sdc.tcl
	$(call handoff_run,SDC_LEFS="$(HANDOFF_TOP_LEFS)" SDC_LIBS="$(PORT_LIBS_slow) $(PORT_HANDOFF)/s4rx_port_slow.lib" \
	  SDC_DB=$(HANDOFF_TOP_DB) SDC_SPEF=$(TOP_HANDOFF)/s4rx_slow.spef SDC_SOURCE=$< SDC_OUT=$@ \
	  $(PNR) scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/s4rx_sdc_$*.log)

# MODEL AGAINST FLAT TIMING
# The hand-off netlists and parasitics timed flat, and the top's model in a wrapper, under the same
# constraints with every port budget at zero, at the slow and fast corners.
HANDOFF_CHECK_CORNERS = slow fast

$(HANDOFF_WORK)/model_check_flat_%.txt: $(TOP_HANDOFF)/s4rx.v $(TOP_HANDOFF)/s4rx_%.spef $(PORT_HANDOFF)/s4rx_port_%.spef \
  scripts/model_check.tcl
	$(call handoff_run,MODEL_CHECK_SIDE=flat MODEL_CHECK_CORNER=$* MODEL_CHECK_LIBS="$(PORT_LIBS_$*)" \
	  MODEL_CHECK_NETLIST=$(TOP_HANDOFF)/s4rx.v MODEL_CHECK_TOP_SPEF=$(TOP_HANDOFF)/s4rx_$*.spef \
	  MODEL_CHECK_BLOCK_SPEF=$(PORT_HANDOFF)/s4rx_port_$*.spef MODEL_CHECK_BLOCK_INSTANCES="$(CHECK_INSTANCES)" \
	  MODEL_CHECK_DIR=$(HANDOFF_WORK) $(PNR) scripts/model_check.tcl,$(HANDOFF_WORK)/model_check_flat_$*.log)

$(HANDOFF_WORK)/model_check_model_%.txt: $(TOP_HANDOFF)/s4rx.v $(TOP_HANDOFF)/s4rx_%.lib scripts/model_check.tcl
	$(call handoff_run,MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=$* \
	  MODEL_CHECK_LIBS="$(PORT_LIBS_$*) $(TOP_HANDOFF)/s4rx_$*.lib" MODEL_CHECK_NETLIST=$(TOP_HANDOFF)/s4rx.v \
	  MODEL_CHECK_DIR=$(HANDOFF_WORK) $(PNR) scripts/model_check.tcl,$(HANDOFF_WORK)/model_check_model_$*.log)

# A report is kept only when the check passes, so that a failure is not taken as done on the next run.
$(HANDOFF)/model_check.rpt: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_WORK)/model_check_flat_$(corner).txt \
  $(HANDOFF_WORK)/model_check_model_$(corner).txt) scripts/model_compare.tcl
	@tclsh scripts/model_compare.tcl $(filter %.txt,$^) > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# READ-BACK
$(HANDOFF)/readback.rpt: $(TOP_HANDOFF)/s4rx.lef flow/s4rx/readback.tcl flow/common/grid.tcl
	@mkdir -p $(HANDOFF_WORK)/readback
	@READBACK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $<" READBACK_DIR=$(HANDOFF_WORK)/readback \
	  $(PNR) flow/s4rx/readback.tcl > $(HANDOFF_WORK)/readback/readback.log 2>&1; status=$$?; \
	  { cat $(HANDOFF_WORK)/readback/readback.rpt; echo; echo "warnings of the session:"; \
	    grep -o '^\[WARNING [A-Z]*-[0-9]*\]' $(HANDOFF_WORK)/readback/readback.log | sort | uniq -c; } > $@.new; \
	  cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# PIN ORDER AND RESERVED-TRACK MAP
# Generated into the documents, which keep them under version control.
$(HANDOFF)/maps/s4rx_port_pins.csv $(HANDOFF)/maps/s4rx_port_tracks.txt &: $(HANDOFF_PORT_DB) scripts/handoff_maps.tcl \
  flow/common/grid.tcl | handoff-current
	$(call handoff_run,MAP_LEFS="$(PORT_LEFS)" MAP_DB=$(HANDOFF_PORT_DB) MAP_LEVEL=s4rx_port MAP_DIR=$(HANDOFF)/maps \
	  $(PNR) scripts/handoff_maps.tcl,$(HANDOFF_WORK)/s4rx_port_maps.log)

$(HANDOFF)/maps/s4rx_pins.csv $(HANDOFF)/maps/s4rx_tracks.txt &: $(HANDOFF_TOP_DB) $(PORT_HANDOFF)/s4rx_port.lef \
  scripts/handoff_maps.tcl flow/common/grid.tcl
	$(call handoff_run,MAP_LEFS="$(HANDOFF_TOP_LEFS)" MAP_DB=$(HANDOFF_TOP_DB) MAP_LEVEL=s4rx MAP_DIR=$(HANDOFF)/maps \
	  $(PNR) scripts/handoff_maps.tcl,$(HANDOFF_WORK)/s4rx_maps.log)

$(HANDOFF)/maps/s4rx_port_tracks.png: $(PORT)/s4rx_port.final.def scripts/track_picture.tcl | handoff-current
	$(call handoff_run,PICTURE_LEFS="$(PORT_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/track_picture.tcl,$(HANDOFF_WORK)/s4rx_port_picture.log)

$(HANDOFF)/maps/s4rx_tracks.png: $(TOP)/s4rx.final.def $(PORT_HANDOFF)/s4rx_port.lef scripts/track_picture.tcl
	$(call handoff_run,PICTURE_LEFS="$(HANDOFF_TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/track_picture.tcl,$(HANDOFF_WORK)/s4rx_picture.log)

doc/handoff/%: $(HANDOFF)/maps/%
	@mkdir -p $(@D)
	cp $< $@

doc/images/%_tracks.png: $(HANDOFF)/maps/%_tracks.png
	cp $< $@
