TOOL_THREADS ?= 8

# synthesis: script, output folder, constraints, then the sources
SYNTH_CMD = gatesyn tools/synth.tcl

# layout: one stage script a run, logged beside its database
PNR_CMD = laypnr -exit -no_splash -threads $(TOOL_THREADS)

# equivalence of a netlist with the RTL
EQUIV_REF_CMD = gatesyn ref --top $(DESIGN_NAME)
EQUIV_CMD = eqcheck --config

TOOL_VERSIONS_CMD = gatesyn --version; laypnr --version; eqcheck --version

# equivalence of the synthesized netlist with the RTL; the checker refuses
# links and inputs in its own folder, so it runs in the real build folder
EQUIV_DIR = $(realpath $(BUILD))/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach memory,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

.PHONY: equiv equiv-final

# job file of one check: $(1) is the folder
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: ['clk']"; \
$(2)	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $(1) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef

# the synthesized netlist
equiv: $(BUILD)/synth/$(DESIGN_NAME).v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_CMD) -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $< $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR),)

# the last netlist of the flow, with scan held off and the chains' outputs taken off both sides
EQUIV_FINAL_DIR = $(realpath $(BUILD))/equiv_final
EQUIV_SCAN_OFF = echo "constants: {scan_en: 0$(comma) test_mode: 0}";
equiv-final: $(BUILD)/final/$(DESIGN_NAME).odb
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	$(EQUIV_REF_CMD) -G LANES=$(LANES) --remove-port scan_out $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(EQUIV_FINAL_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_FINAL_DIR)/ref.log 2>&1
	python3 scripts/netlist_for_equiv.py $(BUILD)/final/$(DESIGN_NAME).v $(EQUIV_FINAL_DIR)/in/net.v --remove-port scan_out
	cp -r $(BUILD)/synth/stages $(EQUIV_FINAL_DIR)/in/stages
	$(call equiv_job,$(EQUIV_FINAL_DIR),$(EQUIV_SCAN_OFF))
