# The 1200 speed grade is the same RTL closed at an 833 ps core period and laid
# out anew under build/hsel_1200, beside the 1.05 GHz block, with its own
# constraints, synthesis and floorplan. Its stages run as make hsel_1200-STAGE.
GRADE_BUILD = build/hsel_1200
GRADE_FLOW = flow/hsel_1200
GRADE_SDC = constraints/hsel_1200_func.sdc
GRADE_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk $(GRADE_FLOW)/config.mk $(GRADE_FLOW)/regions.tcl \
  $(GRADE_FLOW)/paths.tcl $(GRADE_SDC) tools/tools.mk

include $(GRADE_FLOW)/config.mk

# the grade's constraints and floorplan rules, for the checks of its layout
# (LAYOUT=hsel_1200)
LEVEL_SDC_hsel_1200 = $(GRADE_SDC)
LEVEL_SDC_hsel_1200_func = $(GRADE_SDC)
LEVEL_FLOORPLAN_hsel_1200 = scripts/check_floorplan_1200.tcl

# The grade's floorplan check passes on its final DEF and must fail on two
# copies of it, one with the tables of lanes 1 and 3 swapped and one with
# lane 2's table mirrored, each by the lane table rule alone.
FLOORPLAN_CASES = $(GRADE_BUILD)/floorplan_cases
FLOORPLAN_CASE_NAMES = swapped flipped
.PHONY: check-floorplan-cases
check-floorplan-cases: $(foreach case,$(FLOORPLAN_CASE_NAMES),$(FLOORPLAN_CASES)/$(case)/check.txt)
	@mkdir -p $(FLOORPLAN_CASES)
	@status=0; \
	if $(MAKE) --no-print-directory check-floorplan LAYOUT=hsel_1200 CHECK_STAGE=final > $(FLOORPLAN_CASES)/final.txt 2>&1; \
	then echo "final DEF: passes"; \
	else echo "final DEF: fails"; grep -e '^MISS' -e '^  ' $(FLOORPLAN_CASES)/final.txt; status=1; fi; \
	for case in $(FLOORPLAN_CASE_NAMES); do \
	  file=$(FLOORPLAN_CASES)/$$case/check.txt; \
	  misses=$$(grep -c '^MISS' $$file); \
	  grep -e '^misplaced_lane_table' -e '^  lanes' -e '^MISS' $$file; \
	  if grep -qx 'exit 1' $$file && [ $$misses -eq 1 ] && grep -q '^MISS: lane tables' $$file; then \
	    echo "$$case table: caught"; \
	  else echo "$$case table: not caught, $$misses misses"; tail -n 5 $$file; status=1; fi; \
	done; exit $$status

$(FLOORPLAN_CASES)/%/check.txt: $(GRADE_BUILD)/final/$(DESIGN_NAME).odb tests/cases/misplaced_lane_table.py FORCE
	@mkdir -p $(@D)
	@python3 tests/cases/misplaced_lane_table.py $* $(GRADE_BUILD)/final/$(DESIGN_NAME).def $(@D)/$(DESIGN_NAME).def > $@
	@CHECK_DEF=$(@D)/$(DESIGN_NAME).def CHECK_FLOORPLAN_DEF=$(GRADE_BUILD)/floorplan/$(DESIGN_NAME).def \
	  CHECK_FLOORPLAN_RULES=$(LEVEL_FLOORPLAN_hsel_1200) $(FLOORPLAN_CHECK) >> $@ 2>&1; echo "exit $$?" >> $@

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
