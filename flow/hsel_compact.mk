# The compact outline is the 1.05 GHz block in a die of release 1.2's height
# and 15.6 um less width, laid out anew under build/hsel_compact with the
# grade's fenced flow, its own floorplan and grid, and the block's constraints.
COMPACT_BUILD = build/hsel_compact
COMPACT_FLOW = flow/hsel_compact
hsel_compact_FLOW = $(COMPACT_FLOW)
hsel_compact_SDC = $(FUNC_SDC)
hsel_compact_SCRIPTS = flow/setup.tcl flow/scan.tcl flow/config.mk $(COMPACT_FLOW)/config.mk $(FENCED_FLOW)/regions.tcl \
  $(FENCED_FLOW)/paths.tcl $(FUNC_SDC) tools/tools.mk flow/levels.mk
hsel_compact_FLOORPLAN_INPUTS = $(COMPACT_FLOW)/floorplan.tcl $(COMPACT_FLOW)/lane_areas.tsv $(FENCED_FLOW)/pdn.tcl \
  $(FENCED_FLOW)/pins.tsv flow/macros.tcl
hsel_compact_CTS_INPUTS =
$(eval $(call level_rules,hsel_compact))
include $(COMPACT_FLOW)/config.mk

# the checks of its layout (LAYOUT=hsel_compact)
LEVEL_POWER_hsel_compact = signoff/hsel_compact.power.toml
# The compact keeps release 1.2's south pins below SOUTH_PINS_KEPT where they
# stand and closes up the ones beyond, so the view check reads the floorplan's
# south spans for release 1.2's die width, the block's DIE_AREA.
HANDOFF_PIN_SPANS_hsel_compact := --floorplan-width $(word 3,$(DIE_AREA))
LEVEL_FLOORPLAN_hsel_compact = scripts/check_floorplan_fenced.tcl
SPARES_LAYOUT_hsel_compact = the compact outline's layout

# The compact's own outline, utilization and floorplan rules must fail on the
# 1200 grade's layout, which has release 1.2's core and the grade's band and
# middle row: the utilization check by the aspect and the core, the
# floorplan check by the aspect, the band and the middle row.
RULES_CASES = $(COMPACT_BUILD)/rules_cases
.PHONY: check-level-rules-cases $(RULES_CASES)/check.txt
check-level-rules-cases: $(RULES_CASES)/check.txt
	@grep -e '^MISS' -e '^exit' $<
	@if [ $$(grep -c '^exit 1' $<) -ne 2 ]; then echo "check-level-rules-cases: a check passed the grade's layout"; exit 1; fi
	@for rule in 'aspect' 'is not the frozen core' 'middle row' "list writer's band"; do \
	  grep -q "^MISS: .*$$rule" $< || { echo "check-level-rules-cases: no miss of $$rule"; exit 1; }; done
	@echo "check-level-rules-cases: the compact's rules fail the grade's layout, as they must"

$(RULES_CASES)/check.txt: $(GRADE_BUILD)/place/$(DESIGN_NAME).def $(GRADE_BUILD)/final/$(DESIGN_NAME).def \
    $(COMPACT_BUILD)/synth/$(DESIGN_NAME).v
	@mkdir -p $(@D)
	@CHECK_DEF=$(GRADE_BUILD)/place/$(DESIGN_NAME).def CHECK_NETLIST=$(COMPACT_BUILD)/synth/$(DESIGN_NAME).v \
	  $(CHECK_SESSION) scripts/check_utilization.tcl > $@ 2>&1; echo "exit $$?" >> $@
	@CHECK_DEF=$(GRADE_BUILD)/final/$(DESIGN_NAME).def CHECK_FLOORPLAN_RULES=$(LEVEL_FLOORPLAN_hsel_compact) \
	  $(FLOORPLAN_CHECK) >> $@ 2>&1; echo "exit $$?" >> $@
