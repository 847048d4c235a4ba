# a mutant of the RTL, a patch in tests/cases, on a copy, in the simulator checks

mutants_goal := $(.DEFAULT_GOAL)

MUTANT_BUILD ?= build/tb/mutants
MUTANT ?=
# each mutant that a check must catch, as patch:check
MUTANT_KILLS ?= mutant_lane6_partial_low_bit10_stuck0:bench mutant_lane7_partner_valid0_stuck1:bench \
  mutant_hit_writer_tag_bit1_inverted:bench mutant_lists_sent_bit19_stuck0:lists-sent \
  mutant_lane3_waiting_inverted:lane-clocks mutant_lane6_gate_busy_stuck1:lane-clocks \
  mutant_lane9_live4_stuck1:lane-clocks mutant_lane6_select_live_reset1:lane-clocks
MUTANT_DIR = $(MUTANT_BUILD)/$(MUTANT)

.PHONY: bench-mutant lane-clocks-mutant check-mutant-kills mutant-name

mutant-name:
	@test -n "$(MUTANT)" && test -f tests/cases/$(MUTANT).patch || { echo "MUTANT names no patch in tests/cases: '$(MUTANT)'"; exit 1; }

# the copy, patched, and its source list for the bench
$(MUTANT_BUILD)/%/sources.f: tests/cases/%.patch $(wildcard rtl/*.sv) design.json FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@patch -s -p1 -d $(@D) < $< || { echo "$*: patch does not apply"; exit 1; }
	@printf '%s\n' $(addprefix $(@D)/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $@

bench-mutant: mutant-name
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/sources.f
	$(call sim_runs,mutants/$(MUTANT),poppy sim -f $(MUTANT_DIR)/sources.f --top $(SIM_TOP) --timescale 1ns/1ps \
	  --threads 1 --build-threads $(SIM_JOBS) --cache $(MUTANT_DIR)/cache)

lane-clocks-mutant: mutant-name
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/sources.f
	@$(MAKE) --no-print-directory lane-clocks-rtl LANE_CLOCKS_BUILD=$(MUTANT_DIR)/lane_clocks \
	  LANE_CLOCKS_RTL="$(addprefix $(MUTANT_DIR)/,$(LANE_CLOCKS_RTL))"

# Each check: its run on the true RTL, its run on a mutant's copy, and the logs of that copy's runs.
MUTANT_RTL_bench = bench
MUTANT_RUN_bench = bench-mutant
MUTANT_LOGS_bench = *.log
MUTANT_RTL_lane-clocks = lane-clocks-rtl
MUTANT_RUN_lane-clocks = lane-clocks-mutant
MUTANT_LOGS_lane-clocks = lane_clocks/rtl/lane_clocks.log
MUTANT_RTL_lists-sent = check-lists-sent
MUTANT_RUN_lists-sent = lists-sent-mutant
MUTANT_LOGS_lists-sent = lists_sent/lists_sent.log

mutant_patch = $(firstword $(subst :, ,$(1)))
mutant_check = $(word 2,$(subst :, ,$(1)))
MUTANT_CHECKS = $(sort $(foreach kill,$(MUTANT_KILLS),$(call mutant_check,$(kill))))

# one mutant and its check: $(1) is the patch's name, $(2) the check
define mutant_kill
	if [ -z "$(MUTANT_RUN_$(2))" ]; then echo "$(1): no check named '$(2)'"; status=1; else \
	  $(MAKE) --no-print-directory $(MUTANT_RUN_$(2)) MUTANT=$(1) > $(MUTANT_BUILD)/$(1).txt 2>&1; \
	  runs=$$(grep -l '^BENCH FAIL' $(addprefix $(MUTANT_BUILD)/$(1)/,$(MUTANT_LOGS_$(2))) 2>/dev/null | \
	    sed 's|.*/||; s|\.log$$||' | xargs); \
	  if [ -n "$$runs" ]; then echo "$(1): caught by $(MUTANT_RUN_$(2)) ($$runs)"; \
	  else echo "$(1): not caught by $(MUTANT_RUN_$(2))"; tail -n 14 $(MUTANT_BUILD)/$(1).txt; status=1; fi; \
	fi;
endef

# A mutant is caught when a run of its check ends with BENCH FAIL, the check's own verdict. A
# build that fails, or runs that end otherwise, catch nothing, and the true RTL must pass every
# check used first.
check-mutant-kills: $(foreach check,$(MUTANT_CHECKS),$(or $(MUTANT_RTL_$(check)),unknown-check-$(check)))
	@mkdir -p $(MUTANT_BUILD)
	@status=0; \
	$(foreach kill,$(MUTANT_KILLS),$(call mutant_kill,$(call mutant_patch,$(kill)),$(call mutant_check,$(kill)))) \
	exit $$status

.DEFAULT_GOAL := $(mutants_goal)
