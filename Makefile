# the lane count built is the top's default, so the bench and sign-off see the same design
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/hsel.sv)
BUILD = build/$(DESIGN_NAME)
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

# The layout that the checks and sign-off judge: release 1.1's with the change
# made in metal (eco, the release), the flow's own from the RTL (flow), or
# another level's, by the name of its build folder (hsel_1200 for the 1200
# grade), with that level's synthesis and constraints.
LAYOUT ?= eco
ECO_BUILD = build/$(DESIGN_NAME)_metal
LAYOUT_BUILD = $(if $(filter eco,$(LAYOUT)),$(ECO_BUILD),$(if $(filter flow,$(LAYOUT)),$(BUILD),build/$(LAYOUT)))
LAYOUT_SYNTH = $(if $(filter eco flow,$(LAYOUT)),$(BUILD),$(LAYOUT_BUILD))/synth
LAYOUT_SDC = $(or $(LEVEL_SDC_$(LAYOUT)),$(FUNC_SDC))

# Another level has its own sign-off configuration and design description,
# and the checks of its layout keep their work in its build folder.
LEVEL_CONFIG_hsel_1200 = signoff/hsel_1200.toml
LEVEL_DESIGN_hsel_1200 = designs/hsel_1200.json
# The compact's two stand here too, ahead of the hand-off's rules, whose target
# names take the level's folder when the makefile is read.
LEVEL_CONFIG_hsel_compact = signoff/hsel_compact.toml
LEVEL_DESIGN_hsel_compact = designs/hsel_compact.json
LEVEL_DESIGN = $(or $(LEVEL_DESIGN_$(LAYOUT)),design.json)
LEVEL_WORK = $(if $(filter eco flow,$(LAYOUT)),build,$(LAYOUT_BUILD))
SIGNOFF_OUT = build/signoff/$(if $(LEVEL_CONFIG_$(LAYOUT)),$(LAYOUT),$(DESIGN_NAME))
EQUIV_SYNTH = $(LAYOUT_SYNTH)
EQUIV_WORK = $(or $(realpath build),$(error no build folder))/$(notdir $(patsubst %/synth,%,$(LAYOUT_SYNTH)))
EQUIV_DIR = $(EQUIV_WORK)/equiv
EQUIV_FINAL_DIR = $(EQUIV_WORK)/equiv_final
XCHECK_DESIGN = $(LEVEL_DESIGN)
XCHECK_BUILD = $(LEVEL_WORK)/xcheck
SCAN_BUILD = $(LEVEL_WORK)/scan
LANE_CLOCKS_DESIGN = $(LEVEL_DESIGN)
LANE_CLOCKS_BUILD = $(LEVEL_WORK)/lane_clocks
# A layout changed in metal alone lists the spare cells that it took, and the
# checks of such a layout fail without that list.
SPARES_USED = $(if $(filter %_metal,$(LAYOUT_BUILD))$(wildcard $(LAYOUT_BUILD)/metal),$(LAYOUT_BUILD)/metal/spares_used.tsv)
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
$(or $(4),$(BUILD))/$(1)/inputs.sha256: $(3) FORCE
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

# Release 1.1, rebuilt from its own commit by its own flow (which rebuilds
# release 1.0 from that one's commit in turn), is the start of the release 1.2
# layout. Its tree is laid out again only when the commit changes, and its own
# stage keys decide what it reruns.
BASE_COMMIT = 89770cb
BASE_DIR = build/release-1.1
BASE_FINAL = $(BASE_DIR)/build/$(DESIGN_NAME)_eco/final/$(DESIGN_NAME)
BASE_FLOORPLAN = $(BASE_DIR)/build/base/build/$(DESIGN_NAME)/floorplan/$(DESIGN_NAME).def
RELEASE_1_0_FINAL = $(BASE_DIR)/build/base/build/$(DESIGN_NAME)/final/$(DESIGN_NAME)
GIT_DIR_ABS := $(shell git rev-parse --absolute-git-dir)
.PHONY: base
base: $(BASE_DIR)/commit.txt
	GIT_DIR=$(GIT_DIR_ABS) $(MAKE) -C $(BASE_DIR) eco-layout

$(BASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify $(BASE_COMMIT)^{commit} > $@.new
	@if ! cmp -s $@.new $@; then \
	  find $(BASE_DIR) -mindepth 1 -maxdepth 1 ! -name build ! -name commit.txt.new -exec rm -rf {} +; \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR); \
	  mv $@.new $@; \
	else rm $@.new; fi

