# The 1200 speed grade is the same RTL closed at an 833 ps core period and laid
# out anew under build/hsel_1200, beside the 1.05 GHz block, with its own
# constraints, synthesis and floorplan. Its stages run as make hsel_1200-STAGE.
GRADE_BUILD = build/hsel_1200
GRADE_FLOW = flow/hsel_1200
GRADE_SDC = constraints/hsel_1200_func.sdc
GRADE_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk flow/hsel_1200.mk $(GRADE_FLOW)/regions.tcl \
  $(GRADE_FLOW)/paths.tcl $(GRADE_SDC) tools/tools.mk

# settings that differ from the 1.05 GHz block's, by stage
$(GRADE_BUILD)/%: export RESULTS_DIR = $(GRADE_BUILD)
$(GRADE_BUILD)/%: export REPORTS_DIR = $(GRADE_BUILD)/reports
$(GRADE_BUILD)/%: export SDC_FILE = $(GRADE_SDC)
$(GRADE_BUILD)/%: export GRADE_FLOW_DIR = $(GRADE_FLOW)

# floorplan: narrower port strips and wall channel, bank 0's halo and pin face
# beside the lanes, a middle row for the crossbar, release 1.2's pins
$(GRADE_BUILD)/%: export WEST_STRIP = 14
$(GRADE_BUILD)/%: export BUFFER_CHANNEL = 26
$(GRADE_BUILD)/%: export FITTER_STRIP = 14
$(GRADE_BUILD)/%: export LANE_BANK_GAP = 5.4
$(GRADE_BUILD)/%: export MIDDLE_ROW = 2.70
$(GRADE_BUILD)/%: export TABLE_FACE_DEPTH = 1.08
$(GRADE_BUILD)/%: export GRADE_PINS = $(GRADE_FLOW)/pins.tsv

# power grid: M7 and M8 straps closer than the 1.05 GHz grid's, M9 as it is
$(GRADE_BUILD)/%: export TOP_STRAP_PITCH = 10.8
$(GRADE_BUILD)/%: export M8_STRAP_PITCH = 5.4

.PHONY: hsel_1200-synth hsel_1200-floorplan hsel_1200-place
$(eval $(call stage_key,synth,$(RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/synth_1200.tcl tools/tools.mk tools/grade_1200.mk,,$(GRADE_BUILD)))
$(eval $(call stage_key,floorplan,$(GRADE_FLOW)/floorplan.tcl $(GRADE_FLOW)/pdn.tcl $(GRADE_FLOW)/pins.tsv $(GRADE_SCRIPTS),$(GRADE_BUILD)/synth/$(DESIGN_NAME).v,$(GRADE_BUILD)))
$(eval $(call stage_key,place,$(GRADE_FLOW)/place.tcl $(GRADE_SCRIPTS),$(GRADE_BUILD)/floorplan/inputs.sha256,$(GRADE_BUILD)))

hsel_1200-synth: $(GRADE_BUILD)/synth/$(DESIGN_NAME).v
$(GRADE_BUILD)/synth/$(DESIGN_NAME).v: $(GRADE_BUILD)/synth/inputs.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_1200_CMD) $(@D) $(GRADE_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

hsel_1200-floorplan: $(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb
hsel_1200-place: $(GRADE_BUILD)/place/$(DESIGN_NAME).odb
$(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb: $(GRADE_BUILD)/floorplan/inputs.sha256 $(GRADE_BUILD)/synth/$(DESIGN_NAME).v
$(GRADE_BUILD)/place/$(DESIGN_NAME).odb: $(GRADE_BUILD)/place/inputs.sha256 $(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb

$(GRADE_BUILD)/%/$(DESIGN_NAME).odb:
	@mkdir -p $(@D) $(REPORTS_DIR)
	$(PNR_CMD) $(GRADE_FLOW)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# pictures of a stage: the units with the macros, and the routing
GRADE_IMAGE_STAGE ?= place
.PHONY: hsel_1200-image
hsel_1200-image: $(GRADE_BUILD)/$(GRADE_IMAGE_STAGE)/$(DESIGN_NAME).odb flow/image.tcl flow/image.py
	IMAGE_DEF=$(<D)/$(DESIGN_NAME).def IMAGE_CELLS=$(<D)/cells.tsv \
	  IMAGE_ROUTED=$(abspath $(<D)/$(DESIGN_NAME)-routed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads 2 flow/image.tcl > $(<D)/image.log 2>&1 \
	  || { tail -20 $(<D)/image.log; exit 1; }
	IMAGE_CELLS=$(<D)/cells.tsv IMAGE_FILE=$(<D)/$(DESIGN_NAME).png \
	  klayout -zz -r flow/image.py >> $(<D)/image.log 2>&1 || { tail -20 $(<D)/image.log; exit 1; }
