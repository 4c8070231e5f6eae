# Hand-off views

HANDOFF := build/handoff
HANDOFF_VIEWS ?= ovp_lane ovp_lane_eco ovp_map_cache taiko_ovp taiko_ovp_eco
HANDOFF_MODES := func shift
HANDOFF_TOPS := taiko_ovp taiko_ovp_eco taiko_ovp_fast
HANDOFF_FAST_VIEWS := ovp_lane_fast ovp_map_cache_fast taiko_ovp_fast

# Where each view comes from
# Every input is named by its absolute path, so that make never reaches the rules that build a level and
# never rebuilds a finished level from here. A missing input is left out of the prerequisites and reported
# by the view's input check instead.
handoff_cell = $(patsubst %_fast,%,$(patsubst %_eco,%,$(1)))
handoff_source = $(abspath build/$(1))
handoff_partition_dirs_taiko_ovp := build/ovp_lane build/ovp_map_cache
handoff_partition_dirs_taiko_ovp_eco := build/ovp_lane_eco build/ovp_map_cache
handoff_partition_dirs_taiko_ovp_fast := build/ovp_lane_fast build/ovp_map_cache_fast
handoff_partition_views = $(foreach dir,$(handoff_partition_dirs_$(1)),\
  $(foreach cell,$(call handoff_cell,$(notdir $(dir))),$(abspath $(dir)/abstract/$(cell).lef) \
  $(foreach corner,$(CORNERS),$(abspath $(dir)/abstract/$(cell)_$(corner).lib))))
handoff_is_top = $(filter $(HANDOFF_TOPS),$(1))

# The ECO views are read through a tree of links in which the ECO lane and the ECO top stand in for the
# frozen ones, because platform.tcl takes each partition's views from BUILD/PARTITION/abstract. The grade's
# are read through build/fast in the same way, with the grade's own settings and constraints.
HANDOFF_ECO_BUILD := $(HANDOFF)/eco_build
handoff_build = $(if $(filter %_eco,$(1)),$(HANDOFF_ECO_BUILD),$(if $(filter %_fast,$(1)),build/fast,build))
handoff_tree = $(if $(filter %_eco,$(1)),handoff-eco-build,$(if $(filter %_fast,$(1)),build/fast/links))
handoff_setup = $(if $(filter %_fast,$(1)),$(1),$(call handoff_cell,$(1)))
handoff_sdc = constraints/$(call handoff_setup,$(1)).sdc
handoff_settings = $(if $(filter %_fast,$(1)), SETTINGS=$(1))

handoff-eco-build:
	@mkdir -p $(HANDOFF_ECO_BUILD)
	@ln -sfn $(abspath build/ovp_lane_eco) $(HANDOFF_ECO_BUILD)/ovp_lane
	@ln -sfn $(abspath build/ovp_map_cache) $(HANDOFF_ECO_BUILD)/ovp_map_cache
	@ln -sfn $(abspath build/taiko_ovp_eco) $(HANDOFF_ECO_BUILD)/taiko_ovp

.PHONY: handoff-eco-build

# Copy one file of a view
define handoff_copy
$(2): $$(wildcard $(1)) | handoff-inputs-$(3)
	@mkdir -p $$(@D)
	@cp $(1) $$@
	@echo "handoff: $(3) $$(notdir $$@)"
endef

# Views of one level
define handoff_view
handoff_dir_$(1) := $(HANDOFF)/$(1)
handoff_stem_$(1) := $(HANDOFF)/$(1)/$(call handoff_cell,$(1))
handoff_level_$(1) := $(call handoff_source,$(1))/final/final.odb $(call handoff_source,$(1))/final/final.spef
handoff_inputs_$(1) := $(call handoff_source,$(1))/final/final.gds $(call handoff_source,$(1))/final/final.v \
  $$(handoff_level_$(1)) \
  $(if $(call handoff_is_top,$(1)),$(call handoff_partition_views,$(1)),\
    $(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1)).lef \
    $(foreach corner,$(CORNERS),$(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1))_$(corner).lib \
      $(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1))_$(corner).spef))
handoff_files_$(1) := $$(addprefix $$(handoff_stem_$(1)),.gds .v .lef $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _budgets.csv)

# Check that the finished level is there
handoff-inputs-$(1):
	@missing=""; for file in $$(handoff_inputs_$(1)); do test -e $$$$file || missing="$$$$missing $$$$file"; done; \
	  if [ -n "$$$$missing" ]; then \
	    echo "handoff: $(1) lacks$$$$missing"; \
	    echo "handoff: build the level first; make handoff only reads it"; exit 1; \
	  fi

