# Project checks of the 1.1 GHz grade

FAST_CHECK_OUT := build/fast/checks

# Pins of the grade's top
# The grade stands in for the released block, so its top's pins must equal the released top's in name,
# position, layer and order, in the final DEF and in the LEF that the hand-off writes. The DEFs are read
# where they are and are no prerequisites, so that no layout stage is ever started from here.
TOP_PINS_DEF := build/taiko_ovp/final/final.def
TOP_PINS_FAST_DEF := build/taiko_ovp_fast/final/final.def
TOP_PINS_LEF := $(handoff_stem_taiko_ovp).lef
TOP_PINS_FAST_LEF := $(handoff_stem_taiko_ovp_fast).lef
TOP_PINS_OUT := $(FAST_CHECK_OUT)/taiko_ovp
TOP_PINS_BAD := $(FAST_CHECK_OUT)/bad/top_pins
TOP_PINS_BAD_COUNTS := differ from the released top.s: 2 out of order, 3 moved, 0 on another layer

check-top-pins-fast: $(TOP_PINS_LEF) $(TOP_PINS_FAST_LEF) checks/top_pins.py
	@mkdir -p $(TOP_PINS_OUT)
	@echo "check: pins of the grade's top against the released top's"
	@status=0; \
	  python3 checks/top_pins.py DEF $(TOP_PINS_DEF) $(TOP_PINS_FAST_DEF) \
	    > $(TOP_PINS_OUT)/top_pins_def.log 2>&1 || status=1; \
	  grep -E '^(top_pins|PASS|FAIL|Traceback)' $(TOP_PINS_OUT)/top_pins_def.log; \
	  python3 checks/top_pins.py LEF $(TOP_PINS_LEF) $(TOP_PINS_FAST_LEF) \
	    > $(TOP_PINS_OUT)/top_pins_lef.log 2>&1 || status=1; \
	  grep -E '^(top_pins|PASS|FAIL|Traceback)' $(TOP_PINS_OUT)/top_pins_lef.log; \
	  exit $$status

# The bad case swaps two pins of the released top's DEF and LEF and moves a third (tests/cases/top_pins_bad.py).
check-top-pins-fast-bad: $(TOP_PINS_LEF) checks/top_pins.py tests/cases/top_pins_bad.py
	@mkdir -p $(TOP_PINS_BAD)
	@echo "check: the released top's pins with two swapped and one moved, which must fail"
	@python3 tests/cases/top_pins_bad.py $(TOP_PINS_DEF) $(TOP_PINS_LEF) $(TOP_PINS_BAD)
	$(call expect_failure,python3 checks/top_pins.py DEF $(TOP_PINS_DEF) $(TOP_PINS_BAD)/final.def,\
	  $(TOP_PINS_BAD)/def.log,FAIL top_pins: DEF pins of .* $(TOP_PINS_BAD_COUNTS))
	$(call expect_failure,python3 checks/top_pins.py LEF $(TOP_PINS_LEF) $(TOP_PINS_BAD)/taiko_ovp.lef,\
	  $(TOP_PINS_BAD)/lef.log,FAIL top_pins: LEF pins of .* $(TOP_PINS_BAD_COUNTS))

.PHONY: check-top-pins-fast check-top-pins-fast-bad
