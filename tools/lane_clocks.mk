# lane clock check in poppy, on the RTL and on the synthesized and routed netlists

lane_clocks_goal := $(.DEFAULT_GOAL)

LANE_CLOCKS_BUILD ?= build/lane_clocks
LANE_CLOCKS_THREADS ?= 2
LANE_CLOCKS_BENCH = tests/lane_clocks_tb.sv
# a probe file of one's own in place of the written one, to see the check fail on it
LANE_CLOCKS_PROBES ?=
LANE_CLOCKS_DESIGN ?= design.json
LANE_CLOCKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_CLOCKS_DESIGN)"))["files"]))')
LANE_CLOCKS_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(LANE_CLOCKS_DESIGN)"))["clocks"][0]["period_ns"])')
LANE_CLOCKS_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
LANE_CLOCKS_MACROS = $(foreach memory,$(MACRO_NAMES),models/$(memory).v)

# one run: $(1) is its name, $(2) the netlist (none for the RTL) and $(3) the design's sources
define lane_clocks_run
	@mkdir -p $(LANE_CLOCKS_BUILD)/$(1)
	@$(if $(LANE_CLOCKS_PROBES),cp $(LANE_CLOCKS_PROBES) $(LANE_CLOCKS_BUILD)/$(1)/lane_clock_probes.svh,\
	  python3 tests/lane_clock_probes.py --lanes $(LANES) $(if $(2),--netlist $(2)) \
	  -o $(LANE_CLOCKS_BUILD)/$(1)/lane_clock_probes.svh) || { echo "$(1): BENCH FAIL"; exit 1; }
	@poppy sim $(3) $(LANE_CLOCKS_BENCH) --top lane_clocks_tb --timescale 1ns/1ps -nospecify \
	  +incdir+$(LANE_CLOCKS_BUILD)/$(1) --seed 1 --threads 1 --build-threads $(LANE_CLOCKS_THREADS) \
	  --cache $(LANE_CLOCKS_BUILD)/$(1)/cache +period_ns=$(LANE_CLOCKS_PERIOD) \
	  > $(LANE_CLOCKS_BUILD)/$(1)/lane_clocks.log 2>&1 < /dev/null; \
	  status=$$?; grep -e '^ERROR' -e '^lane ' -e '^roads:' -e '^core resets:' -e '^crossing' -e 'passed,' -e '^BENCH' \
	    $(LANE_CLOCKS_BUILD)/$(1)/lane_clocks.log | sed 's/^/$(1): /'; \
	  last=$$(grep -v '^- ' $(LANE_CLOCKS_BUILD)/$(1)/lane_clocks.log | grep -v '^$$' | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "$(1): lane clock check failed (exit $$status)"; exit 1; fi
endef

# The kit models its RVT cells only. The LVT and SLVT cells have the same functions and pins, so a
# copy of each netlist names the RVT cell in their place.
lane_clocks_netlist = $(if $(filter final,$(1)),$(LAYOUT_BUILD)/final,$(LAYOUT_SYNTH))/$(DESIGN_NAME).v
$(LANE_CLOCKS_BUILD)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@test -f $(call lane_clocks_netlist,$*) || { echo "$*: no netlist $(call lane_clocks_netlist,$*)"; echo "$*: BENCH FAIL"; exit 1; }
	@sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(call lane_clocks_netlist,$*) > $@

.PHONY: check-lane-clocks lane-clocks-rtl lane-clocks-synth lane-clocks-final lane-clocks-bad-probes

lane-clocks-rtl:
	$(call lane_clocks_run,rtl,,$(LANE_CLOCKS_RTL) $(sort $(wildcard models/*.v)))

lane-clocks-synth: $(LANE_CLOCKS_BUILD)/synth/netlist.v
	$(call lane_clocks_run,synth,$(call lane_clocks_netlist,synth),$< $(LANE_CLOCKS_CELLS) $(LANE_CLOCKS_MACROS))

lane-clocks-final: $(LANE_CLOCKS_BUILD)/final/netlist.v
	$(call lane_clocks_run,final,$(call lane_clocks_netlist,final),$< $(LANE_CLOCKS_CELLS) $(LANE_CLOCKS_MACROS))

# the RTL with lane 3 probed at lane 4's gate, which must end with BENCH FAIL
LANE_CLOCKS_BAD_PROBES = tests/cases/lane_clock_probes_wrong_gate.svh
lane-clocks-bad-probes:
	@mkdir -p $(LANE_CLOCKS_BUILD)
	@! $(MAKE) --no-print-directory lane-clocks-rtl LANE_CLOCKS_BUILD=$(LANE_CLOCKS_BUILD)/bad_probes \
	  LANE_CLOCKS_PROBES=$(LANE_CLOCKS_BAD_PROBES) > $(LANE_CLOCKS_BUILD)/bad_probes.txt 2>&1 || \
	  { cat $(LANE_CLOCKS_BUILD)/bad_probes.txt; echo "bad probes: not caught"; exit 1; }
	@grep -q '^BENCH FAIL' $(LANE_CLOCKS_BUILD)/bad_probes/rtl/lane_clocks.log || \
	  { cat $(LANE_CLOCKS_BUILD)/bad_probes.txt; echo "bad probes: the run ended without BENCH FAIL"; exit 1; }
	@{ grep '^rtl: ERROR' $(LANE_CLOCKS_BUILD)/bad_probes.txt | head -n 3; grep -e 'differing (' -e '^rtl: BENCH' \
	  $(LANE_CLOCKS_BUILD)/bad_probes.txt; } | sed 's/^rtl/bad probes/'
	@echo "bad probes: caught"

# all three run, and the target fails if any of them fails
check-lane-clocks:
	@status=0; \
	for run in rtl synth final; do $(MAKE) --no-print-directory lane-clocks-$$run || status=1; done; \
	exit $$status

.DEFAULT_GOAL := $(lane_clocks_goal)
