# every bench run on a reference commit's RTL and on the working RTL in poppy, ports compared at every edge

lockstep_goal := $(.DEFAULT_GOAL)

LOCKSTEP_REF ?= 5da7f1e
LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SECONDS ?= 30
LOCKSTEP_RECORDER = tests/port_record.sv
LOCKSTEP_CASE ?=
LOCKSTEP_CASES ?= lockstep_fit_data_register lockstep_lane_lists_register

# internal: one pair of trees in LOCKSTEP_DIR, the working one given by its source list
LOCKSTEP_DIR ?=
LOCKSTEP_WORKING_SOURCES ?=

.PHONY: lockstep lockstep-case check-lockstep-cases lockstep-pair lockstep-runs

lockstep:
	@$(MAKE) --no-print-directory -s $(SIM_BUILD)/sources.f
	@$(MAKE) --no-print-directory lockstep-pair LOCKSTEP_DIR=$(LOCKSTEP_BUILD)/rtl LOCKSTEP_WORKING_SOURCES=$(SIM_BUILD)/sources.f

lockstep-case:
	@test -n "$(LOCKSTEP_CASE)" && test -f tests/cases/$(LOCKSTEP_CASE).patch || { echo "LOCKSTEP_CASE names no patch in tests/cases: '$(LOCKSTEP_CASE)'"; exit 1; }
	@$(MAKE) --no-print-directory -s $(MUTANT_BUILD)/$(LOCKSTEP_CASE)/sources.f
	@$(MAKE) --no-print-directory lockstep-pair LOCKSTEP_DIR=$(LOCKSTEP_BUILD)/$(LOCKSTEP_CASE) \
	  LOCKSTEP_WORKING_SOURCES=$(MUTANT_BUILD)/$(LOCKSTEP_CASE)/sources.f

# A case is caught when some run's ports differ from the reference's and every run could be
# compared. The true RTL must pass first.
check-lockstep-cases: lockstep
	@status=0; \
	for case in $(LOCKSTEP_CASES); do \
	  $(MAKE) --no-print-directory lockstep-case LOCKSTEP_CASE=$$case > $(LOCKSTEP_BUILD)/$$case.txt 2>&1; \
	  runs=$$(awk '$$2 == "differs" { print $$1 }' $(LOCKSTEP_BUILD)/$$case.txt | xargs); \
	  errors=$$(awk '$$2 == "error" || $$1 == "error:" { print $$1 }' $(LOCKSTEP_BUILD)/$$case.txt | xargs); \
	  if [ -n "$$runs" ] && [ -z "$$errors" ] && grep -qx 'LOCKSTEP FAIL' $(LOCKSTEP_BUILD)/$$case.txt; then \
	    echo "$$case: caught by $$runs"; \
	  else echo "$$case: not caught"; tail -n 14 $(LOCKSTEP_BUILD)/$$case.txt; status=1; fi; \
	done; exit $$status

# The reference's files come from its commit and the bench from the working tree, so both
# trees see the same stimulus. A commit's tree is laid out once.
lockstep-pair:
	@test -n "$(LOCKSTEP_DIR)" && test -f "$(LOCKSTEP_WORKING_SOURCES)" || { echo "lockstep-pair needs LOCKSTEP_DIR and LOCKSTEP_WORKING_SOURCES"; exit 1; }
	@commit=$$(git rev-parse --verify $(LOCKSTEP_REF)^{commit}) || exit 1; \
	tree=$(LOCKSTEP_BUILD)/trees/$$commit; \
	if [ ! -f $$tree/design.json ]; then \
	  rm -rf $$tree $$tree.new && mkdir -p $$tree.new && git archive $$commit rtl models design.json | tar -x -C $$tree.new && mv $$tree.new $$tree || exit 1; \
	fi; \
	rm -rf $(LOCKSTEP_DIR) && mkdir -p $(LOCKSTEP_DIR)/reference $(LOCKSTEP_DIR)/working; \
	echo "$$commit" > $(LOCKSTEP_DIR)/reference/commit.txt; \
	{ python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $$tree; \
	  ls $$tree/models/*.v 2>/dev/null | sort; printf '%s\n' $(SIM_BENCH); } > $(LOCKSTEP_DIR)/reference/sources.f
	@cp $(LOCKSTEP_WORKING_SOURCES) $(LOCKSTEP_DIR)/working/sources.f
	@python3 -c 'import json; [print(r) for r in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' > $(LOCKSTEP_DIR)/runs.txt
	@echo "lockstep: $(LOCKSTEP_REF) ($$(cat $(LOCKSTEP_DIR)/reference/commit.txt)) against $(LOCKSTEP_WORKING_SOURCES)"
	@$(MAKE) --no-print-directory -j $(LOCKSTEP_JOBS) lockstep-runs
	@python3 scripts/compare_port_records.py --runs $(LOCKSTEP_DIR)/runs.txt --reference $(LOCKSTEP_DIR)/reference \
	  --working $(LOCKSTEP_DIR)/working --top $(DESIGN_NAME) --seconds $(LOCKSTEP_SECONDS)

# runs go by their line in runs.txt, since a target named after one (test=workload) reads as an assignment
lockstep-runs: $(if $(wildcard $(LOCKSTEP_DIR)/runs.txt),$(foreach side,reference working,\
  $(foreach run,$(shell seq $$(grep -c . $(LOCKSTEP_DIR)/runs.txt)),$(LOCKSTEP_DIR)/$(side)/$(run).exit)))

# one run of one tree: its log, its port record and its exit code, which a time-out makes 124
$(LOCKSTEP_BUILD)/%.exit: FORCE
	@rm -f $(basename $@).rec $(basename $@).log $@
	@plusargs=$$(sed -n '$(notdir $*)p' $(@D)/../runs.txt); \
	timeout $(LOCKSTEP_SECONDS) poppy sim -f $(@D)/sources.f $(LOCKSTEP_RECORDER) --top $(SIM_TOP) --timescale 1ns/1ps \
	  --threads 1 --build-threads 1 --cache $(LOCKSTEP_BUILD)/cache $$plusargs +period_ns=$(SIM_PERIOD) \
	  +port_record=$(basename $@).rec > $(basename $@).log 2>&1 < /dev/null; \
	echo $$? > $@

.DEFAULT_GOAL := $(lockstep_goal)
