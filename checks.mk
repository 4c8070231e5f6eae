# Project checks beyond sign-off

include tools/checks.mk

# CHECK_BUILD names the build root that the checks read. build/eco_root is the ECO build by the frozen
# levels' names, and CHECK_VARIANT=_eco then takes the patched RTL where a level has it.
CHECK_BUILD ?= build
CHECK_OUT := $(CHECK_BUILD)/checks
CHECK_VARIANT ?=
check_rtl = $(call design_rtl,$(if $(design_file_$(1)$(CHECK_VARIANT)),$(1)$(CHECK_VARIANT),$(1)))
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
	@checks/reset.sh $(1) $(CHECK_OUT)/$(1)/reset $$(call check_rtl,$(1))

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
	  BUILD=$(CHECK_BUILD) LEVEL=$(1) CHECK_DEF=$(CHECK_BUILD)/$(1)/$$(STAGE)/$$(STAGE).def CHECK_SDC=constraints/$(1).sdc \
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

check-flat:
	@mkdir -p $(CHECK_OUT)/taiko_ovp/flat
	@echo "check: flat timing of taiko_ovp with its partitions' final netlists and parasitics"
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; \
	  BUILD=$(CHECK_BUILD) LEVEL=taiko_ovp MODE=$$mode CORNER=$$corner CHECK_SDC=constraints/taiko_ovp.sdc \
	    CHECK_OUT=$(CHECK_OUT)/taiko_ovp/flat $(CHECK_STA) checks/flat_timing.tcl \
	    > $(CHECK_OUT)/taiko_ovp/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(flat|PASS|FAIL|Error)' $(CHECK_OUT)/taiko_ovp/flat/$${mode}_$$corner.log; \
	done; exit $$status

check-flat-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: flat timing of tests/cases/flat_bad, which must fail"
	$(call expect_failure,BUILD=tests/cases/flat_bad LEVEL=ovp_lane MODE=func CORNER=FF \
	  CHECK_SDC=tests/cases/flat_bad.sdc CHECK_OUT=$(CHECK_OUT)/bad/flat $(CHECK_STA) checks/flat_timing.tcl,\
	  $(CHECK_OUT)/bad/flat.log,FAIL flat: hold in func at FF)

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

# Every check and every bad case
CHECK_NAMES := scan reset clock slvt outline

checks: $(foreach name,$(CHECK_NAMES),$(foreach level,$(CHECK_LEVELS),check-$(name)-$(level))) check-flat \
  check-lookup-taiko_ovp

checks-bad: $(foreach name,$(CHECK_NAMES) flat lookup,check-$(name)-bad)

.PHONY: checks checks-bad check-flat check-lookup-taiko_ovp $(foreach name,$(CHECK_NAMES) flat lookup,check-$(name)-bad)
