# scan shift of the routed netlist in poppy, with cell models written from the kit's Liberty

SCAN_NETLIST ?= $(LAYOUT_BUILD)/final/$(DESIGN_NAME).v
SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 4
SCAN_SYNCHRONIZERS = u_core_reset u_ctrl_reset
SCAN_SPARES = spare_
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SCAN_MACRO_MODELS = $(foreach memory,$(MACRO_NAMES),models/$(memory).v)

.PHONY: scan-shift
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; echo "BENCH FAIL"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@start=$$(date +%s.%N); \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --macro-model $(SCAN_MACRO_MODELS) --synchronizer $(SCAN_SYNCHRONIZERS) --spare $(SCAN_SPARES) \
	  $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
	  --chains $(SCAN_BUILD)/chains.txt --order $(SCAN_BUILD)/order.txt --models $(SCAN_BUILD)/cells.v > $(SCAN_BUILD)/chains.log 2>&1 \
	  || { cat $(SCAN_BUILD)/chains.log; echo "BENCH FAIL"; exit 1; }; \
	traced=$$(date +%s.%N); \
	poppy sim $(SCAN_BUILD)/cells.v $(SCAN_MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
	  --top scan_shift_tb --timescale 1ns/1ps -nospecify --threads 1 --build-threads $(SCAN_THREADS) \
	  --cache $(SCAN_BUILD)/cache +chains=$(SCAN_BUILD)/chains.txt > $(SCAN_BUILD)/shift.log 2>&1; \
	status=$$?; \
	finished=$$(date +%s.%N); \
	grep -v -e '^chain [0-9]*:' $(SCAN_BUILD)/chains.log; \
	grep -e '^chain ' -e '^balance' -e '^coverage' -e 'passed,' -e '^BENCH' -e 'error' -e 'FATAL' $(SCAN_BUILD)/shift.log; \
	printf 'netlist %s, trace %.1f s, simulation %.1f s\n' $(SCAN_NETLIST) \
	  $$(echo "$$traced - $$start" | bc) $$(echo "$$finished - $$traced" | bc); \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(SCAN_BUILD)/shift.log
