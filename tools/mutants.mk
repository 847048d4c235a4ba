# a mutant of the RTL, a patch in tests/cases, on a copy: bench and lane clocks in poppy, equivalence

mutants_goal := $(.DEFAULT_GOAL)

MUTANT_BUILD ?= build/tb/mutants
MUTANT ?=
MUTANT_KILLS ?= mutant_lane6_partial_low_bit10_stuck0 mutant_lane7_partner_valid0_stuck1 \
  mutant_hit_writer_tag_bit1_inverted
# cores for synthesis and the equivalence checker, e.g. 0-2; empty leaves them free
MUTANT_CPUS ?=
MUTANT_PIN = $(if $(MUTANT_CPUS),taskset -c $(MUTANT_CPUS))
MUTANT_DIR = $(MUTANT_BUILD)/$(MUTANT)

.PHONY: bench-mutant lane-clocks-mutant equiv-mutant check-mutant-kills mutant-name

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

# A mutant is caught when a run ends with BENCH FAIL, the bench's own verdict. A build that
# fails, or runs that end otherwise, catch nothing, and the true RTL must pass every run first.
check-mutant-kills: bench
	@mkdir -p $(MUTANT_BUILD)
	@status=0; \
	for mutant in $(MUTANT_KILLS); do \
	  $(MAKE) --no-print-directory bench-mutant MUTANT=$$mutant > $(MUTANT_BUILD)/$$mutant.txt 2>&1; \
	  runs=$$(grep -l '^BENCH FAIL' $(MUTANT_BUILD)/$$mutant/*.log 2>/dev/null | sed 's|.*/||; s|\.log$$||' | xargs); \
	  if [ -n "$$runs" ]; then echo "$$mutant: caught by $$runs"; \
	  else echo "$$mutant: not caught"; tail -n 14 $(MUTANT_BUILD)/$$mutant.txt; status=1; fi; \
	done; exit $$status

# The patched copy synthesized as the flow does, against the reference of the true RTL, with
# the copy's stages as hints, as in equiv. Only EQUIVALENT with exit 0 passes.
equiv-mutant: mutant-name
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/sources.f
	rm -rf $(MUTANT_DIR)/synth && mkdir -p $(MUTANT_DIR)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) $(MUTANT_PIN) $(SYNTH_CMD) $(MUTANT_DIR)/synth $(FUNC_SDC) \
	  $(addprefix $(MUTANT_DIR)/,$(RTL_FILES)) > $(MUTANT_DIR)/synth/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/synth/synth.log; exit 1; }
	@$(MUTANT_PIN) $(MAKE) --no-print-directory equiv-mutant-job EQUIV_SYNTH=$(MUTANT_DIR)/synth \
	  EQUIV_DIR=$$(realpath $(MUTANT_DIR))/equiv EQUIV_THREADS=3

.PHONY: equiv-mutant-job
equiv-mutant-job:
	$(call equiv_reference,$(EQUIV_DIR),)
	cp $(EQUIV_SYNTH)/$(DESIGN_NAME).v $(EQUIV_DIR)/in/net.v
	$(call equiv_job,$(EQUIV_DIR),$(EQUIV_HINTS),$(EQUIV_RTL_INPUTS))

.DEFAULT_GOAL := $(mutants_goal)
