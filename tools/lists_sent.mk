# LISTS_SENT across the carry into bit 19, in poppy, on the RTL or on a patched copy of it

lists_sent_goal := $(.DEFAULT_GOAL)

LISTS_SENT_BUILD ?= build/lists_sent
LISTS_SENT_THREADS ?= 2
LISTS_SENT_BENCH = tests/lists_sent_carry_tb.sv
LISTS_SENT_RTL ?= $(SIM_RTL)

.PHONY: check-lists-sent lists-sent-mutant

check-lists-sent:
	@mkdir -p $(LISTS_SENT_BUILD)
	@poppy sim $(LISTS_SENT_RTL) $(SIM_MODELS) $(LISTS_SENT_BENCH) --top lists_sent_carry_tb --timescale 1ns/1ps \
	  --seed 1 --threads 1 --build-threads $(LISTS_SENT_THREADS) --cache $(LISTS_SENT_BUILD)/cache \
	  +period_ns=$(SIM_PERIOD) > $(LISTS_SENT_BUILD)/lists_sent.log 2>&1 < /dev/null; \
	  status=$$?; grep -e '^ERROR' -e 'reads' -e 'passed,' $(LISTS_SENT_BUILD)/lists_sent.log; \
	  last=$$(grep -v '^- ' $(LISTS_SENT_BUILD)/lists_sent.log | grep -v '^$$' | tail -n 1); echo "$$last"; \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "LISTS_SENT carry check failed (exit $$status)"; exit 1; fi

# the same run on a mutant's copy of the RTL (MUTANT, as in mutants.mk)
lists-sent-mutant: mutant-name
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/sources.f
	@$(MAKE) --no-print-directory check-lists-sent LISTS_SENT_BUILD=$(MUTANT_DIR)/lists_sent \
	  LISTS_SENT_RTL="$(addprefix $(MUTANT_DIR)/,$(SIM_RTL))"

.DEFAULT_GOAL := $(lists_sent_goal)
