# Hand-off views of the final database. No flow stage is a prerequisite, so a
# changed script or constraint never reroutes the block here, and every call
# writes the views afresh.
HANDOFF_LEVEL = $(if $(LEVEL_CONFIG_$(LAYOUT)),$(LAYOUT_BUILD),$(BUILD))
# These three are exported to the scripts, so they are set with = and not ?=:
# make signoff's own make exports them for its default level, and with ?= a
# step of another level would take that level's folders from the environment.
# A value on the command line still overrides them.
HANDOFF_DIR = $(HANDOFF_LEVEL)/handoff
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)
HANDOFF_UNSIGNED ?= 0
HANDOFF_FINAL = $(LAYOUT_BUILD)/final/$(DESIGN_NAME)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode)))
PNR_TIMER_SETTINGS ?=

# timing views, one a mode and corner
HANDOFF_MODES = func shift
HANDOFF_CORNERS_func = ss tt ff
HANDOFF_CORNERS_shift = ss ff
HANDOFF_TIMING = $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS_$(mode))))
HANDOFF_CORNERS = $(sort $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS_$(mode))))
HANDOFF_SPEF_CORNERS = ss ff
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
mode_sdc = $(or $(LEVEL_SDC_$(LAYOUT)_$(call view_mode,$(1))),constraints/$(DESIGN_NAME)_$(call view_mode,$(1)).sdc)
upper = $(shell echo $(1) | tr a-z A-Z)
parasitics = $(HANDOFF_SIGNOFF)/parasitics/$(call upper,$(1)).spef

HANDOFF_VIEWS = $(addprefix $(DESIGN_NAME),.gds .lef .v _physical.v) \
  $(foreach view,$(HANDOFF_TIMING),$(DESIGN_NAME)_$(view).lib $(DESIGN_NAME)_$(view).sdc) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN_NAME)_$(corner).spef) check.txt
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

# One session a view, since with several corners loaded a fast view takes the
# slow delays. The model leaves its clock-to-output arcs underated, so the
# derates of the constraints are put on them afterwards.
$(HANDOFF_DIR)/work/$(DESIGN_NAME)_%_underated.lib: $(HANDOFF_DIR)/inputs.txt
	CORNERS=$(call view_corner,$*) HANDOFF_VIEW=$* HANDOFF_MODE_SDC=$(call mode_sdc,$*) \
	  PNR_TIMER_SETTINGS=$(PNR_TIMER_SETTINGS) $(PNR_CMD) flow/handoff_timing.tcl > $(HANDOFF_DIR)/work/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/timing_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_DIR)/work/$(DESIGN_NAME)_%_underated.lib
	python3 scripts/derate_liberty.py --constraints $(call mode_sdc,$*) $< $@

# flat port slacks of the final layout with sign-off's parasitics, and the
# constraints as the timer took them there
$(HANDOFF_DIR)/work/flat_%.tsv $(HANDOFF_DIR)/work/flat_%.sdc: $(HANDOFF_DIR)/inputs.txt
	CHECK_STEP=flat CHECK_CORNER=$(call view_corner,$*) CHECK_OUT=$(HANDOFF_DIR)/work/flat_$* CHECK_DEF=$(HANDOFF_FINAL).def \
	  CHECK_SPEF=$(call parasitics,$(call view_corner,$*)) CHECK_SDC=$(call mode_sdc,$*) \
	  $(CHECK_SESSION) scripts/check_views.tcl > $(HANDOFF_DIR)/work/flat_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/flat_$*.log; exit 1; }

# constraints that stand alone, with the reference registers of that reading
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DIR)/work/flat_%.sdc
	python3 scripts/standalone_sdc.py --constraints $(call mode_sdc,$*) --resolved $< --corner $(call view_corner,$*) --out $@

HANDOFF_CHECK_ARGS = --layout $(HANDOFF_FINAL).def --flat $(HANDOFF_DIR)/work --work $(HANDOFF_DIR)/work \
  --sdc-timer "$(CHECK_SESSION)" --timer "sta -no_init -no_splash -exit"
cells = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(call upper,$(call view_corner,$(1)))_nldm_220122.lib.gz

$(HANDOFF_DIR)/check.txt: $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME),.lef .v) \
  $(foreach view,$(HANDOFF_TIMING),$(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME)_$(view),.lib .sdc) $(HANDOFF_DIR)/work/flat_$(view).tsv)
	python3 scripts/check_views.py --top $(DESIGN_NAME) --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --floorplan flow/floorplan.tcl $(HANDOFF_PIN_SPANS_$(LAYOUT)) \
	  $(foreach view,$(HANDOFF_TIMING),--liberty $(view)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(view).lib \
	  --cells $(view)=$(call cells,$(view)) --sdc $(view)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(view).sdc) \
	  --signal-layers M2 M3 M4 M5 M6 M7 --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --supply-layers M8 M9 \
	  $(HANDOFF_CHECK_ARGS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# The standalone constraints check alone, on a file of one view against that
# view's reading in the last make handoff. It fails on the case given here.
HANDOFF_SDC_CASE ?= tests/cases/hsel_func_sources_helper.sdc
HANDOFF_SDC_VIEW ?= func_ss
check-handoff-sdc:
	python3 scripts/check_views.py --sdc $(HANDOFF_SDC_VIEW)=$(HANDOFF_SDC_CASE) $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_DIR)/case

