# Project checks of the 1.1 GHz grade

# The grade's checks are the released block's, run on build/fast, where each grade folder stands under its
# released level's name. They read the grade's constraints and patched RTL, and the reset bench runs at the
# grade's core period. The lane-pin lookup check runs the grade's top alone.
FAST_CHECK_ROOT := build/fast
FAST_CHECK_OUT := $(FAST_CHECK_ROOT)/checks
FAST_PERIOD_NS := 0.909
FAST_CHECK_FLAGS := CHECK_BUILD=$(FAST_CHECK_ROOT) CHECK_VARIANT=_fast CHECK_SDC_SUFFIX=_fast \
  CHECK_PERIOD_NS=$(FAST_PERIOD_NS) LANE_LOOKUP_RUNS=taiko_ovp_fast:designs/taiko_ovp_fast.json:$(FAST_PERIOD_NS)
FAST_CHECKS := $(foreach name,$(CHECK_NAMES),$(foreach level,$(CHECK_LEVELS),check-$(name)-$(level))) check-flat \
  check-lookup-taiko_ovp $(foreach level,$(CHECK_LEVELS),check-views-$(level)) check-lane-lookup

# The reset check must read the grade's RTL, never fall back to the released RTL.
$(foreach level,$(CHECK_LEVELS),$(eval design_file_$(level)_fast ?= designs/$(level)_fast.json))

checks-fast: eco-src $(FAST_CHECK_ROOT)/links
	@$(MAKE) --no-print-directory $(FAST_CHECK_FLAGS) $(FAST_CHECKS) margins-fast check-top-pins-fast \
	  check-top-pins-fast-bad

.PHONY: checks-fast

# Worst paths of each grade level at sign-off
# flow/margins.tcl on the parasitics of the grade's sign-off, with the grade's constraints and views.
define fast_margins
margins-$(1)_fast:
	@mkdir -p $(FAST_CHECK_OUT)/margins
	@for corner in SS FF; do \
	  LEVEL=$(1) CORNER=$$$$corner BUILD=$(FAST_CHECK_ROOT) SPEF=build/signoff/$(1)_fast/parasitics/$$$$corner.spef \
	    SDC=constraints/$(1)_fast.sdc REPORT=$(FAST_CHECK_OUT)/margins/$(1)_$$$$corner.txt \
	    $(CHECK_STA) flow/margins.tcl > $(FAST_CHECK_OUT)/margins/$(1)_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(FAST_CHECK_OUT)/margins/$(1)_$$$$corner.log; exit 1; }; \
	  tail -n 1 $(FAST_CHECK_OUT)/margins/$(1)_$$$$corner.log; \
	done

.PHONY: margins-$(1)_fast
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call fast_margins,$(level))))

margins-fast: $(foreach level,$(CHECK_LEVELS),margins-$(level)_fast)

.PHONY: margins-fast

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
