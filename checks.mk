# Project checks beyond sign-off

include tools/checks.mk

# CHECK_BUILD names the build root that the checks read. build/eco_root is the ECO build by the frozen
# levels' names, and CHECK_VARIANT=_eco then takes the patched RTL where a level has it. build/fast is the
# 1.1 GHz grade, read with CHECK_VARIANT=_fast, its own constraints (CHECK_SDC_SUFFIX=_fast) and the reset
# bench at its core period (CHECK_PERIOD_NS=0.909).
CHECK_BUILD ?= build
CHECK_OUT := $(CHECK_BUILD)/checks
CHECK_VARIANT ?=
CHECK_SDC_SUFFIX ?=
CHECK_PERIOD_NS ?=
check_rtl = $(call design_rtl,$(if $(design_file_$(1)$(CHECK_VARIANT)),$(1)$(CHECK_VARIANT),$(1)))
check_sdc = constraints/$(1)$(CHECK_SDC_SUFFIX).sdc
CHECK_LEVELS := ovp_lane ovp_map_cache taiko_ovp
CHECK_PARTITIONS := ovp_lane ovp_map_cache
CHECK_RUN = openroad -exit -no_init -no_splash
CHECK_STA = sta -exit -no_init -no_splash

export SIM SIM_FLAGS SIM_GATE_FLAGS SIM_TOP

# Latest layout of a level
# The latest of the listed stages whose DEF is not older than the placed one, or CHECK_STAGE when it is set.
latest_stage = $(or $(CHECK_STAGE),$(shell for stage in $(2); do def=$(CHECK_BUILD)/$(1)/$$stage/$$stage.def; \
  if [ -f $$def ] && ! [ $(CHECK_BUILD)/$(1)/place/place.def -nt $$def ]; then echo $$stage; break; fi; done))

# Expect a bad case to fail for its own reason
# Arguments: the command, its log and a pattern that its failure must print.
define expect_failure
	@if $(1) > $(2) 2>&1; then grep -E '^(PASS|FAIL)' $(2); echo "FAIL: the bad case passed"; exit 1; fi
	@grep -E '^(FAIL|ERROR)' $(2) | head -n 12
	@grep -q -E '$(3)' $(2) || { echo "FAIL: the bad case failed, but not with '$(3)'"; exit 1; }
	@echo "check: the bad case was rejected"
endef

# Clock gate views for OpenSTA
# The sessions of the flat and view checks read the kit's sequential cells from copies written here, with the
# clock gates' rise arcs conditioned (checks/README.rst, Clock gates in shift).
CLOCK_GATE_LIBS := $(abspath $(CHECK_OUT)/clock_gate_libs)
CLOCK_GATE_VIEWS := $(CLOCK_GATE_LIBS)/written
export CLOCK_GATE_LIBS

$(CLOCK_GATE_VIEWS): checks/clock_gate_view.py
	@mkdir -p $(@D)
	@python3 checks/clock_gate_view.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --corners $(CORNERS) \
	  --out-dir $(CLOCK_GATE_LIBS) > $(CLOCK_GATE_LIBS)/view.log 2>&1 || { cat $(CLOCK_GATE_LIBS)/view.log; exit 1; }
	@tail -n 1 $(CLOCK_GATE_LIBS)/view.log
	@touch $@

# Cell models for gate-level simulation
# The kit has RVT models only, so LVT and SLVT copies are made by name, without the shared primitives. Each
# flop's output gets 10 ps, so that a clock tree without delays cannot race the next flop of a chain.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_SEQ_MODELS := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECK_CELLS := $(CHECK_OUT)/cells/asap7_cells.v
export KIT_SEQ_MODELS CHECK_CELLS

$(CHECK_CELLS): checks.mk
	@mkdir -p $(@D)
	@cat $(KIT_MODELS) | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > $@.new
	@for vt in L SL; do \
	  sed -E '/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $(KIT_MODELS) \
	  | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' >> $@.new; \
	done
	@mv $@.new $@
	@echo "check: cell models in $@"

# Scan shift through every chain
define scan_check
check-scan-$(1): STAGE = $$(call latest_stage,$(1),final route cts place)
check-scan-$(1): $(CHECK_CELLS)
	@test -n "$$(STAGE)" || { echo "FAIL scan: $(1) has no placed layout"; exit 1; }
	@echo "check: scan chains of $(1) at $$(STAGE)"
	@BUILD=$(CHECK_BUILD) checks/scan.sh $(1) $(CHECK_BUILD)/$(1)/$$(STAGE)/$$(STAGE).def $(CHECK_OUT)/$(1)/scan

