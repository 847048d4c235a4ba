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

include flow/handoff.mk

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
