# Hand-off views of the final database. No flow stage is a prerequisite, so a
# changed script or constraint never reroutes the block here, and every call
# writes the views afresh.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
HANDOFF_UNSIGNED ?= 0
HANDOFF_FINAL ?= $(BUILD)/final/$(DESIGN_NAME)
HANDOFF_SDC = $(sort $(wildcard constraints/$(DESIGN_NAME)_*.sdc))
HANDOFF_CORNERS = ss tt ff
HANDOFF_SPEF_CORNERS = ss ff
PNR_TIMER_SETTINGS ?=
upper = $(shell echo $(1) | tr a-z A-Z)
parasitics = $(HANDOFF_SIGNOFF)/parasitics/$(call upper,$(1)).spef
HANDOFF_VIEWS = $(addprefix $(DESIGN_NAME),.gds .lef .v _physical.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN_NAME)_$(corner).spef) $(notdir $(HANDOFF_SDC)) check.txt
export HANDOFF_DIR HANDOFF_SIGNOFF HANDOFF_FINAL

handoff: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/inputs.txt: FORCE
	@rm -rf $(HANDOFF_DIR)/work $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) manifest.txt)
	@mkdir -p $(HANDOFF_DIR)/work
	@for file in $(addprefix $(HANDOFF_FINAL),.odb .def .gds) $(foreach corner,$(HANDOFF_CORNERS),$(call parasitics,$(corner))) \
	  $(HANDOFF_SDC) $(PNR_TIMER_SETTINGS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@sha256sum $(addprefix $(HANDOFF_FINAL),.odb .def .gds) $(foreach corner,$(HANDOFF_CORNERS),$(call parasitics,$(corner))) > $@

$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.lef .v _physical.v) &: $(HANDOFF_DIR)/inputs.txt
	$(PNR_CMD) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/work/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/abstract.log; exit 1; }

# one session a corner, since with several corners loaded a fast view takes the slow delays
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/inputs.txt
	CORNERS=$* HANDOFF_FUNC_SDC=$(FUNC_SDC) PNR_TIMER_SETTINGS=$(PNR_TIMER_SETTINGS) \
	  $(PNR_CMD) flow/handoff_timing.tcl > $(HANDOFF_DIR)/work/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/timing_$*.log; exit 1; }

# flat port slacks of the final layout with sign-off's parasitics
$(HANDOFF_DIR)/work/flat_%.tsv: $(HANDOFF_DIR)/inputs.txt
	CHECK_STEP=flat CHECK_CORNER=$* CHECK_OUT=$(HANDOFF_DIR)/work/flat_$* CHECK_DEF=$(HANDOFF_FINAL).def \
	  CHECK_SPEF=$(call parasitics,$*) CHECK_SDC=$(FUNC_SDC) \
	  $(CHECK_SESSION) scripts/check_views.tcl > $(HANDOFF_DIR)/work/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/flat_$*.log; exit 1; }

$(HANDOFF_DIR)/check.txt: $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.lef .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/work/flat_$(corner).tsv)
	python3 scripts/check_views.py --top $(DESIGN_NAME) --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --layout $(HANDOFF_FINAL).def --floorplan flow/floorplan.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib \
	  --cells $(corner)=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(call upper,$(corner))_nldm_220122.lib.gz) \
	  --signal-layers M2 M3 M4 M5 M6 M7 --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9 \
	  --flat $(HANDOFF_DIR)/work --work $(HANDOFF_DIR)/work --timer "sta -no_init -no_splash -exit" > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# copies of the layout, the parasitics and the constraints, then the manifest
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/check.txt
	cp $(HANDOFF_FINAL).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),cp $(call parasitics,$(corner)) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef;)
	cp $(HANDOFF_SDC) $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --report $(HANDOFF_SIGNOFF)/report.json \
	  --layout $(HANDOFF_FINAL).def $(addprefix --judged ,$(HANDOFF_SDC)) --lanes $(LANES) \
	  --unsigned $(HANDOFF_UNSIGNED) $(HANDOFF_VIEWS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

