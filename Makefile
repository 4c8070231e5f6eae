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
stage_inputs_final = build/$(1)/route/route.odb flow/corners.tcl flow/reference.tcl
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
# Every level is rebuilt to GDS first, and a top is signed off after its partitions, whose verdicts its levels
# check reads. With --record (the default) the runs go one after the other, because each writes its figures
# into runs/signoff.csv. A release run (SIGNOFF_FLAGS=--release) compares its figures with that record and
# writes nothing, so under make -j the three partitions run side by side and then the two tops. The ECO build
# follows the frozen one (its rules are under "Sign-off of the ECO build"). The project's own checks, each
# with its bad case, can run beside them. SIGNOFF_JOBS sets how many tools each run keeps going at once.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record
signoff_after = $(if $(filter --record,$(SIGNOFF_FLAGS)),| $(1))

signoff-ovp_lane: final-ovp_lane
	signoff run signoff/ovp_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-ovp_map_cache: final-ovp_map_cache $(call signoff_after,signoff-ovp_lane)
	signoff run signoff/ovp_map_cache.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-taiko_ovp: final-taiko_ovp bumps picture signoff-ovp_lane signoff-ovp_map_cache
	signoff run signoff/taiko_ovp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-checks: all
	$(MAKE) --no-print-directory checks checks-bad

signoff-checks-eco: all
	$(MAKE) --no-print-directory checks-eco check-released check-released-bad

signoff: signoff-taiko_ovp signoff-checks signoff-taiko_ovp_eco signoff-checks-eco

.PHONY: signoff signoff-checks signoff-checks-eco $(foreach level,$(LEVELS),signoff-$(level))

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
$(eval $(call eco_step,final,build/ovp_lane/final/final.odb $(ECO_DIR)/eco/target.v flow/eco.tcl flow/corners.tcl flow/reference.tcl $(ECO_HOOKS),\
  $(ECO_DIR)/final/final.odb,layout,flow/eco.tcl))

$(ECO_DIR)/final/changed_cells.txt: $(ECO_DIR)/final/final.odb ;

# Build root of the ECO
# build/eco_root holds the ECO build as the frozen one is laid out, with the ECO lane and the ECO top in place
# of the frozen ones and the map-cache as it is. The abstract script, the project's checks and the hand-off
# views read it through BUILD, by the frozen levels' names.
ECO_ROOT := build/eco_root

$(ECO_ROOT)/links:
	@mkdir -p $(ECO_ROOT)/checks
	@ln -sfn ../ovp_lane_eco $(ECO_ROOT)/ovp_lane
	@ln -sfn ../ovp_map_cache $(ECO_ROOT)/ovp_map_cache
	@ln -sfn ../taiko_ovp_eco $(ECO_ROOT)/taiko_ovp
	@touch $@

# Views of the ECO lane
# The views are written as the frozen lane's are, one corner a session, from the ECO's routed database.
eco_abstract_files := $(ECO_DIR)/abstract/ovp_lane.lef $(foreach corner,$(CORNERS),$(ECO_DIR)/abstract/ovp_lane_$(corner).lib)

$(ECO_DIR)/abstract/inputs.sha: flow/platform.tcl flow/abstract.tcl constraints/ovp_lane.sdc $(ECO_DIR)/final/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_abstract_files) &: $(ECO_DIR)/abstract/inputs.sha $(ECO_ROOT)/links
	$(check_router)
	@echo "abstract: ovp_lane ECO"
	@$(foreach corner,$(CORNERS),LEVEL=ovp_lane BUILD=$(ECO_ROOT) STAGE_DIR=$(ECO_DIR)/abstract SDC=constraints/ovp_lane.sdc \
	  SDC_VIEW=1 CORNER=$(corner) ABSTRACT_STAGE=final taskset -c $(LAYOUT_CPUS) $(PNR) flow/abstract.tcl \
	  > $(ECO_DIR)/abstract/$(corner).log 2>&1 || { tail -n 30 $(ECO_DIR)/abstract/$(corner).log; exit 1; };)

