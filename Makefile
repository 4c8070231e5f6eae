# Taiko-OVP build

include tools/tools.mk
include ci.mk
include checks.mk

PARTITIONS := ovp_lane ovp_map_cache
LEVELS := $(PARTITIONS) taiko_ovp
STAGES := floorplan scan macros pins power place cts route final
CORNERS := SS TT FF

# Layout runs
# Each run of the router takes four threads on the CPUs in LAYOUT_CPUS.
THREADS ?= 4
LAYOUT_CPUS ?= 0-3

export FLOW_DIR := flow
export BUILD := build
export THREADS

.DEFAULT_GOAL := all

all: $(foreach level,$(LEVELS),final-$(level))

# Stage inputs
# A stage is redone when the content of its inputs changes. inputs.sha is rewritten only then, so that make
# sees a new date on it alone. Every stage of the top reads the partitions' views, whose timing can change
# while their layout view stays the same.
common_inputs = flow/platform.tcl flow/settings/partitions.tcl flow/settings/$(1).tcl constraints/$(1).sdc \
  $(if $(filter taiko_ovp,$(1)),$(foreach partition,$(PARTITIONS),$(call abstract_files,$(partition))))
stage_inputs_floorplan = build/$(1)/synth/synth.v
stage_inputs_scan = build/$(1)/floorplan/floorplan.odb
stage_inputs_macros = build/$(1)/scan/scan.odb
stage_inputs_pins = build/$(1)/macros/macros.odb
stage_inputs_power = build/$(1)/pins/pins.odb
stage_inputs_place = build/$(1)/power/power.odb flow/scan_stitch.tcl flow/check_constraints.tcl
stage_inputs_cts = build/$(1)/place/place.odb flow/corners.tcl
stage_inputs_route = build/$(1)/cts/cts.odb flow/corners.tcl
stage_inputs_final = build/$(1)/route/route.odb flow/corners.tcl
stage_script_scan = flow/scan_swap.tcl
stage_script_final = flow/finish.tcl
stage_script = $(or $(stage_script_$(1)),flow/$(1).tcl)
abstract_dir = build/$(1)/abstract$(if $(filter-out final,$(ABSTRACT_STAGE)),_$(ABSTRACT_STAGE))
abstract_files = $(call abstract_dir,$(1))/$(1).lef $(foreach corner,$(CORNERS),$(call abstract_dir,$(1))/$(1)_$(corner).lib)
partition_lefs = $(if $(filter taiko_ovp,$(1)),$(foreach partition,$(PARTITIONS),$(abspath $(call abstract_dir,$(partition))/$(partition).lef)))

check_router = @test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }

define layout_stage
build/$(1)/$(2)/inputs.sha: $(call common_inputs,$(1)) $(call stage_script,$(2)) $(call stage_inputs_$(2),$(1)) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2)/$(2).odb: build/$(1)/$(2)/inputs.sha
	$$(check_router)
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) STAGE_DIR=build/$(1)/$(2) SDC=constraints/$(1).sdc NETLIST=build/$(1)/synth/synth.v \
	  taskset -c $(LAYOUT_CPUS) $(PNR) $(call stage_script,$(2)) > build/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2)/$(2).log; echo "layout: $(1) $(2) failed"; exit 1; }
	@cat build/$(1)/$(2)/$(2).rpt

# Each stage writes its DEF beside its database
build/$(1)/$(2)/$(2).def: build/$(1)/$(2)/$(2).odb ;

$(2)-$(1): build/$(1)/$(2)/$(2).odb

.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

# Picture of a placed level
define layout_image
build/$(1)/place/place.png: build/$(1)/place/place.odb flow/image.tcl
	@echo "picture: $(1)"
	@DEF=$$(abspath build/$(1)/place/place.def) IMAGE=$$(abspath $$@) \
	  PARTITION_LEFS="$(call partition_lefs,$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl > build/$(1)/place/image.log 2>&1 \
	  || { tail -n 20 build/$(1)/place/image.log; exit 1; }

build/$(1)/place/place_func.rpt build/$(1)/place/place_shift.rpt &: build/$(1)/place/place.odb flow/mode_timing.tcl
	@$$(foreach mode,func shift,LEVEL=$(1) STAGE_DIR=build/$(1)/place SDC=constraints/$(1).sdc MODE=$$(mode) \
	  taskset -c $(LAYOUT_CPUS) $(PNR) flow/mode_timing.tcl > build/$(1)/place/mode_$$(mode).log 2>&1 \
	  || { tail -n 20 build/$(1)/place/mode_$$(mode).log; exit 1; }; \
	  echo "placed timing: $(1) $$(mode) $$$$(grep -E '^(wns|tns)' build/$(1)/place/place_$$(mode).rpt | tr '\n' ' ')";)

place-$(1): build/$(1)/place/place.odb build/$(1)/place/place.png build/$(1)/place/place_func.rpt

