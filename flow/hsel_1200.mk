# The 1200 speed grade is the same RTL closed at an 833 ps core period and laid
# out anew under build/hsel_1200, with its own constraints, synthesis and
# floorplan.
GRADE_BUILD = build/hsel_1200
GRADE_FLOW = flow/hsel_1200
GRADE_SDC = constraints/hsel_1200_func.sdc
GRADE_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk $(GRADE_FLOW)/config.mk $(GRADE_FLOW)/regions.tcl \
  $(GRADE_FLOW)/paths.tcl $(GRADE_SDC) tools/tools.mk flow/levels.mk

# the grade's constraints and floorplan rules, for the checks of its layout
# (LAYOUT=hsel_1200)
LEVEL_SDC_hsel_1200 = $(GRADE_SDC)
LEVEL_SDC_hsel_1200_func = $(GRADE_SDC)
LEVEL_FLOORPLAN_hsel_1200 = scripts/check_floorplan_fenced.tcl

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

# the grade's stages
hsel_1200_FLOW = $(GRADE_FLOW)
hsel_1200_SDC = $(GRADE_SDC)
hsel_1200_SCRIPTS = $(GRADE_SCRIPTS)
hsel_1200_FLOORPLAN_INPUTS = $(GRADE_FLOW)/floorplan.tcl $(GRADE_FLOW)/pdn.tcl $(GRADE_FLOW)/pins.tsv flow/macros.tcl
hsel_1200_CTS_INPUTS = $(GRADE_FLOW)/arrivals.tcl scripts/port_registers.tcl signoff/hsel_1200.port_arrivals.tsv
$(eval $(call level_rules,hsel_1200))
include $(GRADE_FLOW)/config.mk
