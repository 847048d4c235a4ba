# the lane count built is the top's default, so the bench and sign-off see the same design
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/hsel.sv)
BUILD = build/$(DESIGN_NAME)
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk
include $(sort $(wildcard tools/*.mk))
include flow/checks.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = constraints/hsel_func.sdc
LAYOUT_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk $(FUNC_SDC) tools/tools.mk

export LANES
export FLOW_DIR = flow
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
export SDC_FILE = $(FUNC_SDC)

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts route eco final gds handoff check-floorplan image versions FORCE
all: gds

# A stage is redone when the sha256 of its inputs changes, whatever the dates
# of the files: the checkout may be laid anew while build/ stays.
define stage_key
$(BUILD)/$(1)/inputs.sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3); echo "LANES=$(LANES)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,synth,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,))
$(eval $(call stage_key,floorplan,flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_SCRIPTS),$(BUILD)/synth/$(DESIGN_NAME).v))
$(eval $(call stage_key,place,flow/place.tcl $(LAYOUT_SCRIPTS),$(BUILD)/floorplan/inputs.sha256))
$(eval $(call stage_key,cts,flow/cts.tcl $(LAYOUT_SCRIPTS),$(BUILD)/place/inputs.sha256))
$(eval $(call stage_key,route,flow/route.tcl $(LAYOUT_SCRIPTS),$(BUILD)/cts/inputs.sha256))
$(eval $(call stage_key,eco,flow/eco.tcl $(LAYOUT_SCRIPTS),$(BUILD)/route/inputs.sha256))
$(eval $(call stage_key,final,flow/final.tcl $(LAYOUT_SCRIPTS),$(BUILD)/eco/inputs.sha256))
$(eval $(call stage_key,gds,flow/def2gds.py flow/config.mk,$(BUILD)/final/inputs.sha256))

# synthesis
synth: $(BUILD)/synth/$(DESIGN_NAME).v
$(BUILD)/synth/$(DESIGN_NAME).v: $(BUILD)/synth/inputs.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_CMD) $(@D) $(FUNC_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# layout stages, each from the database of the one before
floorplan: $(BUILD)/floorplan/$(DESIGN_NAME).odb
place: $(BUILD)/place/$(DESIGN_NAME).odb
cts: $(BUILD)/cts/$(DESIGN_NAME).odb
route: $(BUILD)/route/$(DESIGN_NAME).odb
eco: $(BUILD)/eco/$(DESIGN_NAME).odb
final: $(BUILD)/final/$(DESIGN_NAME).odb

$(BUILD)/floorplan/$(DESIGN_NAME).odb: $(BUILD)/floorplan/inputs.sha256 $(BUILD)/synth/$(DESIGN_NAME).v
$(BUILD)/place/$(DESIGN_NAME).odb: $(BUILD)/place/inputs.sha256 $(BUILD)/floorplan/$(DESIGN_NAME).odb
$(BUILD)/cts/$(DESIGN_NAME).odb: $(BUILD)/cts/inputs.sha256 $(BUILD)/place/$(DESIGN_NAME).odb
$(BUILD)/route/$(DESIGN_NAME).odb: $(BUILD)/route/inputs.sha256 $(BUILD)/cts/$(DESIGN_NAME).odb
$(BUILD)/eco/$(DESIGN_NAME).odb: $(BUILD)/eco/inputs.sha256 $(BUILD)/route/$(DESIGN_NAME).odb
$(BUILD)/final/$(DESIGN_NAME).odb: $(BUILD)/final/inputs.sha256 $(BUILD)/eco/$(DESIGN_NAME).odb

$(BUILD)/%/$(DESIGN_NAME).odb:
	@mkdir -p $(@D) $(REPORTS_DIR)
	$(PNR_CMD) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# GDS from the final DEF and the kit's cell layouts
gds: $(BUILD)/final/$(DESIGN_NAME).gds
$(BUILD)/final/$(DESIGN_NAME).gds: $(BUILD)/gds/inputs.sha256 $(BUILD)/final/$(DESIGN_NAME).odb
	klayout -zz -rd def_file=$(BUILD)/final/$(DESIGN_NAME).def -rd gds_file=$@ \
	  -r flow/def2gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }

# Hand-off views of the final database. No flow stage is a prerequisite, so a
# changed script or constraint never reroutes the block here, and every call
# writes the views afresh.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
HANDOFF_UNSIGNED ?= 0
HANDOFF_FINAL = $(BUILD)/final/$(DESIGN_NAME)
HANDOFF_SDC = $(sort $(wildcard constraints/$(DESIGN_NAME)_*.sdc))
HANDOFF_CORNERS = ss tt ff
HANDOFF_SPEF_CORNERS = ss ff
PNR_TIMER_SETTINGS ?=
upper = $(shell echo $(1) | tr a-z A-Z)
parasitics = $(HANDOFF_SIGNOFF)/parasitics/$(call upper,$(1)).spef
HANDOFF_VIEWS = $(addprefix $(DESIGN_NAME),.gds .lef .v _physical.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(DESIGN_NAME)_$(corner).spef) $(notdir $(HANDOFF_SDC)) check.txt
export HANDOFF_DIR HANDOFF_SIGNOFF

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

# floorplan targets on the placed design, or on a later stage
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE)/$(DESIGN_NAME).odb
	CHECK_DEF=$(BUILD)/$(CHECK_STAGE)/$(DESIGN_NAME).def openroad -exit -no_splash scripts/check_floorplan.tcl

# pictures of a stage from its DEF: the units with the macros, and the routing
IMAGE_STAGE ?= place
image: $(BUILD)/$(IMAGE_STAGE)/$(DESIGN_NAME).png
$(BUILD)/%/$(DESIGN_NAME).png: $(BUILD)/%/$(DESIGN_NAME).odb flow/image.tcl flow/image.py
	IMAGE_DEF=$(BUILD)/$*/$(DESIGN_NAME).def IMAGE_CELLS=$(BUILD)/$*/cells.tsv \
	  IMAGE_ROUTED=$(abspath $(BUILD)/$*/$(DESIGN_NAME)-routed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 flow/image.tcl > $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }
	IMAGE_CELLS=$(BUILD)/$*/cells.tsv IMAGE_FILE=$@ klayout -zz -r flow/image.py >> $(BUILD)/$*/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/image.log; exit 1; }

versions:
	@$(TOOL_VERSIONS_CMD)

FORCE:

# sign-off groups, each in a folder of its own
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8
.PHONY: ci signoff whole-signoff function-checks layout-checks early-check
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-check: $(BUILD)/place/$(DESIGN_NAME).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN_NAME).def --out build/signoff/early

layout-checks: $(BUILD)/final/$(DESIGN_NAME).odb
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,sdc,constrained,exceptions,slack \
	  -j $(SIGNOFF_JOBS) --out build/signoff/layout

# the whole sign-off, then the project's own checks
whole-signoff: $(BUILD)/final/$(DESIGN_NAME).gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --out build/signoff/$(DESIGN_NAME)

signoff: gds
	scripts/run_steps.sh whole-signoff equiv-final check-lane-clocks scan-shift xcheck model-check \
	  check-clocks check-insert-loops check-vt check-utilization "check-floorplan CHECK_STAGE=final"

# continuous integration: the function, the flow at full size through routing, and the netlist
ci:
	scripts/run_steps.sh function-checks model-check final early-check layout-checks \
	  "check-floorplan CHECK_STAGE=final" equiv-final check-lane-clocks scan-shift xcheck