.PHONY: place-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call layout_image,$(level))))

# Abstract of a partition
# The views come from the finished layout. ABSTRACT_STAGE=place lets the top start from a placed partition.
# Each corner's timing view is written in a session of its own, from the constraints without driving cells.
# Views of an earlier stage go to a folder of their own (abstract_place), so that they never stand in for the
# finished partition's.
ABSTRACT_STAGE ?= final

define partition_abstract
$(call abstract_dir,$(1))/inputs.sha: flow/platform.tcl flow/abstract.tcl constraints/$(1).sdc \
  build/$(1)/$(ABSTRACT_STAGE)/$(ABSTRACT_STAGE).odb FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call abstract_files,$(1)) &: $(call abstract_dir,$(1))/inputs.sha
	$$(check_router)
	@echo "abstract: $(1) from $(ABSTRACT_STAGE)"
	@$$(foreach corner,$(CORNERS),LEVEL=$(1) STAGE_DIR=$(call abstract_dir,$(1)) SDC=constraints/$(1).sdc SDC_VIEW=1 CORNER=$$(corner) \
	  ABSTRACT_STAGE=$(ABSTRACT_STAGE) taskset -c $(LAYOUT_CPUS) $(PNR) flow/abstract.tcl > $(call abstract_dir,$(1))/$$(corner).log 2>&1 \
	  || { tail -n 30 $(call abstract_dir,$(1))/$$(corner).log; exit 1; };)

abstract-$(1): $(call abstract_files,$(1))

.PHONY: abstract-$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_abstract,$(partition))))

# GDS and picture of a finished level
# The top takes in each partition's own GDS in place of its abstract.
define final_views
build/$(1)/final/final.gds: build/$(1)/final/final.odb flow/stream.py \
  $(if $(filter taiko_ovp,$(1)),$(foreach partition,$(PARTITIONS),build/$(partition)/final/final.gds))
	@echo "gds: $(1)"
	@DEF=$$(abspath build/$(1)/final/final.def) GDS=$$(abspath $$@) PARTITION_LEFS="$(call partition_lefs,$(1))" \
	  PARTITION_GDS="$(if $(filter taiko_ovp,$(1)),$(foreach partition,$(PARTITIONS),$(abspath build/$(partition)/final/final.gds)))" \
	  klayout -zz -r flow/stream.py > build/$(1)/final/stream.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/stream.log; echo "gds: $(1) failed"; exit 1; }
	@tail -n 3 build/$(1)/final/stream.log

build/$(1)/final/final.png: build/$(1)/final/final.odb flow/image.tcl
	@echo "picture: $(1) final"
	@DEF=$$(abspath build/$(1)/final/final.def) IMAGE=$$(abspath $$@) PARTITION_LEFS="$(call partition_lefs,$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl > build/$(1)/final/image.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/image.log; exit 1; }

final-$(1): build/$(1)/final/final.odb build/$(1)/final/final.gds build/$(1)/final/final.png
gds-$(1): build/$(1)/final/final.gds

.PHONY: final-$(1) gds-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call final_views,$(level))))

# Stages of one level: make place LEVEL=ovp_lane
LEVEL ?= ovp_lane
$(STAGES): %: %-$(LEVEL)

FORCE:

.PHONY: all $(STAGES) FORCE

# Floorplan pictures
# doc/LEVEL.png is committed, and made by flow/floorplan_picture.py from the level's final DEF, with the
# partitions' abstracts for the top. It shows outlines, macros, partitions, channels and pins, with the
# standard cells coloured by the unit in their instance names, and leaves the routing out.
define floorplan_picture
doc/$(1).png: build/$(1)/final/final.def flow/floorplan_picture.py flow/settings/$(1).tcl \
  $(if $(filter taiko_ovp,$(1)),$(foreach partition,$(PARTITIONS),$(call abstract_dir,$(partition))/$(partition).lef))
	@echo "picture: $(1)"
	@LEVEL=$(1) DEF=$$(abspath $$<) IMAGE=$$(abspath $$@) PARTITION_LEFS="$(call partition_lefs,$(1))" \
	  klayout -zz -r flow/floorplan_picture.py > build/$(1)/final/picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/picture.log; exit 1; }
	@tail -n 1 build/$(1)/final/picture.log
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_picture,$(level))))

picture: $(foreach level,$(LEVELS),doc/$(level).png)

.PHONY: picture

# Bump sources of the top's drop analysis
# signoff/taiko_ovp_bumps.toml is committed, and made by this rule from the top's final DEF.
signoff/taiko_ovp_bumps.toml: build/taiko_ovp/final/final.def flow/bumps.py
	@python3 flow/bumps.py $< > $@

bumps: signoff/taiko_ovp_bumps.toml

.PHONY: bumps

