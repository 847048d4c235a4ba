# A level laid out anew from the RTL under build/<level>, beside the 1.05 GHz
# block, with each lane kept in its cell names and fenced in a region of its
# own. Its stages run as make <level>-STAGE. A stage takes the level's own
# script where its folder has one, the grade's fenced scripts next, and the
# block's otherwise. A level sets <level>_FLOW, <level>_SDC, <level>_SCRIPTS
# (inputs of every stage), <level>_FLOORPLAN_INPUTS and <level>_CTS_INPUTS.
LEVEL_STAGE_NAMES = floorplan place cts route eco final
FENCED_FLOW = flow/hsel_1200
level_script = $(firstword $(wildcard $(1)/$(2).tcl $(FENCED_FLOW)/$(2).tcl) flow/$(2).tcl)

define level_rules
$(call stage_key,synth,$(RTL_FILES) $($(1)_SDC) tools/synth.tcl tools/synth_1200.tcl tools/tools.mk tools/grade_1200.mk,,build/$(1))
$(call stage_key,floorplan,$($(1)_FLOORPLAN_INPUTS) $($(1)_SCRIPTS),build/$(1)/synth/$(DESIGN_NAME).v,build/$(1))
$(call stage_key,place,$(FENCED_FLOW)/place.tcl flow/spares.tcl $($(1)_SCRIPTS),build/$(1)/floorplan/inputs.sha256,build/$(1))
$(call stage_key,cts,flow/cts.tcl $($(1)_CTS_INPUTS) $($(1)_SCRIPTS),build/$(1)/place/inputs.sha256,build/$(1))
$(call stage_key,route,flow/route.tcl $($(1)_SCRIPTS),build/$(1)/cts/inputs.sha256,build/$(1))
$(call stage_key,eco,flow/eco.tcl $($(1)_SCRIPTS),build/$(1)/route/inputs.sha256,build/$(1))
$(call stage_key,final,flow/final.tcl $($(1)_SCRIPTS),build/$(1)/eco/inputs.sha256,build/$(1))
$(call stage_key,gds,flow/def2gds.py flow/config.mk,build/$(1)/final/inputs.sha256,build/$(1))

.PHONY: $(addprefix $(1)-,synth $(LEVEL_STAGE_NAMES) gds)
$(1)-synth: build/$(1)/synth/$(DESIGN_NAME).v
build/$(1)/synth/$(DESIGN_NAME).v: build/$(1)/synth/inputs.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_1200_CMD) $$(@D) $($(1)_SDC) $(RTL_FILES) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log

$(foreach stage,$(LEVEL_STAGE_NAMES),$(1)-$(stage): build/$(1)/$(stage)/$(DESIGN_NAME).odb
)
build/$(1)/floorplan/$(DESIGN_NAME).odb: build/$(1)/floorplan/inputs.sha256 build/$(1)/synth/$(DESIGN_NAME).v
build/$(1)/place/$(DESIGN_NAME).odb: build/$(1)/place/inputs.sha256 build/$(1)/floorplan/$(DESIGN_NAME).odb
build/$(1)/cts/$(DESIGN_NAME).odb: build/$(1)/cts/inputs.sha256 build/$(1)/place/$(DESIGN_NAME).odb
build/$(1)/route/$(DESIGN_NAME).odb: build/$(1)/route/inputs.sha256 build/$(1)/cts/$(DESIGN_NAME).odb
build/$(1)/eco/$(DESIGN_NAME).odb: build/$(1)/eco/inputs.sha256 build/$(1)/route/$(DESIGN_NAME).odb
build/$(1)/final/$(DESIGN_NAME).odb: build/$(1)/final/inputs.sha256 build/$(1)/eco/$(DESIGN_NAME).odb
build/$(1)/%/$(DESIGN_NAME).odb:
	@mkdir -p $$(@D) build/$(1)/reports
	$(PNR_CMD) $$(call level_script,$($(1)_FLOW),$$*) > $$(@D)/$$*.log 2>&1 || { tail -20 $$(@D)/$$*.log; exit 1; }

$(1)-gds: build/$(1)/final/$(DESIGN_NAME).gds
build/$(1)/final/$(DESIGN_NAME).gds: build/$(1)/gds/inputs.sha256 build/$(1)/final/$(DESIGN_NAME).odb
	klayout -zz -rd def_file=build/$(1)/final/$(DESIGN_NAME).def -rd gds_file=$$@ \
	  -r flow/def2gds.py > build/$(1)/final/gds.log 2>&1 || { tail -20 build/$(1)/final/gds.log; exit 1; }

# pictures of a stage: the units with the macros, and the routing
.PHONY: $(1)-image
$(1)-image: build/$(1)/$$(LEVEL_IMAGE_STAGE)/$(DESIGN_NAME).odb flow/image.tcl flow/image.py
	IMAGE_DEF=$$(<D)/$(DESIGN_NAME).def IMAGE_CELLS=$$(<D)/cells.tsv \
	  IMAGE_ROUTED=$$(abspath $$(<D)/$(DESIGN_NAME)-routed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 flow/image.tcl > $$(<D)/image.log 2>&1 \
	  || { tail -20 $$(<D)/image.log; exit 1; }
	IMAGE_CELLS=$$(<D)/cells.tsv IMAGE_FILE=$$(<D)/$(DESIGN_NAME).png \
	  klayout -zz -r flow/image.py >> $$(<D)/image.log 2>&1 || { tail -20 $$(<D)/image.log; exit 1; }

# the level's settings for its stages and for the checks that run in its folder
build/$(1)/%: export RESULTS_DIR = build/$(1)
build/$(1)/%: export REPORTS_DIR = build/$(1)/reports
build/$(1)/%: export SDC_FILE = $($(1)_SDC)
build/$(1)/%: export GRADE_FLOW_DIR = $(FENCED_FLOW)
build/$(1)/%: export LEVEL_FLOW_DIR = $($(1)_FLOW)

# floorplan: narrower port strips and wall channel than the 1.05 GHz block's,
# and release 1.2's pins as the reference
build/$(1)/%: export WEST_STRIP = 14
build/$(1)/%: export BUFFER_CHANNEL = 26
build/$(1)/%: export FITTER_STRIP = 14
build/$(1)/%: export GRADE_PINS = $(FENCED_FLOW)/pins.tsv

# power grid: M6 and M7 straps closer than the 1.05 GHz grid's, M8 and M9 as
# release 1.2's
build/$(1)/%: export M6_STRAP_PITCH = 5.4
build/$(1)/%: export TOP_STRAP_PITCH = 10.8

# placement: SLVT on every path of the mean-timer compare under this slack (ps)
# before setup repair
build/$(1)/%: export SLVT_COMPARE_SLACK = 60

# placement: scan chains walked in two columns of their slice, and scan inputs
# left where design repair put them
build/$(1)/%: export SCAN_COLUMNS = 2
build/$(1)/%: export SCAN_REJOIN = 0

# clock tree, routing and the timing ECO: hold repaired to the 6 ps that
# release 1.2's comparison of the flow's timing with sign-off's calls for
build/$(1)/%: export HOLD_MARGIN = 6
build/$(1)/%: export ECO_HOLD_MARGIN = 6
endef
LEVEL_IMAGE_STAGE ?= place
