# Synthesis and equivalence rules

# Router for the layout stages
PNR ?= laypnr -exit

# Router hooks of the ECO, read by flow/eco.tcl
export ECO_HOOKS ?= tools/eco.tcl

# Bounds of the router's clock tree builder, read by flow/cts.tcl
export CTS_ARGS ?= -max_skew 30 -max_slew 50

SYNTH_THREADS ?= 4
SYNTH_VTS ?= RVT LVT
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_LEVELS := ovp_lane ovp_map_cache taiko_ovp ovp_lane_eco ovp_lane_fast ovp_map_cache_fast taiko_ovp_fast

# Design file, top module and hardened partitions of each level
design_file_ovp_lane := designs/ovp_lane.json
design_file_ovp_map_cache := designs/ovp_map_cache.json
design_file_taiko_ovp := design.json
design_file_ovp_lane_eco := designs/ovp_lane_eco.json
black_boxes_ovp_lane :=
black_boxes_ovp_map_cache :=
black_boxes_taiko_ovp := ovp_lane ovp_map_cache
black_boxes_ovp_lane_eco :=

# The 1.1 GHz grade: its own design files and constraints
design_file_ovp_lane_fast := designs/ovp_lane_fast.json
design_file_ovp_map_cache_fast := designs/ovp_map_cache_fast.json
design_file_taiko_ovp_fast := designs/taiko_ovp_fast.json
black_boxes_ovp_lane_fast :=
black_boxes_ovp_map_cache_fast :=
black_boxes_taiko_ovp_fast := ovp_lane ovp_map_cache
synth_sdc_ovp_lane_fast := constraints/ovp_lane_fast.sdc
synth_sdc_ovp_map_cache_fast := constraints/ovp_map_cache_fast.sdc
synth_sdc_taiko_ovp_fast := constraints/taiko_ovp_fast.sdc

# The ECO lane is synthesized from the patched copy of the sources, which make eco-src writes
synth_inputs_ovp_lane_eco := build/eco/src/applied build/eco/src/inputs.sha
synth_inputs_ovp_lane_fast := build/eco/src/applied build/eco/src/inputs.sha
synth_inputs_taiko_ovp_fast := build/eco/src/applied build/eco/src/inputs.sha

design_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(design_file_$(1)))
design_rtl = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(design_file_$(1)))

# Slow-corner libraries, standard cells first and the SRAM views last
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Libraries that a placed netlist may use, every flavor
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# Synthesize one level
# The netlist, its log and the stages that guide the equivalence check land in build/LEVEL/synth.
define synth_level
synth_sdc_$(1) ?= constraints/$$(call design_top,$(1)).sdc

build/$(1)/synth/inputs.sha: tools/synth.tcl $$(synth_sdc_$(1)) $(design_file_$(1)) $(synth_inputs_$(1)) \
  $(call design_rtl,$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha
	@mkdir -p build/$(1)/synth
	@echo "synthesis: $(1)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$$(synth_sdc_$(1)) \
	  gatesyn tools/synth.tcl $(1) $(call design_top,$(1)) build/$(1)/synth "$(black_boxes_$(1))" \
	  $$(call design_rtl,$(1)) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 40 build/$(1)/synth/synth.log; echo "synthesis: $(1) failed"; exit 1; }
	@grep -E '^(Warning|Error)|FLOW-040|^wns|^tns' build/$(1)/synth/synth.log || true
	@echo "synthesis: $(1) done, build/$(1)/synth/synth.log"

synth-$(1): build/$(1)/synth/synth.v

# Prove a netlist of the level equal to its RTL
# EQUIV_NETLIST names a later netlist, such as the one that the layout flow writes after placement.
equiv-$(1): build/$(1)/synth/synth.v
	@EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(SYNTH_THREADS) \
	  tools/equiv.sh $(1) $(call design_top,$(1)) $(or $(EQUIV_NETLIST),build/$(1)/synth/synth.v) \
	  "$(black_boxes_$(1))" $$(call design_rtl,$(1))

.PHONY: synth-$(1) equiv-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth: $(foreach level,$(SYNTH_LEVELS),synth-$(level))
equiv: $(foreach level,$(SYNTH_LEVELS),equiv-$(level))

.PHONY: synth equiv

# Proofs of the surviving mutants
include tools/mutants.mk