.PHONY: check-scan-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_check,$(level))))

check-scan-bad: $(CHECK_CELLS)
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: scan chains of tests/cases/scan_bad_chain.def, which must fail"
	$(call expect_failure,checks/scan.sh ovp_lane tests/cases/scan_bad_chain.def $(CHECK_OUT)/bad/scan,\
	  $(CHECK_OUT)/bad/scan.log,FAIL chain 0: expected 4 flops)

# Control outputs after reset
define reset_check
check-reset-$(1):
	@echo "check: control outputs of $(1) after reset"
	@$(if $(CHECK_PERIOD_NS),RESET_PERIOD_NS=$(CHECK_PERIOD_NS) )checks/reset.sh $(1) $(CHECK_OUT)/$(1)/reset $$(call check_rtl,$(1))

.PHONY: check-reset-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call reset_check,$(level))))

check-reset-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: the lane with tests/cases/reset_x_bad_sync.sv, which must fail"
	$(call expect_failure,checks/reset.sh ovp_lane $(CHECK_OUT)/bad/reset \
	  $(filter-out rtl/common/ovp_reset_sync.sv,$(call design_rtl,ovp_lane)) tests/cases/reset_x_bad_sync.sv,\
	  $(CHECK_OUT)/bad/reset.log,FAIL clk edge 4:)

# Clock insertion and skew at SS and FF
# The top adds each partition's own insertion to its clock pins, so the partitions are checked first.
define clock_check
check-clock-$(1): STAGE = $$(call latest_stage,$(1),final route cts)
check-clock-$(1): $(if $(filter taiko_ovp,$(1)),$(foreach partition,$(CHECK_PARTITIONS),check-clock-$(partition)))
	@test -n "$$(STAGE)" || { echo "FAIL clock: $(1) has no clock tree yet (no cts, route or final layout)"; exit 1; }
	@echo "check: clock insertion and skew of $(1) at $$(STAGE)"
	@mkdir -p $(CHECK_OUT)/$(1)/clock
	@status=0; for corner in SS FF; do \
	  BUILD=$(CHECK_BUILD) LEVEL=$(1) CHECK_DEF=$(CHECK_BUILD)/$(1)/$$(STAGE)/$$(STAGE).def CHECK_SDC=$(call check_sdc,$(1)) \
	    CORNER=$$$$corner \
	    CHECK_RESULT=$(CHECK_OUT)/$(1)/clock/$$$$corner.txt \
	    $(CHECK_RUN) checks/clock_skew.tcl > $(CHECK_OUT)/$(1)/clock/$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|  |PASS|FAIL|Error)' $(CHECK_OUT)/$(1)/clock/$$$$corner.log; \
	done; exit $$$$status

.PHONY: check-clock-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_check,$(level))))

check-clock-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: clock skew of tests/cases/clock_bad_skew.def, which must fail"
	$(call expect_failure,LEVEL=ovp_lane CHECK_DEF=tests/cases/clock_bad_skew.def CHECK_SDC=tests/cases/clock_bad_skew.sdc \
	  CORNER=SS CHECK_RESULT=$(CHECK_OUT)/bad/clock/SS.txt $(CHECK_RUN) checks/clock_skew.tcl,\
	  $(CHECK_OUT)/bad/clock.log,FAIL clock clk at SS: 1 of 5 sinks)

# SLVT share
define slvt_check
check-slvt-$(1): STAGE = $$(call latest_stage,$(1),final route cts place)
check-slvt-$(1):
	@test -n "$$(STAGE)" || { echo "FAIL slvt: $(1) has no placed layout"; exit 1; }
	@mkdir -p $(CHECK_OUT)/$(1)
	@BUILD=$(CHECK_BUILD) LEVEL=$(1) CHECK_DEF=$(CHECK_BUILD)/$(1)/$$(STAGE)/$$(STAGE).def $(CHECK_RUN) checks/slvt_share.tcl \
	  > $(CHECK_OUT)/$(1)/slvt.log 2>&1; status=$$$$?; \
	  grep -E '^(slvt|PASS|FAIL|Error)' $(CHECK_OUT)/$(1)/slvt.log; exit $$$$status

.PHONY: check-slvt-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call slvt_check,$(level))))

check-slvt-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: SLVT share of tests/cases/slvt_bad.def, which must fail"
	$(call expect_failure,LEVEL=ovp_lane CHECK_DEF=tests/cases/slvt_bad.def $(CHECK_RUN) checks/slvt_share.tcl,\
	  $(CHECK_OUT)/bad/slvt.log,FAIL slvt: 50.0%)

