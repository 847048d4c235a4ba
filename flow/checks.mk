# These read what the flow has built and never start it, so a missing file
# stops them: run them after the layout.
FINAL = $(LAYOUT_BUILD)/final/$(DESIGN_NAME)
CHECK_THREADS ?= 4
CHECK_SESSION = openroad -exit -no_splash -threads $(CHECK_THREADS)

.PHONY: checks check-clocks check-clocks-cases check-insert-loops check-vt check-utilization power-sources
checks: check-clocks check-insert-loops check-vt check-utilization

# clock insertion and skew at SS, from the clock pin, and the spare flip-flops' clocks
check-clocks: $(FINAL).def $(FINAL).spef
	CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL).spef CHECK_SDC=$(LAYOUT_SDC) CHECK_SPARES_USED=$(SPARES_USED) \
	  $(CHECK_SESSION) scripts/check_clock_tree.tcl

# the same check fails on a copy of the parasitics whose load on one memory's
# clock net puts that memory's clock pin over the insertion limit
CLOCK_CASES = $(LAYOUT_BUILD)/clock_cases
check-clocks-cases: $(FINAL).def $(FINAL).spef
	@mkdir -p $(CLOCK_CASES)
	python3 tests/cases/memory_clock_late_spef.py $(FINAL).def $(FINAL).spef $(CLOCK_CASES)/memory_late.spef $(MACRO_NAMES)
	@CHECK_DEF=$(FINAL).def CHECK_SPEF=$(CLOCK_CASES)/memory_late.spef CHECK_SDC=$(LAYOUT_SDC) CHECK_SPARES_USED=$(SPARES_USED) \
	  $(CHECK_SESSION) scripts/check_clock_tree.tcl > $(CLOCK_CASES)/memory_late.txt 2>&1; echo "exit $$?" >> $(CLOCK_CASES)/memory_late.txt
	@grep -e '^MISS' -e 'memories:' -e '^exit' $(CLOCK_CASES)/memory_late.txt
	@if grep -qx 'exit 1' $(CLOCK_CASES)/memory_late.txt && grep -q '^MISS: clk_core memory clock pins reach' $(CLOCK_CASES)/memory_late.txt; \
	then echo "check-clocks-cases: the late memory clock pin fails as it must"; \
	else echo "check-clocks-cases: the late memory clock pin passed"; exit 1; fi

# insertion loop of each lane, setup at SS and hold at FF
check-insert-loops: $(FINAL).def $(FINAL).spef
	@status=0; for corner in ss ff; do \
	  echo "CHECK_CORNER=$$corner $(CHECK_SESSION) scripts/check_insert_loops.tcl"; \
	  CHECK_CORNER=$$corner CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL).spef CHECK_SDC=$(LAYOUT_SDC) \
	    $(CHECK_SESSION) scripts/check_insert_loops.tcl || status=1; \
	done; exit $$status

# SLVT share of the routed cells
check-vt: $(FINAL).def
	CHECK_DEF=$(FINAL).def $(CHECK_SESSION) scripts/check_vt_share.tcl

# outline and utilization, placed (the ECO'd layout has no placement stage of
# its own) and from the netlist
UTILIZATION_DEF = $(if $(filter eco,$(LAYOUT)),$(FINAL).def,$(LAYOUT_BUILD)/place/$(DESIGN_NAME).def)
# The check runs as a target inside the layout's folder, so that it takes the
# outline, aspect and utilization that the level is built with.
check-utilization: $(LAYOUT_BUILD)/check-utilization
.PHONY: $(LAYOUT_BUILD)/check-utilization
$(LAYOUT_BUILD)/check-utilization: $(UTILIZATION_DEF) $(LAYOUT_SYNTH)/$(DESIGN_NAME).v
	CHECK_DEF=$(UTILIZATION_DEF) CHECK_NETLIST=$(LAYOUT_SYNTH)/$(DESIGN_NAME).v \
	  $(CHECK_SESSION) scripts/check_utilization.tcl

# IR feed points for sign-off
# The slice's bump map is not given, so it is taken centred on the die.
BUMP_SHIFT = 0 0
power-sources: $(FINAL).def
	python3 scripts/power_sources.py $(FINAL).def $(or $(LEVEL_POWER_$(LAYOUT)),signoff/$(DESIGN_NAME).power.toml) \
	  --shift $(BUMP_SHIFT)

# worst path of each path group, setup at SS and hold at FF, from the whole sign-off's own reports
.PHONY: path-report
PATH_TIMING ?= $(SIGNOFF_OUT)/timing/func
path-report:
	@python3 scripts/report_worst_paths.py $(PATH_TIMING)

