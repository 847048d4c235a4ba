# The drop-in checks compare a layout with release 1.2. They read what the flow
# and sign-off have built and start neither.

# the layout, and sign-off's parasitics of it (a folder of SS.spef and FF.spef)
# or, where DROPIN_PARASITICS is empty, the flow's own extraction
DROPIN_LAYOUT ?= $(LAYOUT_BUILD)
DROPIN_DEF ?= $(DROPIN_LAYOUT)/final/$(DESIGN_NAME).def
DROPIN_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
DROPIN_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
DROPIN_DIR = build/dropin
DROPIN_OUT ?= $(DROPIN_DIR)/arrivals
DROPIN_CORNERS = ss ff
dropin_spef = $(if $(DROPIN_PARASITICS),$(DROPIN_PARASITICS)/$(call upper,$(1)).spef,$(DROPIN_LAYOUT)/final/$(DESIGN_NAME).spef)

# release 1.2's layout and sign-off's parasitics of it, for the references and the cases
RELEASE_DEF = $(ECO_FINAL).def
RELEASE_PARASITICS = build/signoff/$(DESIGN_NAME)/parasitics
PORT_ARRIVALS = signoff/hsel_1200.port_arrivals.tsv
SUPPLY_PINS = signoff/hsel_1200.supply_pins.tsv
SUPPLY_PINS_ABSTRACT = $(DROPIN_DIR)/release-1.2/handoff

.PHONY: check-dropin check-port-arrivals check-supply-pins check-supply-pins-def \
  port-arrivals-reference supply-pins-reference check-port-arrivals-case check-supply-pins-case
check-dropin: check-port-arrivals check-supply-pins check-supply-pins-def

# one timer session of one corner: corner, DEF, parasitics, output stem and reference
define port_arrivals
{ echo "check_port_arrivals.tcl at $(1): $(2) with $(3)"; \
  CHECK_CORNER=$(1) CHECK_DEF=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(LAYOUT_SDC) CHECK_OUT=$(4).tsv CHECK_REFERENCE=$(5) \
    $(CHECK_SESSION) scripts/check_port_arrivals.tcl > $(4).log 2>&1; result=$$?; \
  grep -v '^\[INFO' $(4).log; test $$result -eq 0; }
endef

check-port-arrivals:
	@mkdir -p $(DROPIN_OUT)
	@status=0; $(foreach corner,$(DROPIN_CORNERS),$(call port_arrivals,$(corner),$(DROPIN_DEF),$(call dropin_spef,$(corner)),$(DROPIN_OUT)/$(corner),$(PORT_ARRIVALS)) || status=1;) exit $$status

# The reference is written from release 1.2's layout by the same script, with
# the sha256 of the DEF that it read.
port-arrivals-reference:
	@mkdir -p $(DROPIN_DIR)/reference
	@$(foreach corner,$(DROPIN_CORNERS),$(call port_arrivals,$(corner),$(RELEASE_DEF),$(RELEASE_PARASITICS)/$(call upper,$(corner)).spef,$(DROPIN_DIR)/reference/$(corner),) &&) true
	{ echo "# Mean clock arrival at each group of port registers of release 1.2, at SS and FF, with sign-off's parasitics."; \
	  echo "# Written by make port-arrivals-reference (scripts/check_port_arrivals.tcl); not to be edited."; \
	  echo "# layout sha256 $$(sha256sum < $(RELEASE_DEF) | cut -d' ' -f1)"; \
	  printf 'corner\tgroup\tregisters\tmean_ps\tmin_ps\tmax_ps\n'; \
	  cat $(foreach corner,$(DROPIN_CORNERS),$(DROPIN_DIR)/reference/$(corner).tsv); } > $(PORT_ARRIVALS)
	@cat $(PORT_ARRIVALS)