# Utilization, aspect and channels of the placed layout
define outline_check
check-outline-$(1): STAGE = $(or $(CHECK_STAGE),place)
check-outline-$(1):
	@mkdir -p $(CHECK_OUT)/$(1)
	@BUILD=$(CHECK_BUILD) LEVEL=$(1) CHECK_DEF=$(CHECK_BUILD)/$(1)/$$(STAGE)/$$(STAGE).def $(CHECK_RUN) checks/outline.tcl \
	  > $(CHECK_OUT)/$(1)/outline.log 2>&1; status=$$$$?; \
	  grep -E '^(outline|PASS|FAIL|Error)' $(CHECK_OUT)/$(1)/outline.log; exit $$$$status

.PHONY: check-outline-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call outline_check,$(level))))

check-outline-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: tests/cases/outline_bad_lane.def and outline_bad_top.def, which must fail"
	$(call expect_failure,LEVEL=ovp_lane CHECK_DEF=tests/cases/outline_bad_lane.def $(CHECK_RUN) checks/outline.tcl,\
	  $(CHECK_OUT)/bad/outline_lane.log,FAIL aspect)
	$(call expect_failure,LEVEL=taiko_ovp CHECK_DEF=tests/cases/outline_bad_top.def \
	  PARTITION_LEFS=tests/cases/outline_bad_partitions.lef $(CHECK_RUN) checks/outline.tcl,\
	  $(CHECK_OUT)/bad/outline_top.log,FAIL channel: u_lane0 to u_lane1)

# Flat timing of the top and its partitions in both modes at SS and FF
FLAT_RUNS := func/SS func/FF shift/SS shift/FF

check-flat: $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/taiko_ovp/flat
	@echo "check: flat timing of taiko_ovp with its partitions' final netlists and parasitics"
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=$$mode CORNER=$$corner CHECK_SDC=$(call check_sdc,taiko_ovp) \
	    CHECK_OUT=$(CHECK_OUT)/taiko_ovp/flat $(CHECK_STA) checks/flat_timing.tcl \
	    > $(CHECK_OUT)/taiko_ovp/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(flat|timed|PASS|FAIL|Error)' $(CHECK_OUT)/taiko_ovp/flat/$${mode}_$$corner.log; \
	done; exit $$status

check-flat-bad: $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: flat timing of tests/cases/flat_bad, which must fail"
	$(call expect_failure,BUILD=tests/cases/flat_bad LEVEL=ovp_lane MODE=func CORNER=FF \
	  CHECK_SDC=tests/cases/flat_bad.sdc CHECK_OUT=$(CHECK_OUT)/bad/flat $(CHECK_STA) checks/flat_timing.tcl,\
	  $(CHECK_OUT)/bad/flat.log,FAIL flat: hold in func at FF)

# SRAM corner stand-in
# checks/sram_corner.tcl compares, for one instance of each SRAM model, the clock-to-output delay and the setup
# and hold checks that the timer applies at SS and at FF with the stand-in that the integration guide states. A
# partition is read alone and the top flat with its partitions, each with its own constraints in func. The bad
# cases are the lane's constraints and the top's with the SRAMs at the global derates and no derate on the checks.
define sram_check
check-sram-$(1): $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/$(1)/sram
	@echo "check: SRAM corner stand-in in $(1)'s timing session"
	@status=0; for corner in SS FF; do \
	  BUILD=$(CHECK_BUILD) LEVEL=$(1) CORNER=$$$$corner CHECK_SDC=$(call check_sdc,$(1)) $(CHECK_STA) checks/sram_corner.tcl \
	    > $(CHECK_OUT)/$(1)/sram/$$$$corner.log 2>&1 || status=1; \
	  grep -E '^(sram|PASS|FAIL|Error)' $(CHECK_OUT)/$(1)/sram/$$$$corner.log; \
	done; exit $$$$status

.PHONY: check-sram-$(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call sram_check,$(level))))

check-sram-bad: $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: SRAM stand-in of the lane with tests/cases/sram_corner_lane_bad.sdc, which must fail"
	$(call expect_failure,BUILD=$(CHECK_BUILD) LEVEL=ovp_lane CORNER=SS CHECK_SDC=tests/cases/sram_corner_lane_bad.sdc \
	  $(CHECK_STA) checks/sram_corner.tcl,$(CHECK_OUT)/bad/sram_lane.log,FAIL sram: .* delay_late at SS)
	@echo "check: SRAM stand-in of the top flat with tests/cases/sram_corner_top_bad.sdc, which must fail"
	$(call expect_failure,BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp CORNER=FF CHECK_SDC=tests/cases/sram_corner_top_bad.sdc \
	  $(CHECK_STA) checks/sram_corner.tcl,$(CHECK_OUT)/bad/sram_top.log,FAIL sram: .* delay_early at FF)

