TOOL_THREADS ?= 8

# synthesis: script, output folder, constraints, then the sources
SYNTH_CMD = gatesyn tools/synth.tcl

# layout: one stage script a run, logged beside its database
PNR_CMD = laypnr -exit -no_splash -threads $(TOOL_THREADS)
# timer settings for the hand-off views, so that they time like sign-off
PNR_TIMER_SETTINGS = tools/timer.tcl

# equivalence of a netlist with the RTL
EQUIV_REF_CMD = gatesyn ref --top $(DESIGN_NAME)
EQUIV_CMD = eqcheck --config

TOOL_VERSIONS_CMD = gatesyn --version; laypnr --version; eqcheck --version

# equivalence checks, each in a real folder with its inputs one folder below,
# since the checker refuses links and inputs in its own folder; the netlists,
# the synthesis folder and the check folders can be set to check a copy
EQUIV_THREADS = 4
EQUIV_BUDGET ?= 1800
EQUIV_SYNTH ?= $(BUILD)/synth
EQUIV_NETLIST ?= $(EQUIV_SYNTH)/$(DESIGN_NAME).v
EQUIV_FINAL_NETLIST ?= $(LAYOUT_BUILD)/final/$(DESIGN_NAME).v
EQUIV_DIR ?= $(realpath $(BUILD))/equiv
EQUIV_FINAL_DIR ?= $(realpath $(BUILD))/equiv_final
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach memory,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

.PHONY: equiv equiv-final

# reference and hints of one check: $(1) is the folder, $(2) more options of the reference
define equiv_reference
	rm -rf $(1) && mkdir -p $(1)/in
	$(EQUIV_REF_CMD) -G LANES=$(LANES) $(2) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --findings $(1)/findings.txt \
	  -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/findings.txt || true
	cp -r $(EQUIV_SYNTH)/stages $(1)/in/stages
endef

# the designs of a check against the RTL, and the synthesis' rungs that lead to the netlist
EQUIV_RTL_INPUTS = echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']";
EQUIV_HINTS = echo "hints: ['in/stages']";

# job file of one check and its run: $(1) is the folder, $(2) more lines, $(3) the designs
define equiv_job
	$(call equiv_job_file,$(1),$(2),$(3))
	cd $(1) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
endef

define equiv_job_file
	{ echo "input_paths:"; \
	  $(3) \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: ['clk']"; \
$(2)	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
endef

# the synthesized netlist
equiv: $(EQUIV_NETLIST)
	$(call equiv_reference,$(EQUIV_DIR),)
	cp $< $(EQUIV_DIR)/in/net.v
	$(call equiv_job,$(EQUIV_DIR),$(EQUIV_HINTS),$(EQUIV_RTL_INPUTS))

# the last netlist of the flow, with scan held off and the chains' outputs taken off both sides
EQUIV_SCAN_OFF = echo "constants: {scan_en: 0$(comma) test_mode: 0}";
$(LAYOUT_BUILD)/final/$(DESIGN_NAME).v: $(LAYOUT_BUILD)/final/$(DESIGN_NAME).odb
equiv-final: $(EQUIV_FINAL_NETLIST)
	$(call equiv_reference,$(EQUIV_FINAL_DIR),--remove-port scan_out)
	python3 scripts/netlist_for_equiv.py $< $(EQUIV_FINAL_DIR)/in/net.v --remove-port scan_out \
	  $(if $(filter $(ECO_BUILD)/%,$<),$(EQUIV_ECO_REGISTER_NAMES))
	$(call equiv_job,$(EQUIV_FINAL_DIR),$(EQUIV_SCAN_OFF) $(EQUIV_HINTS),$(EQUIV_RTL_INPUTS))

# The ECO'd netlist against the synthesized netlist of the same RTL, which equiv
# proves against the RTL. Outside the changes the ECO'd netlist follows release
# 1.0's synthesis, so the rungs of neither synthesis lead to it from the RTL.
EQUIV_ECO_DIR ?= $(realpath $(BUILD))/equiv_eco
EQUIV_ECO_NETLIST ?= $(ECO_BUILD)/final/$(DESIGN_NAME).v
EQUIV_ECO_INPUTS = echo "  - ['in/synth.v']"; echo "  - ['in/net.v']";
# spare flops that a change took are named as the registers they stand for (EQUIV_ECO_NAMES)
EQUIV_ECO_REGISTER_NAMES = $(foreach pair,$(EQUIV_ECO_NAMES),--register-name '$(pair)')
.PHONY: equiv-eco
equiv-eco: $(EQUIV_NETLIST) $(EQUIV_ECO_NETLIST)
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	python3 scripts/netlist_for_equiv.py --synthesized $(EQUIV_NETLIST) $(EQUIV_ECO_DIR)/in/synth.v --remove-port scan_out
	python3 scripts/netlist_for_equiv.py $(EQUIV_ECO_NETLIST) $(EQUIV_ECO_DIR)/in/net.v --remove-port scan_out \
	  $(EQUIV_ECO_REGISTER_NAMES)
	$(call equiv_job,$(EQUIV_ECO_DIR),$(EQUIV_SCAN_OFF),$(EQUIV_ECO_INPUTS))


# The same job on a copy of the ECO'd netlist with one gate of the change
# rewired must end not equivalent (exit 1) with a counterexample; an undecided
# end (exit 2) fails here.
EQUIV_REWIRED_DIR ?= $(realpath $(BUILD))/equiv_eco_rewired
EQUIV_REWIRE ?= spare_lane0_nand2_2:B:A
.PHONY: equiv-eco-rewired
equiv-eco-rewired: $(EQUIV_NETLIST) $(EQUIV_ECO_NETLIST)
	rm -rf $(EQUIV_REWIRED_DIR) && mkdir -p $(EQUIV_REWIRED_DIR)/in
	python3 scripts/netlist_for_equiv.py --synthesized $(EQUIV_NETLIST) $(EQUIV_REWIRED_DIR)/in/synth.v --remove-port scan_out
	python3 scripts/netlist_for_equiv.py $(EQUIV_ECO_NETLIST) $(EQUIV_REWIRED_DIR)/in/net.v --remove-port scan_out \
	  $(EQUIV_ECO_REGISTER_NAMES) --rewire $(EQUIV_REWIRE)
	$(call equiv_job_file,$(EQUIV_REWIRED_DIR),$(EQUIV_SCAN_OFF),$(EQUIV_ECO_INPUTS))
	cd $(EQUIV_REWIRED_DIR) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; status=$$?; tail -8 equiv.log; \
	  if [ $$status -ne 1 ]; then echo "equiv-eco-rewired: the rewired copy ended with exit $$status, not a difference"; exit 1; fi
	@echo "equiv-eco-rewired: the rewired copy differs, as it must"