# Release 1.2 is release 1.1's routed layout with the change made of its spare
# cells: only wires and vias change, then the final stage runs as in the flow.
ECO_FINAL = $(ECO_BUILD)/final/$(DESIGN_NAME)
$(eval $(call stage_key,metal,flow/metal.tcl $(LAYOUT_SCRIPTS),$(BASE_DIR)/commit.txt,$(ECO_BUILD)))
$(eval $(call stage_key,final,flow/final.tcl $(LAYOUT_SCRIPTS),$(ECO_BUILD)/metal/inputs.sha256,$(ECO_BUILD)))
$(eval $(call stage_key,gds,flow/def2gds.py flow/config.mk,$(ECO_BUILD)/final/inputs.sha256,$(ECO_BUILD)))

$(ECO_BUILD)/metal/$(DESIGN_NAME).odb: $(ECO_BUILD)/metal/inputs.sha256 | base
$(ECO_BUILD)/final/$(DESIGN_NAME).odb: $(ECO_BUILD)/final/inputs.sha256 $(ECO_BUILD)/metal/$(DESIGN_NAME).odb

$(ECO_BUILD)/%/$(DESIGN_NAME).odb:
	@mkdir -p $(@D) $(ECO_BUILD)/reports
	RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports METAL_START=$(BASE_FINAL).odb FINAL_START=metal \
	  $(PNR_CMD) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# The spare cells' table of the integration notes, from the judged layout as
# built. A layout changed in metal alone keeps the spares of the ECO'd layout
# where it has no list of its own, and the table stops on any spare that moved.
SPARES_LIST = $(firstword $(wildcard $(LAYOUT_BUILD)/reports/spares.tsv) $(BASE_DIR)/build/$(DESIGN_NAME)_eco/reports/spares.tsv)
SPARES_LAYOUT_ECO = the release 1.1 layout, made by ECO on release 1.0
SPARES_LAYOUT_METAL = the release 1.2 layout, changed in metal alone from release 1.1
SPARES_LAYOUT_hsel_1200 = the 1200 grade's layout
SPARES_LAYOUT = $(or $(SPARES_LAYOUT_$(LAYOUT)),$(if $(SPARES_USED),$(SPARES_LAYOUT_METAL),$(SPARES_LAYOUT_ECO)))
SPARES_DOC = $(if $(SPARES_LAYOUT_$(LAYOUT)),doc/spares_$(subst hsel_,,$(LAYOUT)).rst,doc/spares.rst)
SPARES_PLACEMENT = $(if $(SPARES_LAYOUT_$(LAYOUT)),nearest,median)
SPARES_LEF = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(memory).lef)
.PHONY: spares-table
spares-table: $(LAYOUT_BUILD)/final/$(DESIGN_NAME).def $(SPARES_LIST)
	python3 scripts/spares_table.py $(SPARES_LIST) --def $(LAYOUT_BUILD)/final/$(DESIGN_NAME).def \
	  --lef $(SPARES_LEF) $(if $(SPARES_USED),--used $(SPARES_USED)) --layout "$(SPARES_LAYOUT)" \
	  --placement $(SPARES_PLACEMENT) --out $(SPARES_DOC)

# the shapes that the change added and removed, by layer and island
eco-layout: $(ECO_FINAL).gds $(ECO_BUILD)/reports/metal/layers.rpt
$(ECO_BUILD)/reports/metal/layers.rpt: $(ECO_FINAL).odb scripts/metal_diff.py
	python3 scripts/metal_diff.py $(BASE_FINAL).def $(ECO_FINAL).def --used $(ECO_BUILD)/metal/spares_used.tsv --out $@

$(ECO_FINAL).gds: $(ECO_BUILD)/gds/inputs.sha256 $(ECO_FINAL).odb
	klayout -zz -rd def_file=$(ECO_FINAL).def -rd gds_file=$@ \
	  -r flow/def2gds.py > $(ECO_BUILD)/final/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/final/gds.log; exit 1; }

include flow/handoff.mk
include flow/dropin.mk

# Floorplan targets on the placed design, or on a later stage. Release 1.2 has
# only a final stage, so its earlier stages are the flow's.
CHECK_STAGE ?= place
CHECK_BUILD = $(if $(filter final,$(CHECK_STAGE)),$(LAYOUT_BUILD),$(if $(filter eco flow,$(LAYOUT)),$(BUILD),$(LAYOUT_BUILD)))
# the ECO'd layout starts from release 1.0's floorplan
CHECK_FLOORPLAN = $(if $(filter $(ECO_BUILD),$(CHECK_BUILD)),CHECK_FLOORPLAN_DEF=$(BASE_FLOORPLAN))
# A level with floorplan rules of its own names them in LEVEL_FLOORPLAN_<level>.
# The check runs as a target inside the layout's folder, so that it sees the
# settings that the level's stages are built with.
CHECK_FLOORPLAN_RULES = $(addprefix CHECK_FLOORPLAN_RULES=,$(LEVEL_FLOORPLAN_$(LAYOUT)))
FLOORPLAN_CHECK = openroad -exit -no_splash scripts/check_floorplan.tcl
check-floorplan: $(CHECK_BUILD)/$(CHECK_STAGE)/check-floorplan
.PHONY: $(CHECK_BUILD)/$(CHECK_STAGE)/check-floorplan
$(CHECK_BUILD)/$(CHECK_STAGE)/check-floorplan: $(CHECK_BUILD)/$(CHECK_STAGE)/$(DESIGN_NAME).odb
	CHECK_DEF=$(<D)/$(DESIGN_NAME).def $(CHECK_FLOORPLAN) $(CHECK_FLOORPLAN_RULES) $(FLOORPLAN_CHECK)