.PHONY: check-sram-bad

# Timing coverage on a register behind a clock gate and one on ring_clk
# In shift the case must pass with the clock gate views, and fail with ring_clk left undefined or with the
# kit's own view of the gate.
TIMED_CASE = BUILD=tests/cases/timed_bad LEVEL=ovp_lane MODE=shift CORNER=SS CHECK_OUT=$(CHECK_OUT)/bad/timed

check-timed-bad: $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: timing coverage of tests/cases/timed_bad in shift, which must pass"
	@$(TIMED_CASE) CHECK_SDC=tests/cases/timed_shift.sdc $(CHECK_STA) checks/flat_timing.tcl > $(CHECK_OUT)/bad/timed_shift.log 2>&1 \
	  || { grep -E '^(timed|FAIL|Error)' $(CHECK_OUT)/bad/timed_shift.log; echo "FAIL: the good case failed"; exit 1; }
	@grep -E '^(timed|PASS timed)' $(CHECK_OUT)/bad/timed_shift.log
	@echo "check: the same with ring_clk left undefined, which must fail"
	$(call expect_failure,$(TIMED_CASE) CHECK_SDC=tests/cases/timed_no_ring_clk.sdc $(CHECK_STA) checks/flat_timing.tcl,\
	  $(CHECK_OUT)/bad/timed_no_ring_clk.log,FAIL timed: .* such as u_ring/CLK)
	@echo "check: the same with the kit's own view of the clock gate, which must fail"
	$(call expect_failure,$(TIMED_CASE) CHECK_SDC=tests/cases/timed_shift.sdc CLOCK_GATE_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $(CHECK_STA) checks/flat_timing.tcl,$(CHECK_OUT)/bad/timed_kit_view.log,FAIL timed: .* such as u_gated/CLK)

# Lookup links of the top through buffers and inverters alone
check-lookup-taiko_ovp: STAGE = $(call latest_stage,taiko_ovp,final route cts place)
check-lookup-taiko_ovp:
	@test -n "$(STAGE)" || { echo "FAIL lookup: taiko_ovp has no placed layout"; exit 1; }
	@echo "check: lookup links of taiko_ovp at $(STAGE)"
	@mkdir -p $(CHECK_OUT)/taiko_ovp
	@BUILD=$(CHECK_BUILD) CHECK_DEF=$(CHECK_BUILD)/taiko_ovp/$(STAGE)/$(STAGE).def $(CHECK_RUN) checks/lookup_link.tcl \
	  > $(CHECK_OUT)/taiko_ovp/lookup.log 2>&1; status=$$?; \
	  grep -E '^(lookup|PASS|FAIL|Error)' $(CHECK_OUT)/taiko_ovp/lookup.log; exit $$status

check-lookup-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: lookup links of tests/cases/lookup_bad_top.def, which must fail"
	$(call expect_failure,CHECK_DEF=tests/cases/lookup_bad_top.def \
	  PARTITION_LEFS=tests/cases/lookup_bad_partitions.lef $(CHECK_RUN) checks/lookup_link.tcl,\
	  $(CHECK_OUT)/bad/lookup.log,FAIL lookup: lane 0 lookup_req_valid .* flop u_valid_stage)

# Timing views against flat timing
# Each view that a parent times in place of a layout is compared with flat timing of the same netlists and
# SPEF, in func and shift at SS and FF (checks/README.rst, Timing views). One run of the top for each mode and
# corner times every partition pin with the partitions' views (view_inside.tcl, SIDE=views) and flat
# (SIDE=flat, the session of check-flat), and then the top's ports flat under its hand-off budgets, beside the
# hand-off's view of the top in a wrapper (view_block.tcl). Each partition's hand-off view is compared at its
# own ports in the same way, against a flat run of the partition alone. A run of the top holds a flat session of
# about 3 GB, so the shift runs wait for the func runs and two run at once (VIEW_SERIAL= lets all four go).
# VIEW_REUSE=1 judges the runs already made again, without timing them anew.
VIEW_RUNS := func_SS func_FF shift_SS shift_FF
VIEW_TOP := $(CHECK_OUT)/taiko_ovp/views/runs
VIEW_PARTITIONS := ovp_lane ovp_map_cache
VIEW_THREADS ?= 4
VIEW_SERIAL ?= 1
VIEW_HANDOFF ?= build/handoff
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
# The hand-off set of a level in the build that the checks read: the variant's where it has one
view_variant_sets_eco := ovp_lane taiko_ovp
view_variant_sets_fast := ovp_lane ovp_map_cache taiko_ovp
view_set = $(VIEW_HANDOFF)/$(1)$(if $(and $(CHECK_VARIANT),$(filter $(view_variant_sets$(CHECK_VARIANT)),$(1))),$(CHECK_VARIANT))
VIEW_SETS = $(foreach level,$(CHECK_LEVELS),$(notdir $(call view_set,$(level))))
view_block_env = BLOCK=$(1) BLOCK_SDC=$(call view_set,$(1))/$(1)_$(call view_mode,$(2)).sdc \
  BLOCK_LIB=$(call view_set,$(1))/$(1)_$(call view_corner,$(2)).lib BLOCK_NETLIST=$(call view_set,$(1))/$(1).v