# Layout and netlist
# The top's GDS gets its M9 straps as supply pin shapes with a label each, because its abstract gives the
# supply pins as those straps.
ifeq ($(call handoff_is_top,$(1)),)
$(call handoff_copy,$(call handoff_source,$(1))/final/final.gds,$$(handoff_stem_$(1)).gds,$(1))
else
$$(handoff_stem_$(1)).gds: $$(wildcard $(call handoff_source,$(1))/final/final.gds) flow/handoff_gds.py | handoff-inputs-$(1)
	@mkdir -p $$(@D)
	@GDS_IN=$(call handoff_source,$(1))/final/final.gds GDS_OUT=$$@ klayout -zz -r flow/handoff_gds.py \
	  > $$(handoff_dir_$(1))/gds.log 2>&1 || { tail -n 20 $$(handoff_dir_$(1))/gds.log; echo "handoff: $(1) GDS failed"; exit 1; }
	@echo "handoff: $(1) $$(notdir $$@)"
	@grep 'pin on' $$(handoff_dir_$(1))/gds.log
endif
$(call handoff_copy,$(call handoff_source,$(1))/final/final.v,$$(handoff_stem_$(1)).v,$(1))

# Abstract, timing views and parasitics
# A partition's come from its own abstract step. The top's are written here, one session a corner, because
# with several corners loaded the fast view takes the slow corner's clock-to-output and hides hold at the
# next level up. They are written from the constraints without driving cells (SDC_VIEW), since a driving
# cell on the clock pin would be counted into every arc.
ifeq ($(call handoff_is_top,$(1)),)
$(call handoff_copy,$(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1)).lef,$$(handoff_stem_$(1)).lef,$(1))
$(foreach corner,$(CORNERS),
$(call handoff_copy,$(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1))_$(corner).lib,$$(handoff_stem_$(1))_$(corner).lib,$(1))
$(call handoff_copy,$(call handoff_source,$(1))/abstract/$(call handoff_cell,$(1))_$(corner).spef,$$(handoff_stem_$(1))_$(corner).spef,$(1)))
else
$$(handoff_stem_$(1)).lef $(foreach corner,$(CORNERS),$$(handoff_stem_$(1))_$(corner).lib $$(handoff_stem_$(1))_$(corner).spef) &: \
  $$(wildcard $$(handoff_level_$(1)) $(call handoff_partition_views,$(1))) flow/handoff.tcl flow/platform.tcl \
  $(sort flow/settings/$(call handoff_cell,$(1)).tcl flow/settings/$(call handoff_setup,$(1)).tcl) $(call handoff_sdc,$(1)) \
  | handoff-inputs-$(1) $(call handoff_tree,$(1))
	$$(check_router)
	@mkdir -p $$(handoff_dir_$(1))
	@$$(foreach corner,$(CORNERS),echo "handoff: $(1) views at $$(corner)"; \
	  LEVEL=$(call handoff_cell,$(1))$(call handoff_settings,$(1)) STAGE_DIR=$$(handoff_dir_$(1)) BUILD=$(call handoff_build,$(1)) \
	  SDC=$(call handoff_sdc,$(1)) SDC_VIEW=1 CORNER=$$(corner) \
	  taskset -c $(LAYOUT_CPUS) $(PNR) flow/handoff.tcl > $$(handoff_dir_$(1))/views_$$(corner).log 2>&1 \
	  || { tail -n 30 $$(handoff_dir_$(1))/views_$$(corner).log; echo "handoff: $(1) views failed"; exit 1; };)
endif

# Constraints of each mode
$(foreach mode,$(HANDOFF_MODES),
$$(handoff_stem_$(1))_$(mode).sdc: $$(wildcard $$(handoff_level_$(1)) $(call handoff_partition_views,$(1))) \
  flow/handoff_sdc.tcl flow/reference.tcl flow/platform.tcl flow/corners.tcl $(call handoff_sdc,$(1)) | handoff-inputs-$(1) $(call handoff_tree,$(1))
	$$(check_router)
	@mkdir -p $$(handoff_dir_$(1))
	@echo "handoff: $(1) constraints of $(mode)"
	@LEVEL=$(call handoff_cell,$(1))$(call handoff_settings,$(1)) STAGE_DIR=$$(handoff_dir_$(1)) BUILD=$(call handoff_build,$(1)) \
	  SDC=$(call handoff_sdc,$(1)) SDC_MODE=$(mode) SDC_OUT=$$@ \
	  taskset -c $(LAYOUT_CPUS) $(PNR) flow/handoff_sdc.tcl > $$(handoff_dir_$(1))/sdc_$(mode).log 2>&1 \
	  || { tail -n 30 $$(handoff_dir_$(1))/sdc_$(mode).log; echo "handoff: $(1) constraints failed"; exit 1; }
)