# The same check on a copy of the shipped shift file without the case that
# holds the clock gates' test enables at 0: read alone it leaves the registers
# behind the gates untimed, and the check must fail on it for that.
HANDOFF_UNTIMED_CASE = $(HANDOFF_DIR)/case/$(DESIGN_NAME)_shift_ss_gates_at_1.sdc
check-handoff-untimed-case:
	@mkdir -p $(HANDOFF_DIR)/case
	python3 tests/cases/shift_sdc_gates_at_1.py $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_ss.sdc $(HANDOFF_UNTIMED_CASE)
	@if python3 scripts/check_views.py --sdc shift_ss=$(HANDOFF_UNTIMED_CASE) $(HANDOFF_CHECK_ARGS) --work $(HANDOFF_DIR)/case \
	  > $(HANDOFF_DIR)/case/untimed.txt 2>&1; then cat $(HANDOFF_DIR)/case/untimed.txt; \
	  echo "check-handoff-untimed-case: the view check passed the file"; exit 1; fi
	@cat $(HANDOFF_DIR)/case/untimed.txt
	@grep -q 'leaves [1-9][0-9]* registers untimed' $(HANDOFF_DIR)/case/untimed.txt \
	  || { echo "check-handoff-untimed-case: the view check failed, but not on untimed registers"; exit 1; }
	@echo "check-handoff-untimed-case: the shift file with the gates' test enables at 1 fails as it must"

# copies of the layout and the parasitics, then the manifest
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/check.txt
	cp $(HANDOFF_FINAL).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),cp $(call parasitics,$(corner)) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef;)
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) $(HANDOFF_MANIFEST_ARGS) \
	  --unsigned $(HANDOFF_UNSIGNED) $(HANDOFF_VIEWS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $@

HANDOFF_MANIFEST_ARGS = --report $(HANDOFF_SIGNOFF)/report.json --config $(SIGNOFF_CONFIG) \
  --define layout=$(notdir $(LAYOUT_BUILD)) --layout $(HANDOFF_FINAL).def \
  $(addprefix --judged ,$(HANDOFF_SDC)) --lanes $(LANES)

# The manifest's judgement alone, on the last sign-off report: it must pass on
# that report and refuse two bad cases, a report that judged another DEF at the
# layout's path and the [frozen] start given as the layout.
MANIFEST_CASES = $(HANDOFF_LEVEL)/manifest_cases
FROZEN_START = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("frozen", {}).get("start", ""))')
check-handoff-manifest:
	@mkdir -p $(MANIFEST_CASES)
	@python3 tests/cases/manifest_other_layout.py $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_FINAL).def \
	  $(MANIFEST_CASES)/other_layout.json
	@status=0; \
	python3 scripts/handoff_manifest.py --dir $(dir $(HANDOFF_FINAL)) $(HANDOFF_MANIFEST_ARGS) $(DESIGN_NAME).def \
	  > $(MANIFEST_CASES)/right.txt 2>&1 && echo "right report: passes" || { echo "right report: refused"; status=1; }; \
	python3 scripts/handoff_manifest.py --dir $(dir $(HANDOFF_FINAL)) $(HANDOFF_MANIFEST_ARGS) \
	  --report $(MANIFEST_CASES)/other_layout.json $(DESIGN_NAME).def > $(MANIFEST_CASES)/other.txt 2>&1 \
	  && { echo "report of another layout: passes"; status=1; } || echo "report of another layout: refused"; \
	if [ -n "$(FROZEN_START)" ]; then \
	  python3 scripts/handoff_manifest.py --dir $(dir $(HANDOFF_FINAL)) $(HANDOFF_MANIFEST_ARGS) \
	    --layout $(FROZEN_START) $(DESIGN_NAME).def > $(MANIFEST_CASES)/start.txt 2>&1 \
	    && { echo "frozen start as the layout: passes"; status=1; } || echo "frozen start as the layout: refused"; fi; \
	grep -h "^manifest:" $(MANIFEST_CASES)/*.txt; exit $$status

.PHONY: check-handoff-sdc check-handoff-untimed-case check-handoff-manifest
.SECONDARY: $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/work/flat_$(view).sdc $(HANDOFF_DIR)/work/$(DESIGN_NAME)_$(view)_underated.lib)
