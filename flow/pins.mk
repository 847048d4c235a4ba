# Signal pins of a layout against release 1.2's: the die height, the west and
# east pins, the order along every edge and the pins kept at the southwest
# corner. PINS_STAGE=floorplan judges a level's floorplan before it is placed.
PINS_STAGE ?= final
PINS_DEF = $(LAYOUT_BUILD)/$(PINS_STAGE)/$(DESIGN_NAME).def
PINS_REFERENCE = flow/hsel_1200/pins.tsv
PINS_CASES = $(LAYOUT_BUILD)/pin_checks
PIN_CHECK = python3 scripts/check_pins.py --reference $(PINS_REFERENCE)

.PHONY: check-pins check-pins-cases
check-pins: $(PINS_DEF)
	$(PIN_CHECK) $(PINS_DEF)

# each faulty copy must fail by its own rule and by no other
PIN_FAULTS = east_pin_moved:edge south_pins_swapped:order die_shorter:height
check-pins-cases: check-pins
	@mkdir -p $(PINS_CASES)
	@for fault in $(PIN_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault#*:}; \
	  python3 tests/cases/pin_faults.py $$name $(PINS_DEF) $(PINS_CASES)/$$name.def || exit 1; \
	  $(PIN_CHECK) $(PINS_CASES)/$$name.def > $(PINS_CASES)/$$name.txt 2>&1; status=$$?; \
	  grep -E '^(MISS|pin check)' $(PINS_CASES)/$$name.txt; \
	  rules=$$(sed -n 's/^MISS: \([a-z]*\):.*/\1/p' $(PINS_CASES)/$$name.txt | sort -u | tr '\n' ' '); \
	  if [ $$status -ne 1 ] || [ "$$rules" != "$$rule " ]; then \
	    echo "check-pins-cases: $$name ended with exit $$status and misses of '$$rules', not of $$rule alone"; exit 1; fi; \
	done
	@echo "check-pins-cases: each faulty copy fails by its own rule, as it must"