# Pictures of a stage from its DEF: the units with the macros, and the routing.
# A layout other than the flow's own is drawn against release 1.0's, so that
# the cells of the change show, and with the spares that its metal stage used.
IMAGE_STAGE ?= place
IMAGE_LAYOUT ?= $(BUILD)
image: $(IMAGE_LAYOUT)/$(IMAGE_STAGE)/$(DESIGN_NAME).png
.SECONDEXPANSION:
build/%/$(DESIGN_NAME).png: build/%/$(DESIGN_NAME).odb flow/image.tcl flow/image.py \
    $$(wildcard $$(dir $$(@D))metal/spares_used.tsv)
	IMAGE_DEF=$(@D)/$(DESIGN_NAME).def IMAGE_CELLS=$(@D)/cells.tsv \
	  IMAGE_ROUTED=$(abspath $(@D)/$(DESIGN_NAME)-routed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 flow/image.tcl > $(@D)/image.log 2>&1 \
	  || { tail -20 $(@D)/image.log; exit 1; }
	IMAGE_CELLS=$(@D)/cells.tsv IMAGE_FILE=$@ IMAGE_START=$(if $(filter $(BUILD)/%,$@),,$(RELEASE_1_0_FINAL).def) \
	  IMAGE_SPARES_USED=$(wildcard $(dir $(@D))metal/spares_used.tsv) \
	  klayout -zz -r flow/image.py >> $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

versions:
	@$(TOOL_VERSIONS_CMD)

FORCE:

# sign-off groups, each in a folder of its own
SIGNOFF_CONFIG = $(or $(LEVEL_CONFIG_$(LAYOUT)),signoff/$(DESIGN_NAME).toml)
SIGNOFF_JOBS ?= 8
.PHONY: ci signoff whole-signoff function-checks layout-checks early-check
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the 1.05 GHz block's configuration names the layout it judges, another
# level's judges its own
SIGNOFF_LAYOUT = $(if $(LEVEL_CONFIG_$(LAYOUT)),,-D layout=$(notdir $(LAYOUT_BUILD)))
EARLY_BUILD = $(if $(LEVEL_CONFIG_$(LAYOUT)),$(LAYOUT_BUILD),$(BUILD))
early-check: $(EARLY_BUILD)/place/$(DESIGN_NAME).odb
	signoff run $(SIGNOFF_CONFIG) $(if $(LEVEL_CONFIG_$(LAYOUT)),-D stage=place,-D layout=$(notdir $(BUILD))) \
	  --early $(EARLY_BUILD)/place/$(DESIGN_NAME).def --out build/signoff/early-$(notdir $(EARLY_BUILD))
layout-checks: $(LAYOUT_BUILD)/final/$(DESIGN_NAME).odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) --only placement,macros,grid,routing,sdc,constrained,exceptions,slack \
	  -j $(SIGNOFF_JOBS) --out build/signoff/layout-$(notdir $(LAYOUT_BUILD))

# the whole sign-off, then the project's own checks
whole-signoff: $(LAYOUT_SYNTH)/$(DESIGN_NAME).v $(LAYOUT_BUILD)/final/$(DESIGN_NAME).gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_LAYOUT) -j 4 --out $(SIGNOFF_OUT)

# The flag's flop is a spare, and the proofs of the ECO'd netlist give it the
# name of the register that it stands for, so that the checker pairs the two.
EQUIV_ECO_NAMES = spare_lane0_dffhqn_1=u_layer_mask.masked_flag$$_SDFF_PP0_

# the ECO'd netlist is proved against the RTL in one step, and in two through
# the synthesized netlist, whose second step must find a rewired gate
EQUIV_STEPS = $(if $(filter eco,$(LAYOUT)),equiv-final equiv equiv-eco equiv-eco-rewired,equiv-final)

