# four-state check of the control outputs from an unknown start, in poppy

xcheck_goal := $(.DEFAULT_GOAL)

XCHECK_DESIGN ?= design.json
XCHECK_BUILD ?= build/xcheck
XCHECK_BENCH = tests/xcheck_tb.sv

XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))')
XCHECK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(XCHECK_DESIGN)"))["clocks"][0]["period_ns"])')
XCHECK_SOURCES := $(XCHECK_RTL) $(sort $(wildcard models/*.v)) $(XCHECK_BENCH)

# passes only on exit 0 with BENCH PASS as the last line
xcheck: $(XCHECK_DESIGN) $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_BUILD)/sources.f
	@poppy sim -f $(XCHECK_BUILD)/sources.f --top xcheck_tb --timescale 1ns/1ps --seed 1 --threads 1 \
	  --cache $(XCHECK_BUILD)/cache +period_ns=$(XCHECK_PERIOD) > $(XCHECK_BUILD)/xcheck.log 2>&1 < /dev/null; \
	  status=$$?; grep -v '^- ' $(XCHECK_BUILD)/xcheck.log | tail -n 25; \
	  last=$$(grep -v '^- ' $(XCHECK_BUILD)/xcheck.log | grep -v '^$$' | tail -n 1); \
	  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then echo "xcheck failed (exit $$status)"; exit 1; fi

.PHONY: xcheck

.DEFAULT_GOAL := $(xcheck_goal)
