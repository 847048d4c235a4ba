# testbench runs with poppy (bench), and with verilator built as sign-off builds it (bench-verilator)

sim_goal := $(.DEFAULT_GOAL)

SIM_DESIGN ?= design.json
SIM_BUILD ?= build/tb
SIM_JOBS ?= 2

sim_read = python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print($(1))'

SIM_TOP := $(shell $(call sim_read,d["bench"]["top"]))
SIM_PERIOD := $(shell $(call sim_read,d["clocks"][0]["period_ns"]))
SIM_RTL := $(shell $(call sim_read," ".join(d["files"])))
SIM_BENCH := $(shell $(call sim_read," ".join(d["bench"]["files"])))
SIM_MODELS := $(sort $(wildcard models/*.v))
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# one line per run: its name, then the last line it printed
define sim_runs
	@mkdir -p $(SIM_BUILD)/$(1)
	@python3 -c 'import json; [print(r) for r in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_BUILD)/$(1)/runs.txt
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
	  log=$(SIM_BUILD)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$plusargs +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; last="$$last (exit $$code)"; fi; \
	  printf '%-22s %-36s %6.2f s\n' "$$name" "$$last" "$$seconds"; \
	done < $(SIM_BUILD)/$(1)/runs.txt; \
	exit $$status
endef

$(SIM_BUILD)/sources.f: $(SIM_DESIGN) $(SIM_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SOURCES) > $@

bench: $(SIM_BUILD)/sources.f
	$(call sim_runs,poppy,poppy sim -f $(SIM_BUILD)/sources.f --top $(SIM_TOP) --timescale 1ns/1ps \
	  --threads 1 --build-threads $(SIM_JOBS) --cache $(SIM_BUILD)/poppy/cache)

$(SIM_BUILD)/verilator/V$(SIM_TOP): $(SIM_BUILD)/sources.f
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module $(SIM_TOP) -f $< \
	  -Mdir $(@D) --build-jobs $(SIM_JOBS) -o V$(SIM_TOP) > $(@D)/build.log 2>&1

bench-verilator: $(SIM_BUILD)/verilator/V$(SIM_TOP)
	$(call sim_runs,verilator,$<)

.PHONY: bench bench-verilator

# keep the including makefile's default goal
.DEFAULT_GOAL := $(sim_goal)