# Run one session, print its progress lines, and stop on a failure
# Arguments: the log, then the environment and script.
view_session = $(2) $(CHECK_STA) $(3) > $(1) 2>&1 || { grep -E '^ *(views|timed|FAIL|Error)' $(1); \
  echo "FAIL views: the session of $(1) failed"; exit 1; }; grep -E '^ *(views|timed|PASS timed|FAIL)' $(1) | grep -v ' done in '

# Write the hand-off sets that the runs read
view-handoff: $(foreach set,$(VIEW_SETS),handoff-$(set))

.PHONY: view-handoff

define view_top_run
view-run-$(1): view-handoff $(CLOCK_GATE_VIEWS) $(if $(and $(VIEW_SERIAL),$(filter shift_%,$(1))),| view-run-$(subst shift_,func_,$(1)))
	@mkdir -p $(VIEW_TOP)/$(1)
	@echo "check: views of the partitions in the top and of the top at its ports, $(call view_mode,$(1)) at $(call view_corner,$(1))"
	@if [ -n "$(VIEW_REUSE)" ] && [ -f $(VIEW_TOP)/$(1)/done ]; then echo "views: the run of $$$$(cat $(VIEW_TOP)/$(1)/done) is read again"; \
	  exit 0; fi; \
	rm -rf $(VIEW_TOP)/$(1)/deep_* $(VIEW_TOP)/$(1)/*.csv $(VIEW_TOP)/$(1)/deep_*.txt $(VIEW_TOP)/$(1)/done; \
	$(call view_session,$(VIEW_TOP)/$(1)/views.log,BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=$(call view_mode,$(1)) \
	  CORNER=$(call view_corner,$(1)) SIDE=views CHECK_SDC=$(call check_sdc,taiko_ovp) RUN_DIR=$(VIEW_TOP)/$(1),checks/view_inside.tcl); \
	$(call view_session,$(VIEW_TOP)/$(1)/flat.log,BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=$(call view_mode,$(1)) \
	  CORNER=$(call view_corner,$(1)) SIDE=flat CHECK_SDC=$(call check_sdc,taiko_ovp) RUN_DIR=$(VIEW_TOP)/$(1) \
	  VIEW_THREADS=$(VIEW_THREADS) $(call view_block_env,taiko_ovp,$(1)),checks/view_inside.tcl); \
	$(call view_session,$(VIEW_TOP)/$(1)/views_deep.log,BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=$(call view_mode,$(1)) \
	  CORNER=$(call view_corner,$(1)) SIDE=views CHECK_SDC=$(call check_sdc,taiko_ovp) RUN_DIR=$(VIEW_TOP)/$(1) \
	  DEEP_LIST=$(VIEW_TOP)/$(1)/deep_pins.txt,checks/view_inside.tcl); \
	date -u '+%Y-%m-%d %H:%M UTC' > $(VIEW_TOP)/$(1)/done

.PHONY: view-run-$(1)
endef

$(foreach run,$(VIEW_RUNS),$(eval $(call view_top_run,$(run))))

define view_block_run
view-block-$(1)-$(2): view-handoff $(CLOCK_GATE_VIEWS)
	@mkdir -p $(CHECK_OUT)/$(1)/views/runs/$(2)
	@echo "check: views of $(1) at its ports, $(call view_mode,$(2)) at $(call view_corner,$(2))"
	@if [ -n "$(VIEW_REUSE)" ] && [ -f $(CHECK_OUT)/$(1)/views/runs/$(2)/done ]; then \
	  echo "views: the run of $$$$(cat $(CHECK_OUT)/$(1)/views/runs/$(2)/done) is read again"; exit 0; fi; \
	rm -rf $(CHECK_OUT)/$(1)/views/runs/$(2)/deep_* $(CHECK_OUT)/$(1)/views/runs/$(2)/*.csv $(CHECK_OUT)/$(1)/views/runs/$(2)/done; \
	$(call view_session,$(CHECK_OUT)/$(1)/views/runs/$(2)/block_flat.log,BUILD=$(CHECK_BUILD) MODE=$(call view_mode,$(2)) \
	  CORNER=$(call view_corner,$(2)) SIDE=flat RUN_DIR=$(CHECK_OUT)/$(1)/views/runs/$(2) \
	  $(call view_block_env,$(1),$(2)),checks/view_block.tcl); \
	date -u '+%Y-%m-%d %H:%M UTC' > $(CHECK_OUT)/$(1)/views/runs/$(2)/done

.PHONY: view-block-$(1)-$(2)
endef

$(foreach level,$(VIEW_PARTITIONS),$(foreach run,$(VIEW_RUNS),$(eval $(call view_block_run,$(level),$(run)))))

# Judge one view over its runs
# The tolerance counts the RC delay of the port nets, from each level's SPEF, and the views' combinational arcs.
VIEW_NETS = --spef $(foreach level,$(CHECK_LEVELS),$(level)=$(CHECK_BUILD)/$(level)/final/final.spef) \
  --lib $(foreach level,$(VIEW_PARTITIONS),$(level)=$(CHECK_BUILD)/$(level)/abstract/$(level)_SS.lib) \
  taiko_ovp=$(call view_set,taiko_ovp)/taiko_ovp_SS.lib

check-views-taiko_ovp: $(foreach run,$(VIEW_RUNS),view-run-$(run))
	@python3 checks/view_compare.py compare --view $(notdir $(call view_set,taiko_ovp)) --cell taiko_ovp \
	  --block $(addprefix $(VIEW_TOP)/,$(VIEW_RUNS)) --out-dir $(CHECK_OUT)/taiko_ovp/views --quiet $(VIEW_NETS)

define view_partition_check
check-views-$(1): $(foreach run,$(VIEW_RUNS),view-run-$(run) view-block-$(1)-$(run))
	@python3 checks/view_compare.py compare --view $(notdir $(call view_set,$(1))) --cell $(1) \
	  --inside $(addprefix $(VIEW_TOP)/,$(VIEW_RUNS)) --block $(addprefix $(CHECK_OUT)/$(1)/views/runs/,$(VIEW_RUNS)) \
	  --out-dir $(CHECK_OUT)/$(1)/views --quiet $$(VIEW_NETS)

.PHONY: check-views-$(1)
endef

$(foreach level,$(VIEW_PARTITIONS),$(eval $(call view_partition_check,$(level))))

# The bad case: the lane's SS view with its arc from clk to out_data[5] made 20 ps faster, in the top in func,
# against the flat run of check-views-ovp_lane. Lane 1's out_data[5] reaches a register of the top through the
# top's own gates, so its tolerance is the base one.
VIEW_BAD := $(CHECK_OUT)/bad/views/func_SS

check-views-bad: view-run-func_SS $(CLOCK_GATE_VIEWS)
	@mkdir -p $(VIEW_BAD)
	@echo "check: the lane's view with one arc 20 ps faster (tests/cases/view_bad_arc.py), which must fail"
	@python3 tests/cases/view_bad_arc.py $(CHECK_BUILD)/ovp_lane/abstract/ovp_lane_SS.lib $(VIEW_BAD)/ovp_lane_SS.lib \
	  --pin 'out_data[5]' --related clk --delta 20
	@cp $(VIEW_TOP)/func_SS/flat_pins.csv $(VIEW_BAD)/flat_pins.csv
	@$(call view_session,$(VIEW_BAD)/views.log,BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=func CORNER=SS SIDE=views \
	  CHECK_SDC=$(call check_sdc,taiko_ovp) RUN_DIR=$(VIEW_BAD) VIEW_LIBS=ovp_lane=$(VIEW_BAD)/ovp_lane_SS.lib,checks/view_inside.tcl)
	$(call expect_failure,python3 checks/view_compare.py compare --view ovp_lane --cell ovp_lane --inside $(VIEW_BAD) \
	  --out-dir $(CHECK_OUT)/bad/views --quiet $(VIEW_NETS),$(CHECK_OUT)/bad/views.log,FAIL views: ovp_lane inside \
the top in func at SS: u_lane1/out_data\[5\] setup \+[0-9.]+ ps more optimistic)

.PHONY: check-views-taiko_ovp check-views-bad

# Bench runs that kill surviving mutants
# Each pair names a mutant of checks/mutant_rtl.py and the run of its level's bench that must kill it.
MUTANT_KILLS := lane_spare_key:tables

check-mutant-kills:
	@status=0; for pair in $(MUTANT_KILLS); do \
	  name=$${pair%%:*}; test=$${pair#*:}; \
	  echo "check: bench run $$test against mutant $$name"; \
	  checks/mutant_bench.sh $$name $$test $(CHECK_OUT)/mutants/$$name || status=1; \
	done; exit $$status

check-mutant-kills-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: bench run tables against mutant lane_parser_status, which it does not kill"
	$(call expect_failure,checks/mutant_bench.sh lane_parser_status tables $(CHECK_OUT)/bad/mutant,\
	  $(CHECK_OUT)/bad/mutant.log,FAIL bench: \+test=tables passes on mutant lane_parser_status)

.PHONY: check-mutant-kills check-mutant-kills-bad

# Lookup latency at the lane pins
# The top's bench may not observe the lanes' pins, so this check runs its workload with a monitor bound onto every
# lane's lookup pins (checks/lane_lookup_monitor.sv) and holds the worst latency to the 9-cycle bound: the frozen
# top at 1.0 ns, and the top with the late change, which is the grade's function, at 1.0 and 0.909 ns. The bad
# case puts two register slices on every lookup response.
LANE_LOOKUP_RUNS := taiko_ovp:design.json:1.0 taiko_ovp_eco:designs/taiko_ovp_eco.json:1.0 \
  taiko_ovp_fast:designs/taiko_ovp_fast.json:0.909

check-lane-lookup: eco-src
	@status=0; for run in $(LANE_LOOKUP_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; design=$${rest%%:*}; period=$${rest#*:}; \
	  echo "check: lookup latency at the lane pins of $$name at $$period ns"; \
	  checks/lane_lookup.sh $$design $(CHECK_OUT)/lane_lookup/$$name $$period || status=1; \
	done; exit $$status

check-lane-lookup-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: the top with two slices on every lookup response (tests/cases/lookup_slices_bad.py), which must fail"
	@python3 tests/cases/lookup_slices_bad.py design.json $(CHECK_OUT)/bad/lookup_slices
	$(call expect_failure,checks/lane_lookup.sh $(CHECK_OUT)/bad/lookup_slices/design.json \
	  $(CHECK_OUT)/bad/lane_lookup 1.0,$(CHECK_OUT)/bad/lane_lookup.log,FAIL lane_lookup: the link of lane [0-3] adds 2 cycles)

.PHONY: check-lane-lookup check-lane-lookup-bad

# Reset runs over core periods
# Every reset run of each bench, frozen and patched, at core periods from 0.90 to 1.01 ns, with each reset at the
# minimum length that the interface gives at that period. The bad case runs the map-cache's crossing sweep with
# rst_n shorter than its minimum, where a command can end aborted and still write its entry after the clear.
RESET_SWEEP_PERIODS := 0.90 0.909 0.91 0.92 0.93 0.94 0.95 0.96 0.97 0.98 0.99 1.00 1.01
RESET_SWEEP_DESIGNS := ovp_lane:designs/ovp_lane.json ovp_map_cache:designs/ovp_map_cache.json taiko_ovp:design.json \
  ovp_lane_eco:designs/ovp_lane_eco.json taiko_ovp_eco:designs/taiko_ovp_eco.json
SWEEP_JOBS ?= 4
RESET_BAD_CYCLES := 16
export SWEEP_JOBS

reset-sweep: eco-src
	@mkdir -p $(CHECK_OUT)/reset_sweep
	@status=0; for pair in $(RESET_SWEEP_DESIGNS); do \
	  name=$${pair%%:*}; design=$${pair#*:}; \
	  echo "check: reset runs of $$name at $(words $(RESET_SWEEP_PERIODS)) core periods"; \
	  checks/reset_sweep.sh $$design $(CHECK_OUT)/reset_sweep/$$name $(RESET_SWEEP_PERIODS) \
	    > $(CHECK_OUT)/reset_sweep/$$name.log 2>&1 || status=1; \
	  tail -n 1 $(CHECK_OUT)/reset_sweep/$$name.log; \
	done; exit $$status

reset-sweep-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: the map-cache's crossing run with rst_n for $(RESET_BAD_CYCLES) cycles at 0.909 ns, which must fail"
	$(call expect_failure,SWEEP_RUNS=reset_crossing SWEEP_PLUSARGS=+rst_n_cycles=$(RESET_BAD_CYCLES) \
	  checks/reset_sweep.sh designs/ovp_map_cache.json $(CHECK_OUT)/bad/reset_sweep 0.909,\
	  $(CHECK_OUT)/bad/reset_sweep.log,command crossed by rst_n breaks the rule .*STATUS aborted; entry new)

.PHONY: reset-sweep reset-sweep-bad

# Released netlists, layouts and parasitics
# checks/release_1.4.sha256 is committed, and made by make release-record RELEASE_BUILD=FOLDER from the build
# folder of release 1.4's run, whose hand-off README must name the release's commit. check-released holds the
# build in CHECK_BUILD to it, and its bad case is a tree of links to that build with one netlist changed.
RELEASE_NAME := 1.4
RELEASE_COMMIT := 9bcaba7
RELEASE_RECORD := checks/release_$(RELEASE_NAME).sha256
RELEASE_FILES := $(foreach level,ovp_lane ovp_map_cache taiko_ovp,\
    $(addprefix $(level)/,synth/synth.v final/final.def final/final.v final/final.spef)) \
  $(addprefix ovp_lane_eco/,synth/synth.v eco/target.v final/final.def final/final.v final/final.spef) \
  $(addprefix taiko_ovp_eco/,synth/synth.v final/final.def final/final.v final/final.spef) \
  $(foreach level,ovp_lane_fast ovp_map_cache_fast taiko_ovp_fast,\
    $(addprefix $(level)/,synth/synth.v final/final.def final/final.v final/final.spef))
RELEASE_BAD := $(CHECK_OUT)/bad/released
RELEASE_BAD_FILE := ovp_map_cache/synth/synth.v

release-record:
	@test -n "$(RELEASE_BUILD)" || { echo "release-record: give the release run's build folder as RELEASE_BUILD"; exit 1; }
	@grep -q '^Written by make handoff at commit $(RELEASE_COMMIT)\.' $(RELEASE_BUILD)/handoff/README.txt \
	  || { echo "release-record: $(RELEASE_BUILD)/handoff/README.txt does not name commit $(RELEASE_COMMIT)"; exit 1; }
	@checks/released.sh write $(RELEASE_RECORD) $(RELEASE_BUILD) \
	  "Generated by make release-record from the build of commit $(RELEASE_COMMIT) (release $(RELEASE_NAME)). Do not edit." \
	  $(RELEASE_FILES)

check-released:
	@echo "check: netlists, layouts and parasitics in $(CHECK_BUILD) against release $(RELEASE_NAME)"
	@checks/released.sh check $(RELEASE_RECORD) $(CHECK_BUILD)

check-released-bad:
	@echo "check: $(CHECK_BUILD) with $(RELEASE_BAD_FILE) changed by one line, which must fail"
	@test -f $(CHECK_BUILD)/$(RELEASE_BAD_FILE) || { echo "FAIL released: no $(CHECK_BUILD)/$(RELEASE_BAD_FILE) to change"; exit 1; }
	@rm -rf $(RELEASE_BAD)
	@for file in $(RELEASE_FILES); do \
	  mkdir -p $(RELEASE_BAD)/$$(dirname $$file) && ln -s $(abspath $(CHECK_BUILD))/$$file $(RELEASE_BAD)/$$file; \
	done
	@rm $(RELEASE_BAD)/$(RELEASE_BAD_FILE)
	@{ cat $(CHECK_BUILD)/$(RELEASE_BAD_FILE); echo "// changed"; } > $(RELEASE_BAD)/$(RELEASE_BAD_FILE)
	$(call expect_failure,checks/released.sh check $(RELEASE_RECORD) $(RELEASE_BAD),\
	  $(RELEASE_BAD).log,FAIL released: $(RELEASE_BAD)/$(RELEASE_BAD_FILE) differs)

.PHONY: release-record check-released check-released-bad

# Every check and every bad case
CHECK_NAMES := scan reset clock slvt outline sram

checks: $(foreach name,$(CHECK_NAMES),$(foreach level,$(CHECK_LEVELS),check-$(name)-$(level))) check-flat \
  check-lookup-taiko_ovp $(foreach level,$(CHECK_LEVELS),check-views-$(level)) check-mutant-kills check-lane-lookup

checks-bad: $(foreach name,$(CHECK_NAMES) flat timed lookup views,check-$(name)-bad) check-mutant-kills-bad \
  check-lane-lookup-bad reset-sweep-bad

.PHONY: checks checks-bad check-flat check-lookup-taiko_ovp $(foreach name,$(CHECK_NAMES) flat timed lookup,check-$(name)-bad)