# Hold of sign-off's worst ends as the flow's final stage times them, with the
# flow's parasitics and constraints, beside sign-off's own slack of each
TIMING_SIGNOFF ?= $(SIGNOFF_OUT)
HOLD_DIR = $(LAYOUT_BUILD)/hold
.PHONY: hold-compare scan-splices check-scan-hops check-scan-hops-cases
hold-compare: $(FINAL).def $(FINAL).spef $(FINAL).sdc
	@mkdir -p $(HOLD_DIR)
	python3 scripts/hold_compare.py ends $(TIMING_SIGNOFF)/timing/func/FF/sta.tsv --below 20 > $(HOLD_DIR)/ends.txt
	HOLD_ODB=$(FINAL).odb HOLD_SPEF=$(FINAL).spef HOLD_SDC=$(FINAL).sdc HOLD_CORNER=ff \
	  HOLD_ENDS=$(HOLD_DIR)/ends.txt HOLD_OUT=$(HOLD_DIR)/flow_ff.tsv \
	  $(PNR_CMD) scripts/hold_ends.tcl > $(HOLD_DIR)/hold_ends.log 2>&1 || { tail -20 $(HOLD_DIR)/hold_ends.log; exit 1; }
	@rm -f $(HOLD_DIR)/compare.txt.new; for mode in func shift; do \
	  for ends in "--count 100" "--count 1000" "--below 20"; do \
	    echo "== $$mode $$ends" >> $(HOLD_DIR)/compare.txt.new; \
	    python3 scripts/hold_compare.py compare $(TIMING_SIGNOFF)/timing/$$mode/FF/sta.tsv $(HOLD_DIR)/flow_ff.tsv \
	      $$ends >> $(HOLD_DIR)/compare.txt.new || exit 1; \
	  done; \
	done; mv $(HOLD_DIR)/compare.txt.new $(HOLD_DIR)/compare.txt
	@grep -E '^(==|ends|flow)' $(HOLD_DIR)/compare.txt

# scan hops of the ECO'd layout against release 1.0's, with shift-mode slack
scan-splices: $(FINAL).def
	@mkdir -p $(LAYOUT_BUILD)/scan
	python3 scripts/scan_splices.py hops $(BASE_FINAL).def > $(LAYOUT_BUILD)/scan/hops_start.tsv
	python3 scripts/scan_splices.py hops $(FINAL).def > $(LAYOUT_BUILD)/scan/hops.tsv
	python3 scripts/scan_splices.py report $(LAYOUT_BUILD)/scan/hops_start.tsv $(LAYOUT_BUILD)/scan/hops.tsv \
	  --shift-timing $(TIMING_SIGNOFF)/timing/shift | tee $(LAYOUT_BUILD)/scan/report.txt

# scan hops of a layout stitched by location, at most 100 um from pin to pin
SCAN_HOPS = $(LAYOUT_BUILD)/scan
check-scan-hops: $(FINAL).def
	@mkdir -p $(SCAN_HOPS)
	python3 scripts/scan_splices.py hops $(FINAL).def > $(SCAN_HOPS)/hops.tsv
	python3 scripts/scan_splices.py longest $(SCAN_HOPS)/hops.tsv --limit 100

# the same check fails on a copy with one chained flop moved across the die
check-scan-hops-cases: check-scan-hops
	python3 tests/cases/scan_flop_moved.py $(FINAL).def $(SCAN_HOPS)/hops.tsv $(SCAN_HOPS)/flop_moved.def
	python3 scripts/scan_splices.py hops $(SCAN_HOPS)/flop_moved.def > $(SCAN_HOPS)/flop_moved.tsv
	@if python3 scripts/scan_splices.py longest $(SCAN_HOPS)/flop_moved.tsv --limit 100; then \
	  echo "check-scan-hops passed a flop moved across the die"; exit 1; fi
	@echo "check-scan-hops-cases: the moved flop fails as it must"


# The grade's constraints are the 1.05 GHz block's with another core period:
# the two files may differ in that line only. The case adds one more change.
SDC_PAIR_DIR = build/sdc_pair
.PHONY: check-sdc-pair check-sdc-pair-cases
check-sdc-pair:
	python3 scripts/sdc_pair.py --variable core_period $(FUNC_SDC) $(GRADE_SDC)

check-sdc-pair-cases: check-sdc-pair
	@mkdir -p $(SDC_PAIR_DIR)
	python3 tests/cases/sdc_one_more_change.py $(GRADE_SDC) $(SDC_PAIR_DIR)/one_more_change.sdc
	@if python3 scripts/sdc_pair.py --variable core_period $(FUNC_SDC) $(SDC_PAIR_DIR)/one_more_change.sdc; then \
	  echo "check-sdc-pair passed a copy with one more change"; exit 1; fi
	@echo "check-sdc-pair-cases: the copy with one more change fails as it must"
