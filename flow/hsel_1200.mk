# The 1200 speed grade is the same RTL closed at an 833 ps core period and laid
# out anew under build/hsel_1200, beside the 1.05 GHz block, with its own
# constraints, synthesis and floorplan. Its stages run as make hsel_1200-STAGE.
GRADE_BUILD = build/hsel_1200
GRADE_FLOW = flow/hsel_1200
GRADE_SDC = constraints/hsel_1200_func.sdc
GRADE_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk $(GRADE_FLOW)/config.mk $(GRADE_FLOW)/regions.tcl \
  $(GRADE_FLOW)/paths.tcl $(GRADE_SDC) tools/tools.mk

include $(GRADE_FLOW)/config.mk

# the grade's constraints, for the checks of its layout (LAYOUT=hsel_1200)
LEVEL_SDC_hsel_1200 = $(GRADE_SDC)

.PHONY: hsel_1200-synth hsel_1200-floorplan hsel_1200-place hsel_1200-cts hsel_1200-route hsel_1200-eco \
  hsel_1200-final hsel_1200-gds
$(eval $(call stage_key,synth,$(RTL_FILES) $(GRADE_SDC) tools/synth.tcl tools/synth_1200.tcl tools/tools.mk tools/grade_1200.mk,,$(GRADE_BUILD)))
$(eval $(call stage_key,floorplan,$(GRADE_FLOW)/floorplan.tcl $(GRADE_FLOW)/pdn.tcl $(GRADE_FLOW)/pins.tsv $(GRADE_SCRIPTS),$(GRADE_BUILD)/synth/$(DESIGN_NAME).v,$(GRADE_BUILD)))
$(eval $(call stage_key,place,$(GRADE_FLOW)/place.tcl flow/spares.tcl $(GRADE_SCRIPTS),$(GRADE_BUILD)/floorplan/inputs.sha256,$(GRADE_BUILD)))
$(eval $(call stage_key,cts,flow/cts.tcl $(GRADE_FLOW)/arrivals.tcl scripts/port_registers.tcl \
  signoff/hsel_1200.port_arrivals.tsv $(GRADE_SCRIPTS),$(GRADE_BUILD)/place/inputs.sha256,$(GRADE_BUILD)))
$(eval $(call stage_key,route,flow/route.tcl $(GRADE_SCRIPTS),$(GRADE_BUILD)/cts/inputs.sha256,$(GRADE_BUILD)))
$(eval $(call stage_key,eco,flow/eco.tcl $(GRADE_SCRIPTS),$(GRADE_BUILD)/route/inputs.sha256,$(GRADE_BUILD)))
$(eval $(call stage_key,final,flow/final.tcl $(GRADE_SCRIPTS),$(GRADE_BUILD)/eco/inputs.sha256,$(GRADE_BUILD)))
$(eval $(call stage_key,gds,flow/def2gds.py flow/config.mk,$(GRADE_BUILD)/final/inputs.sha256,$(GRADE_BUILD)))

hsel_1200-synth: $(GRADE_BUILD)/synth/$(DESIGN_NAME).v
$(GRADE_BUILD)/synth/$(DESIGN_NAME).v: $(GRADE_BUILD)/synth/inputs.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_1200_CMD) $(@D) $(GRADE_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

hsel_1200-floorplan: $(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb
hsel_1200-place: $(GRADE_BUILD)/place/$(DESIGN_NAME).odb
hsel_1200-cts: $(GRADE_BUILD)/cts/$(DESIGN_NAME).odb
hsel_1200-route: $(GRADE_BUILD)/route/$(DESIGN_NAME).odb
hsel_1200-eco: $(GRADE_BUILD)/eco/$(DESIGN_NAME).odb
hsel_1200-final: $(GRADE_BUILD)/final/$(DESIGN_NAME).odb
hsel_1200-gds: $(GRADE_BUILD)/final/$(DESIGN_NAME).gds
$(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb: $(GRADE_BUILD)/floorplan/inputs.sha256 $(GRADE_BUILD)/synth/$(DESIGN_NAME).v
$(GRADE_BUILD)/place/$(DESIGN_NAME).odb: $(GRADE_BUILD)/place/inputs.sha256 $(GRADE_BUILD)/floorplan/$(DESIGN_NAME).odb
$(GRADE_BUILD)/cts/$(DESIGN_NAME).odb: $(GRADE_BUILD)/cts/inputs.sha256 $(GRADE_BUILD)/place/$(DESIGN_NAME).odb
$(GRADE_BUILD)/route/$(DESIGN_NAME).odb: $(GRADE_BUILD)/route/inputs.sha256 $(GRADE_BUILD)/cts/$(DESIGN_NAME).odb
$(GRADE_BUILD)/eco/$(DESIGN_NAME).odb: $(GRADE_BUILD)/eco/inputs.sha256 $(GRADE_BUILD)/route/$(DESIGN_NAME).odb
$(GRADE_BUILD)/final/$(DESIGN_NAME).odb: $(GRADE_BUILD)/final/inputs.sha256 $(GRADE_BUILD)/eco/$(DESIGN_NAME).odb

# a stage runs the grade's own script, or the block's where the grade has none
$(GRADE_BUILD)/%/$(DESIGN_NAME).odb:
	@mkdir -p $(@D) $(REPORTS_DIR)
	$(PNR_CMD) $(firstword $(wildcard $(GRADE_FLOW)/$*.tcl) flow/$*.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(GRADE_BUILD)/final/$(DESIGN_NAME).gds: $(GRADE_BUILD)/gds/inputs.sha256 $(GRADE_BUILD)/final/$(DESIGN_NAME).odb
	klayout -zz -rd def_file=$(GRADE_BUILD)/final/$(DESIGN_NAME).def -rd gds_file=$@ \
	  -r flow/def2gds.py > $(GRADE_BUILD)/final/gds.log 2>&1 || { tail -20 $(GRADE_BUILD)/final/gds.log; exit 1; }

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