# Sign-off of every level
# Every level is rebuilt to GDS first. The partitions are signed off before the top, whose levels check reads
# their verdicts, and one after the other, because each run writes its figures into runs/signoff.csv. The
# project's own checks, each with its bad case, can run beside them. SIGNOFF_JOBS sets how many tools each
# run keeps going at once.
SIGNOFF_JOBS ?= 8

signoff-ovp_lane: final-ovp_lane
	signoff run signoff/ovp_lane.toml --record -j $(SIGNOFF_JOBS)

signoff-ovp_map_cache: final-ovp_map_cache | signoff-ovp_lane
	signoff run signoff/ovp_map_cache.toml --record -j $(SIGNOFF_JOBS)

signoff-taiko_ovp: final-taiko_ovp bumps picture signoff-ovp_lane signoff-ovp_map_cache
	signoff run signoff/taiko_ovp.toml --record -j $(SIGNOFF_JOBS)

signoff-checks: all
	$(MAKE) --no-print-directory checks checks-bad

signoff: signoff-taiko_ovp signoff-checks

.PHONY: signoff signoff-checks $(foreach level,$(LEVELS),signoff-$(level))

# ECO sources
# The late change lives in eco/ as patches against the frozen sources. They are applied to a copy in
# build/eco/src, so that rtl/, tb/ and doc/ stay frozen and the frozen build repeats exactly.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(shell find rtl tb models -name '*.sv*')) doc/interface.rst

$(ECO_SRC)/inputs.sha: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO_SRC)/,rtl tb models doc) $@
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --directory $(ECO_SRC) -p1 < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: applied $(notdir $(ECO_PATCHES)) in $(ECO_SRC)"
	@touch $@

eco-src: $(ECO_SRC)/applied

.PHONY: eco-src

# Worst paths of each level at sign-off
# flow/margins.tcl lists the worst setup endpoints at SS and hold endpoints at FF of a finished level, each with
# the class of its path, on sign-off's own parasitics. It runs after the level's sign-off.
MARGIN_OUT := build/margins

define level_margins
margins-$(1):
	@mkdir -p $(MARGIN_OUT)
	@for corner in SS FF; do \
	  LEVEL=$(1) CORNER=$$$$corner SPEF=build/signoff/$(1)/parasitics/$$$$corner.spef SDC=constraints/$(1).sdc \
	    REPORT=$(MARGIN_OUT)/$(1)_$$$$corner.txt sta -exit -no_init -no_splash flow/margins.tcl \
	    > $(MARGIN_OUT)/$(1)_$$$$corner.log 2>&1 || { tail -n 20 $(MARGIN_OUT)/$(1)_$$$$corner.log; exit 1; }; \
	  tail -n 1 $(MARGIN_OUT)/$(1)_$$$$corner.log; \
	done

.PHONY: margins-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_margins,$(level))))

margins: $(foreach level,$(LEVELS),margins-$(level))

.PHONY: margins

# ECO of the lane
# The change is brought into the frozen lane's routed database by a script, not by a new layout run. The
# chains step reads the frozen scan links, the netlist step makes the target netlist from the resynthesized
# patched RTL with those links kept, and the ECO step takes the routed database to it and finishes it.
ECO_DIR := build/ovp_lane_eco
eco_env = LEVEL=ovp_lane SDC=constraints/ovp_lane.sdc FROZEN_DB=build/ovp_lane/final/final.odb \
  CHAINS=$(ECO_DIR)/chains/chains.txt ECO_SYNTH=$(ECO_DIR)/synth/synth.v ECO_TARGET=$(ECO_DIR)/eco/target.v

define eco_step
$(ECO_DIR)/$(1)/inputs.sha: flow/platform.tcl flow/settings/ovp_lane.tcl constraints/ovp_lane.sdc $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3): $(ECO_DIR)/$(1)/inputs.sha
	$$(check_router)
	@echo "eco: $(4)"
	@$(eco_env) STAGE_DIR=$(ECO_DIR)/$(1) taskset -c $(LAYOUT_CPUS) $(PNR) $(5) > $(ECO_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/$(1)/$(1).log; echo "eco: $(4) failed"; exit 1; }
endef

$(eval $(call eco_step,chains,build/ovp_lane/final/final.odb flow/eco_chains.tcl,$(ECO_DIR)/chains/chains.txt,\
  frozen scan links,flow/eco_chains.tcl))
$(eval $(call eco_step,eco,$(ECO_DIR)/synth/synth.v $(ECO_DIR)/chains/chains.txt flow/eco_netlist.tcl,\
  $(ECO_DIR)/eco/target.v,target netlist,flow/eco_netlist.tcl))
$(eval $(call eco_step,final,build/ovp_lane/final/final.odb $(ECO_DIR)/eco/target.v flow/eco.tcl flow/corners.tcl $(ECO_HOOKS),\
  $(ECO_DIR)/final/final.odb,layout,flow/eco.tcl))

eco-ovp_lane: $(ECO_DIR)/final/final.odb
	@cat $(ECO_DIR)/final/final.rpt

.PHONY: eco-ovp_lane