$(ECO_DIR)/final/final.gds: $(ECO_DIR)/final/final.odb flow/stream.py
	@echo "gds: ovp_lane ECO"
	@DEF=$(abspath $(ECO_DIR)/final/final.def) GDS=$(abspath $@) klayout -zz -r flow/stream.py \
	  > $(ECO_DIR)/final/stream.log 2>&1 || { tail -n 20 $(ECO_DIR)/final/stream.log; echo "gds: ovp_lane ECO failed"; exit 1; }
	@tail -n 3 $(ECO_DIR)/final/stream.log

eco-ovp_lane: $(ECO_DIR)/final/final.odb $(ECO_DIR)/final/final.gds $(eco_abstract_files)
	@grep -E '^(utilization_pct|setup_wns_ps|hold_wns_ps|cells_|nets_)' $(ECO_DIR)/final/final.rpt

.PHONY: eco-ovp_lane

# Frozen table of the ECO lane
# signoff/ovp_lane_eco_frozen.toml is committed, and made by flow/eco_frozen.py from the cells that the ECO
# layout records as replaced, removed or moved.
signoff/ovp_lane_eco_frozen.toml: $(ECO_DIR)/final/changed_cells.txt flow/eco_frozen.py
	@python3 flow/eco_frozen.py $< build/ovp_lane/final/final.def > $@.new && mv $@.new $@
	@echo "$$(grep -c '^  "' $@) cells excepted in $@"

# Top of the ECO
# The top's own netlist, placement, routing and parasitics stay the frozen top's, and only the lane's views
# change, so the ECO top is the frozen top's files with the ECO lane's GDS streamed in.
TOP_ECO_DIR := build/taiko_ovp_eco
TOP_ECO_FILES := synth/synth.v final/final.odb final/final.def final/final.v final/final.spef

build/taiko_ovp/final/final.v build/taiko_ovp/final/final.spef: build/taiko_ovp/final/final.odb ;

$(addprefix $(TOP_ECO_DIR)/,$(TOP_ECO_FILES)): $(TOP_ECO_DIR)/%: build/taiko_ovp/%
	@mkdir -p $(@D)
	@cp $< $@

$(TOP_ECO_DIR)/final/final.gds: $(TOP_ECO_DIR)/final/final.def flow/stream.py $(ECO_DIR)/final/final.gds \
  build/ovp_map_cache/final/final.gds $(eco_abstract_files)
	@echo "gds: taiko_ovp ECO"
	@DEF=$(abspath $<) GDS=$(abspath $@) \
	  PARTITION_LEFS="$(abspath $(ECO_DIR)/abstract/ovp_lane.lef build/ovp_map_cache/abstract/ovp_map_cache.lef)" \
	  PARTITION_GDS="$(abspath $(ECO_DIR)/final/final.gds build/ovp_map_cache/final/final.gds)" \
	  klayout -zz -r flow/stream.py > $(TOP_ECO_DIR)/final/stream.log 2>&1 \
	  || { tail -n 20 $(TOP_ECO_DIR)/final/stream.log; echo "gds: taiko_ovp ECO failed"; exit 1; }
	@tail -n 3 $(TOP_ECO_DIR)/final/stream.log

eco-taiko_ovp: $(addprefix $(TOP_ECO_DIR)/,$(TOP_ECO_FILES)) $(TOP_ECO_DIR)/final/final.gds $(ECO_ROOT)/links

# Start database of the ECO top's frozen table
# Sign-off's frozen check compares the ECO top's layout with the frozen top's, written from its final DEF with
# the frozen partitions' abstracts by OpenROAD, in the schema that sign-off reads (flow/frozen_start.tcl).
$(TOP_ECO_DIR)/frozen/start.odb: build/taiko_ovp/final/final.def flow/frozen_start.tcl \
  build/ovp_lane/abstract/ovp_lane.lef build/ovp_map_cache/abstract/ovp_map_cache.lef
	@mkdir -p $(@D)
	@echo "frozen start: taiko_ovp ECO"
	@START_DEF=$< START_DB=$@.new PARTITION_LEFS="build/ovp_lane/abstract/ovp_lane.lef build/ovp_map_cache/abstract/ovp_map_cache.lef" \
	  openroad -exit -no_init -no_splash flow/frozen_start.tcl > $(@D)/start.log 2>&1 \
	  || { tail -n 20 $(@D)/start.log; echo "frozen start: taiko_ovp ECO failed"; exit 1; }
	@mv $@.new $@
	@grep '^frozen start:' $(@D)/start.log