# Port budgets
$$(handoff_stem_$(1))_budgets.csv: $(foreach mode,$(HANDOFF_MODES),$$(handoff_stem_$(1))_$(mode).sdc) \
  $$(handoff_stem_$(1)).lef $$(handoff_stem_$(1))_SS.lib flow/budgets.py
	@python3 flow/budgets.py --name $(1) --lef $$(handoff_stem_$(1)).lef --liberty $$(handoff_stem_$(1))_SS.lib \
	  --output $$@ $(foreach mode,$(HANDOFF_MODES),$(mode)=$$(handoff_stem_$(1))_$(mode).sdc) \
	  > $$(handoff_dir_$(1))/budgets.log 2>&1 || { tail -n 20 $$(handoff_dir_$(1))/budgets.log; exit 1; }
	@tail -n 1 $$(handoff_dir_$(1))/budgets.log

handoff-$(1): $$(handoff_files_$(1))

.PHONY: handoff-$(1) handoff-inputs-$(1)
endef

$(foreach view,$(HANDOFF_VIEWS) $(filter-out $(HANDOFF_VIEWS),$(HANDOFF_FAST_VIEWS)),$(eval $(call handoff_view,$(view))))

# Contents of the hand-off
$(HANDOFF)/README.txt: $(foreach view,$(HANDOFF_VIEWS),$(handoff_files_$(view))) flow/handoff_readme.py FORCE
	@python3 flow/handoff_readme.py --output $@ --commit "$$(git describe --always --dirty)" \
	  $(foreach view,$(HANDOFF_VIEWS),$(view)=build/$(view))
	@echo "handoff: wrote $@"

# Consistency of each set
# Every set's views are read back: the die and ports of every view, the LEF pins against the GDS pins and
# labels, and the SDC timed with the netlist and SPEF in a fresh session against the level's final.rpt and
# its sign-off. The ECO top has no final stage of its own, so it is compared with the frozen top's report.
# The fresh session runs in the router's timer, which wrote final.rpt. OpenSTA takes the late arrival of an
# output delay's reference register at capture, where that timer takes the early one, so on port paths the
# two differ by the derate of that register's clock path.
HANDOFF_CHECKS := build/checks/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TECHNOLOGY = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_SCENES := func/SS func/TT func/FF shift/SS shift/FF
handoff_partition_sets_taiko_ovp := ovp_lane ovp_map_cache
handoff_partition_sets_taiko_ovp_eco := ovp_lane_eco ovp_map_cache
handoff_partition_sets_taiko_ovp_fast := ovp_lane_fast ovp_map_cache_fast
handoff_final_report_taiko_ovp_eco := build/taiko_ovp/final/final.rpt
handoff_final_report = $(or $(handoff_final_report_$(1)),build/$(1)/final/final.rpt)
handoff_views_check = $(HANDOFF_PYTHON) checks/handoff_views.py --set $(1) --dir $(2) --cell $(call handoff_cell,$(3)) \
  --def build/$(3)/final/final.def --technology $(HANDOFF_TECHNOLOGY) --corners $(CORNERS) --modes $(HANDOFF_MODES)$(call handoff_design,$(3))
# A grade set's budgets must count in its design's clock periods (designs/SET.json), clk at 0.909 ns.
handoff_design = $(if $(filter %_fast,$(1)), --design designs/$(1).json)