# make signoff judges the RTL once, then each level's layout: release 1.2's
# (eco), the 1200 grade's and the compact outline's, whose [frozen] start is
# release 1.2's layout. SIGNOFF_LEVELS=hsel_1200 judges one.
SIGNOFF_LEVELS ?= eco hsel_1200 hsel_compact
SIGNOFF_STEPS_rtl = check-lists-sent check-mutant-kills model-check lane-clocks-rtl
SIGNOFF_STEPS_eco = synth eco-layout whole-signoff check-handoff-manifest $(EQUIV_STEPS) lane-clocks-synth lane-clocks-final \
  scan-shift xcheck check-clocks check-clocks-cases check-insert-loops check-vt check-utilization check-floorplan@CHECK_STAGE=final
SIGNOFF_STEPS_hsel_1200 = eco-layout hsel_1200-gds whole-signoff check-handoff-manifest equiv-final lane-clocks-synth \
  lane-clocks-final scan-shift xcheck check-clocks check-clocks-cases check-insert-loops check-vt check-utilization \
  check-floorplan@CHECK_STAGE=final check-scan-hops-cases check-port-arrivals check-supply-pins-def check-sdc-pair-cases
SIGNOFF_STEPS_hsel_compact = eco-layout hsel_compact-gds whole-signoff check-handoff-manifest equiv-final \
  lane-clocks-synth lane-clocks-final scan-shift xcheck check-clocks check-clocks-cases check-insert-loops check-vt check-utilization \
  check-floorplan@CHECK_STAGE=place check-floorplan@CHECK_STAGE=final check-scan-hops-cases check-pins-cases \
  check-level-rules-cases
steps = $(foreach step,$(1),"$(subst @, ,$(step))")
signoff:
	@status=0; LAYOUT=eco scripts/run_steps.sh $(call steps,$(SIGNOFF_STEPS_rtl)) || status=1; \
	$(foreach level,$(SIGNOFF_LEVELS),echo "##### $(level)"; \
	  LAYOUT=$(level) scripts/run_steps.sh $(call steps,$(SIGNOFF_STEPS_$(level))) || status=1;) exit $$status

# Continuous integration: the function on the RTL, and each level's flow at
# full size through routing with the checks of its layout and netlist. The
# groups run side by side, each with its own log, printed when all have ended.
# Three run at a time: four side by side took the machine's 47 GB, and the
# compact's layout checks were killed. The compact starts when a slot frees.
# Each level's group runs sign-off's early check on its placed layout, as the
# requirements ask, beside the layout checks of the routed one.
CI_STEPS_function = function-checks model-check lockstep check-lockstep-cases check-lists-sent check-mutant-kills xcheck \
  check-sdc-pair-cases
CI_STEPS_hsel = final early-check layout-checks check-floorplan@CHECK_STAGE=final equiv-final check-lane-clocks scan-shift
CI_STEPS_hsel_1200 = hsel_1200-final early-check layout-checks check-floorplan@CHECK_STAGE=final equiv-final lane-clocks-synth \
  lane-clocks-final scan-shift xcheck check-scan-hops-cases check-port-arrivals@DROPIN_PARASITICS= check-supply-pins-def
CI_LAYOUT_function = flow
CI_LAYOUT_hsel = flow
CI_STEPS_hsel_compact = hsel_compact-final early-check layout-checks check-floorplan@CHECK_STAGE=final equiv-final \
  lane-clocks-synth lane-clocks-final scan-shift xcheck check-clocks check-clocks-cases check-insert-loops check-utilization \
  check-scan-hops-cases check-pins-cases
CI_LAYOUT_hsel_1200 = hsel_1200
CI_LAYOUT_hsel_compact = hsel_compact
CI_GROUPS = function hsel hsel_1200 hsel_compact
CI_SLOTS = 3
.PHONY: ci $(addprefix ci-,$(CI_GROUPS))
$(addprefix ci-,$(CI_GROUPS)): ci-%:
	@mkdir -p build/ci
	@{ MAKEFLAGS= LAYOUT=$(CI_LAYOUT_$*) SIGNOFF_JOBS=8 scripts/run_steps.sh $(call steps,$(CI_STEPS_$*)); \
	  echo $$? > build/ci/$*.status; } > build/ci/$*.log 2>&1; exit $$(cat build/ci/$*.status)
ci:
	@status=0; $(MAKE) --no-print-directory -k -j $(CI_SLOTS) $(addprefix ci-,$(CI_GROUPS)) || status=1; \
	for group in $(CI_GROUPS); do echo "##### $$group"; cat build/ci/$$group.log; done; exit $$status

# the 1200 speed grade and the compact outline, beside the 1.05 GHz block
include flow/levels.mk
include flow/hsel_1200.mk
include flow/hsel_compact.mk
include flow/pins.mk