eco: eco-ovp_lane eco-taiko_ovp

.PHONY: eco eco-taiko_ovp

# Sign-off of the ECO build
# The ECO top is signed off after the ECO lane and the map-cache, whose verdicts its levels check reads. With
# --record the ECO lane waits for the frozen top.
signoff-ovp_lane_eco: eco-ovp_lane signoff/ovp_lane_eco_frozen.toml $(call signoff_after,signoff-taiko_ovp)
	signoff run signoff/ovp_lane_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-taiko_ovp_eco: eco-taiko_ovp $(TOP_ECO_DIR)/frozen/start.odb signoff-ovp_lane_eco signoff-ovp_map_cache
	signoff run signoff/taiko_ovp_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# Project checks of the ECO build
# They run on build/eco_root at the final layouts, with the patched RTL for the reset check. The map-cache is
# unchanged and is checked in the frozen build, apart from the clock check, whose top reads its result. The
# lane's outline is held by the ECO sign-off's frozen table, and its utilization after the tree and repairs
# is not held to the placed target.
design_file_taiko_ovp_eco := designs/taiko_ovp_eco.json
ECO_CHECKS := check-scan-ovp_lane check-scan-taiko_ovp check-reset-ovp_lane check-reset-taiko_ovp \
  check-clock-taiko_ovp check-slvt-ovp_lane check-slvt-taiko_ovp check-outline-taiko_ovp check-flat \
  check-lookup-taiko_ovp check-views-ovp_lane check-views-ovp_map_cache check-views-taiko_ovp check-sram-ovp_lane \
  check-sram-taiko_ovp

checks-eco: eco eco-src check-frozen-taiko_ovp_eco check-frozen-bad
	@$(MAKE) --no-print-directory CHECK_BUILD=$(ECO_ROOT) CHECK_VARIANT=_eco CHECK_STAGE=final $(ECO_CHECKS)

# Frozen files of the ECO top
# The ECO top's netlists, layout and parasitics must equal the frozen top's byte for byte. Its sign-off holds
# the netlist too, but takes a start layout equal to the final one for an error, so this compare stands in
# for placement, routing and pins.
frozen_compare = for file in $(1); do \
  if cmp -s $(2)/$$file $(3)/$$file; then echo "frozen: $$file equal"; \
  else echo "FAIL frozen: $(3)/$$file differs from $(2)/$$file"; status=1; fi; done

check-frozen-taiko_ovp_eco: eco-taiko_ovp
	@echo "check: the ECO top against the frozen top"
	@status=0; $(call frozen_compare,$(TOP_ECO_FILES),build/taiko_ovp,$(TOP_ECO_DIR)); \
	  if [ $$status -eq 0 ]; then echo "PASS frozen: $(words $(TOP_ECO_FILES)) files equal"; fi; exit $$status

check-frozen-bad: eco-ovp_lane
	@mkdir -p $(CHECK_OUT)/bad
	@echo "check: the ECO lane's layout against the frozen lane's, which must fail"
	$(call expect_failure,sh -c 'status=0; $(call frozen_compare,final/final.def,build/ovp_lane,$(ECO_DIR)); exit $$status',\
	  $(CHECK_OUT)/bad/frozen.log,FAIL frozen: $(ECO_DIR)/final/final.def differs)

.PHONY: signoff-ovp_lane_eco signoff-taiko_ovp_eco checks-eco check-frozen-taiko_ovp_eco check-frozen-bad

include handoff.mk
include fast.mk