# Release 1.2's layout with two buffers in front of the clock pin of each
# register that takes a hit input. The check must fail at both corners on the
# roads and hits group alone.
LATE_HIT_CLOCKS = $(DROPIN_DIR)/late_hit_clocks
check-port-arrivals-case:
	rm -rf $(LATE_HIT_CLOCKS) && mkdir -p $(LATE_HIT_CLOCKS)
	CASE_DEF=$(RELEASE_DEF) CASE_DIR=$(LATE_HIT_CLOCKS) $(CHECK_SESSION) tests/cases/late_hit_clocks.tcl \
	  > $(LATE_HIT_CLOCKS)/case.log 2>&1 || { tail -20 $(LATE_HIT_CLOCKS)/case.log; exit 1; }
	@grep '^late_hit_clocks' $(LATE_HIT_CLOCKS)/case.log
	$(foreach corner,$(DROPIN_CORNERS),python3 tests/cases/late_hit_clocks_spef.py $(RELEASE_PARASITICS)/$(call upper,$(corner)).spef \
	  $(LATE_HIT_CLOCKS)/buffers.tsv $(LATE_HIT_CLOCKS)/$(call upper,$(corner)).spef &&) true
	@$(MAKE) --no-print-directory check-port-arrivals DROPIN_DEF=$(LATE_HIT_CLOCKS)/final/$(DESIGN_NAME).def \
	  DROPIN_PARASITICS=$(LATE_HIT_CLOCKS) DROPIN_OUT=$(LATE_HIT_CLOCKS)/arrivals > $(LATE_HIT_CLOCKS)/check.txt 2>&1; status=$$?; cat $(LATE_HIT_CLOCKS)/check.txt; \
	  late=$$(grep -c '^MISS: roads_hits mean arrival' $(LATE_HIT_CLOCKS)/check.txt); \
	  misses=$$(grep -c '^MISS' $(LATE_HIT_CLOCKS)/check.txt); \
	  if [ $$status -eq 0 ] || [ $$late -ne $(words $(DROPIN_CORNERS)) ] || [ $$misses -ne $$late ]; then \
	    echo "check-port-arrivals-case: exit $$status with $$misses misses, $$late of them the late hit registers"; exit 1; fi
	@echo "check-port-arrivals-case: the late hit registers fail the check at every corner, as they must"

# supply pins of the layout's abstract, and the supply stripes of its DEF on M8 and M9
check-supply-pins:
	python3 scripts/supply_pins.py check $(SUPPLY_PINS) --lef $(DROPIN_LEF)

# The abstract's supply pins are the M8 and M9 straps, and both are compared.
SUPPLY_PIN_LAYERS ?= M8 M9
check-supply-pins-def:
	python3 scripts/supply_pins.py check $(SUPPLY_PINS) --def $(DROPIN_DEF) --layers $(SUPPLY_PIN_LAYERS)

# The reference comes from release 1.2's abstract, written afresh from its
# final layout by the hand-off step.
supply-pins-reference:
	$(MAKE) --no-print-directory $(SUPPLY_PINS_ABSTRACT)/$(DESIGN_NAME).lef HANDOFF_DIR=$(SUPPLY_PINS_ABSTRACT) \
	  HANDOFF_FINAL=$(ECO_FINAL) HANDOFF_SIGNOFF=build/signoff/$(DESIGN_NAME)
	python3 scripts/supply_pins.py extract --lef $(SUPPLY_PINS_ABSTRACT)/$(DESIGN_NAME).lef --out $(SUPPLY_PINS) \
	  --note "Supply pin shapes (VDD and VSS) of release 1.2's hand-off abstract, in microns from the die's corner." \
	  --note "Written by make supply-pins-reference (scripts/supply_pins.py extract); not to be edited."

# Release 1.2's abstract and DEF pass, and each with one VDD strap on M9 moved
# must fail with that strap alone missing and its moved copy extra.
MOVED_M9_STRAP = $(DROPIN_DIR)/moved_m9_strap
check-supply-pins-case:
	@mkdir -p $(MOVED_M9_STRAP)
	python3 scripts/supply_pins.py check $(SUPPLY_PINS) --lef $(SUPPLY_PINS_ABSTRACT)/$(DESIGN_NAME).lef
	python3 scripts/supply_pins.py check $(SUPPLY_PINS) --def $(RELEASE_DEF) --layers M9
	python3 tests/cases/moved_m9_strap.py lef $(SUPPLY_PINS_ABSTRACT)/$(DESIGN_NAME).lef $(MOVED_M9_STRAP)/$(DESIGN_NAME).lef
	python3 tests/cases/moved_m9_strap.py def $(RELEASE_DEF) $(MOVED_M9_STRAP)/$(DESIGN_NAME).def
	@for source in "--lef $(MOVED_M9_STRAP)/$(DESIGN_NAME).lef" "--def $(MOVED_M9_STRAP)/$(DESIGN_NAME).def --layers M9"; do \
	  python3 scripts/supply_pins.py check $(SUPPLY_PINS) $$source > $(MOVED_M9_STRAP)/check.txt; status=$$?; \
	  cat $(MOVED_M9_STRAP)/check.txt; \
	  misses=$$(grep -c '^MISS' $(MOVED_M9_STRAP)/check.txt); \
	  moved=$$(grep -cE '^MISS: (missing|extra) VDD M9 ' $(MOVED_M9_STRAP)/check.txt); \
	  if [ $$status -ne 1 ] || [ $$misses -ne 2 ] || [ $$moved -ne 2 ]; then \
	    echo "check-supply-pins-case: $$source ended with exit $$status and $$misses misses, not the moved strap"; exit 1; fi; \
	done
	@echo "check-supply-pins-case: the moved M9 strap fails both checks, as it must"