define handoff_check
handoff-check-$(1): $$(handoff_files_$(1)) $(foreach set,$(handoff_partition_sets_$(1)),$$(handoff_files_$(set))) \
  checks/handoff_views.py checks/handoff_timing.tcl checks/handoff_slack.py
	@mkdir -p $(HANDOFF_CHECKS)/$(1)
	@echo "check: hand-off views of $(1)"
	@status=0; \
	  $(call handoff_views_check,$(1),$(HANDOFF)/$(1),$(1)) > $(HANDOFF_CHECKS)/$(1)/views.log 2>&1 || status=1; \
	  grep -E '^(views|PASS|FAIL|Traceback)' $(HANDOFF_CHECKS)/$(1)/views.log; \
	  echo "check: hand-off timing of $(1) in a fresh session"; \
	  VIEW_DIR=$(HANDOFF)/$(1) CELL=$(call handoff_cell,$(1)) SCENES="$(HANDOFF_SCENES)" \
	    PARTITION_VIEWS="$(foreach set,$(handoff_partition_sets_$(1)),$(HANDOFF)/$(set)/$(call handoff_cell,$(set)))" \
	    RESULT=$(HANDOFF_CHECKS)/$(1)/timing.txt taskset -c $(LAYOUT_CPUS) $(PNR) checks/handoff_timing.tcl \
	    > $(HANDOFF_CHECKS)/$(1)/timing.log 2>&1 || status=1; \
	  grep -E '^(timed|PASS timed|FAIL|Error)' $(HANDOFF_CHECKS)/$(1)/timing.log; \
	  python3 checks/handoff_slack.py --set $(1) --result $(HANDOFF_CHECKS)/$(1)/timing.txt \
	    --log $(HANDOFF_CHECKS)/$(1)/timing.log --final-report $(call handoff_final_report,$(1)) \
	    --signoff-report build/signoff/$(1)/report.json --scenes $(HANDOFF_SCENES) \
	    > $(HANDOFF_CHECKS)/$(1)/slack.log 2>&1 || status=1; \
	  cat $(HANDOFF_CHECKS)/$(1)/slack.log; exit $$$$status

.PHONY: handoff-check-$(1)
endef

$(foreach view,$(HANDOFF_VIEWS) $(filter-out $(HANDOFF_VIEWS),$(HANDOFF_FAST_VIEWS)),$(eval $(call handoff_check,$(view))))

# Bad cases of the consistency check
# Each is a copy of a lane's set with one view changed by tests/cases/handoff_bad.py, and must fail for its
# own reason: the lane's set for the released block, the grade lane's for the grade.
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad

define handoff_bad_check
$(1): $$(handoff_files_$(2)) checks/handoff_views.py tests/cases/handoff_bad.py
	@mkdir -p $(3)
	@echo "check: $(4) views with one LEF pin moved, which must fail"
	@python3 tests/cases/handoff_bad.py move-pin $(HANDOFF)/$(2) ovp_lane $(3)/pin_moved
	$$(call expect_failure,$$(call handoff_views_check,pin_moved,$(3)/pin_moved,$(2)),\
	  $(3)/pin_moved.log,FAIL views pin_moved: pin out_ready: LEF shape .* is not on a GDS pin shape)
	@echo "check: $(4) views with one port left out of the FF Liberty, which must fail"
	@python3 tests/cases/handoff_bad.py drop-port $(HANDOFF)/$(2) ovp_lane $(3)/port_missing
	$$(call expect_failure,$$(call handoff_views_check,port_missing,$(3)/port_missing,$(2)),\
	  $(3)/port_missing.log,FAIL views port_missing: port out_ready is missing \(Liberty FF\))
endef

$(eval $(call handoff_bad_check,handoff-check-bad,ovp_lane,$(HANDOFF_BAD),the lane's))
$(eval $(call handoff_bad_check,handoff-check-bad-fast,ovp_lane_fast,$(HANDOFF_BAD)_fast,the grade lane's))

handoff-checks: $(foreach view,$(HANDOFF_VIEWS),handoff-check-$(view)) handoff-check-bad

.PHONY: handoff-check-bad handoff-checks handoff-check-bad-fast

# Build every level first, then read them in a second pass, whose prerequisites see the finished files
handoff:
	@$(MAKE) --no-print-directory all eco
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/README.txt handoff-checks

.PHONY: handoff handoff-views

# Hand-off of the 1.1 GHz grade
# The grade's sets are written into build/handoff/LEVEL_fast from its finished levels, which make fast builds,
# and read back with the released sets' checks.
handoff-checks-fast: $(foreach view,$(HANDOFF_FAST_VIEWS),handoff-check-$(view)) handoff-check-bad-fast

handoff-fast: $(foreach view,$(HANDOFF_FAST_VIEWS),handoff-$(view)) handoff-checks-fast

.PHONY: handoff-fast handoff-checks-fast

# Checks of the grade, whose rules name the hand-off sets above
include checks_fast.mk
