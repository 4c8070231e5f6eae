# The 1.1 GHz grade

# The grade is laid out by the same stage scripts as the released block, from its own netlists, constraints
# and settings, into build/LEVEL_fast. The scripts read each level by its released name under BUILD, so
# build/fast holds a link to each grade folder under the released level's name, as build/eco_root does for
# the ECO.
FAST_LEVELS := ovp_lane_fast ovp_map_cache_fast taiko_ovp_fast
FAST_PARTITIONS := ovp_lane_fast ovp_map_cache_fast
FAST_ROOT := build/fast
fast_level = $(patsubst %_fast,%,$(1))

$(FAST_ROOT)/links:
	@mkdir -p $(FAST_ROOT)/checks $(foreach level,$(FAST_LEVELS),build/$(level))
	@$(foreach level,$(FAST_LEVELS),ln -sfn ../$(level) $(FAST_ROOT)/$(call fast_level,$(level));)
	@touch $@

# Stage inputs
# As for the released levels, a stage is redone when the content of its inputs changes. The top reads the
# grade's partition views.
fast_abstract_files = build/$(1)/abstract/$(call fast_level,$(1)).lef \
  $(foreach corner,$(CORNERS),build/$(1)/abstract/$(call fast_level,$(1))_$(corner).lib)
fast_common_inputs = flow/platform.tcl flow/settings/partitions.tcl flow/settings/$(call fast_level,$(1)).tcl \
  flow/settings/$(1).tcl constraints/$(1).sdc \
  $(if $(filter taiko_ovp_fast,$(1)),$(foreach partition,$(FAST_PARTITIONS),$(call fast_abstract_files,$(partition))))
fast_partition_lefs = $(strip $(if $(filter taiko_ovp_fast,$(1)),$(foreach partition,$(FAST_PARTITIONS),\
  $(abspath build/$(partition)/abstract/$(call fast_level,$(partition)).lef))))
fast_env = LEVEL=$(call fast_level,$(1)) SETTINGS=$(1) BUILD=$(FAST_ROOT) SDC=constraints/$(1).sdc \
  NETLIST=build/$(1)/synth/synth.v

define fast_stage
build/$(1)/$(2)/inputs.sha: $(call fast_common_inputs,$(1)) $(call stage_script,$(2)) \
  $(subst build/$(call fast_level,$(1))/,build/$(1)/,$(call stage_inputs_$(2),$(call fast_level,$(1)))) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2)/$(2).odb: build/$(1)/$(2)/inputs.sha | $(FAST_ROOT)/links
	$$(check_router)
	@echo "layout: $(1) $(2)"
	@$(call fast_env,$(1)) STAGE_DIR=build/$(1)/$(2) \
	  taskset -c $(LAYOUT_CPUS) $(PNR) $(call stage_script,$(2)) > build/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/$(2)/$(2).log; echo "layout: $(1) $(2) failed"; exit 1; }
	@cat build/$(1)/$(2)/$(2).rpt

build/$(1)/$(2)/$(2).def: build/$(1)/$(2)/$(2).odb ;

$(2)-$(1): build/$(1)/$(2)/$(2).odb

.PHONY: $(2)-$(1)
endef

$(foreach level,$(FAST_LEVELS),$(foreach stage,$(STAGES),$(eval $(call fast_stage,$(level),$(stage)))))

# Placed picture and the placed timing of each sign-off mode
define fast_placed
build/$(1)/place/place.png: build/$(1)/place/place.odb flow/image.tcl
	@echo "picture: $(1)"
	@DEF=$$(abspath build/$(1)/place/place.def) IMAGE=$$(abspath $$@) PARTITION_LEFS="$(call fast_partition_lefs,$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl > build/$(1)/place/image.log 2>&1 \
	  || { tail -n 20 build/$(1)/place/image.log; exit 1; }

build/$(1)/place/place_func.rpt build/$(1)/place/place_shift.rpt &: build/$(1)/place/place.odb flow/mode_timing.tcl
	@$$(foreach mode,func shift,$(call fast_env,$(1)) STAGE_DIR=build/$(1)/place MODE=$$(mode) \
	  taskset -c $(LAYOUT_CPUS) $(PNR) flow/mode_timing.tcl > build/$(1)/place/mode_$$(mode).log 2>&1 \
	  || { tail -n 20 build/$(1)/place/mode_$$(mode).log; exit 1; }; \
	  echo "placed timing: $(1) $$(mode) $$$$(grep -E '^(wns|tns)' build/$(1)/place/place_$$(mode).rpt | tr '\n' ' ')";)

place-$(1): build/$(1)/place/place.odb build/$(1)/place/place.png build/$(1)/place/place_func.rpt
endef

$(foreach level,$(FAST_LEVELS),$(eval $(call fast_placed,$(level))))

# Views of a grade partition
# Written as the released partitions' are, one corner a session, from the finished layout.
define fast_abstract
build/$(1)/abstract/inputs.sha: flow/platform.tcl flow/abstract.tcl flow/settings/$(1).tcl constraints/$(1).sdc \
  build/$(1)/final/final.odb FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call fast_abstract_files,$(1)) &: build/$(1)/abstract/inputs.sha | $(FAST_ROOT)/links
	$$(check_router)
	@echo "abstract: $(1)"
	@$$(foreach corner,$(CORNERS),$(call fast_env,$(1)) STAGE_DIR=build/$(1)/abstract SDC_VIEW=1 CORNER=$$(corner) \
	  ABSTRACT_STAGE=final taskset -c $(LAYOUT_CPUS) $(PNR) flow/abstract.tcl > build/$(1)/abstract/$$(corner).log 2>&1 \
	  || { tail -n 30 build/$(1)/abstract/$$(corner).log; exit 1; };)

abstract-$(1): $(call fast_abstract_files,$(1))

.PHONY: abstract-$(1)
endef

$(foreach partition,$(FAST_PARTITIONS),$(eval $(call fast_abstract,$(partition))))

# GDS and pictures of a finished grade level
define fast_final
build/$(1)/final/final.gds: build/$(1)/final/final.odb flow/stream.py \
  $(if $(filter taiko_ovp_fast,$(1)),$(foreach partition,$(FAST_PARTITIONS),build/$(partition)/final/final.gds))
	@echo "gds: $(1)"
	@DEF=$$(abspath build/$(1)/final/final.def) GDS=$$(abspath $$@) PARTITION_LEFS="$(call fast_partition_lefs,$(1))" \
	  PARTITION_GDS="$(if $(filter taiko_ovp_fast,$(1)),$(foreach partition,$(FAST_PARTITIONS),$(abspath build/$(partition)/final/final.gds)))" \
	  klayout -zz -r flow/stream.py > build/$(1)/final/stream.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/stream.log; echo "gds: $(1) failed"; exit 1; }
	@tail -n 3 build/$(1)/final/stream.log

build/$(1)/final/final.png: build/$(1)/final/final.odb flow/image.tcl
	@echo "picture: $(1) final"
	@DEF=$$(abspath build/$(1)/final/final.def) IMAGE=$$(abspath $$@) PARTITION_LEFS="$(call fast_partition_lefs,$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl > build/$(1)/final/image.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/image.log; exit 1; }

doc/$(1).png: build/$(1)/final/final.def flow/floorplan_picture.py flow/settings/$(1).tcl \
  $(if $(filter taiko_ovp_fast,$(1)),$(foreach partition,$(FAST_PARTITIONS),build/$(partition)/abstract/$(call fast_level,$(partition)).lef))
	@echo "picture: $(1)"
	@LEVEL=$(call fast_level,$(1)) SETTINGS=flow/settings/$(call fast_level,$(1)).tcl DEF=$$(abspath $$<) IMAGE=$$(abspath $$@) \
	  PARTITION_LEFS="$(call fast_partition_lefs,$(1))" \
	  klayout -zz -r flow/floorplan_picture.py > build/$(1)/final/picture.log 2>&1 \
	  || { tail -n 20 build/$(1)/final/picture.log; exit 1; }
	@tail -n 1 build/$(1)/final/picture.log

final-$(1): build/$(1)/final/final.odb build/$(1)/final/final.gds build/$(1)/final/final.png
gds-$(1): build/$(1)/final/final.gds

.PHONY: final-$(1) gds-$(1)
endef

$(foreach level,$(FAST_LEVELS),$(eval $(call fast_final,$(level))))

fast: $(foreach level,$(FAST_LEVELS),final-$(level))

picture-fast: $(foreach level,$(FAST_LEVELS),doc/$(level).png)

.PHONY: fast picture-fast

# Bump sources of the grade top's drop analysis
# signoff/taiko_ovp_fast_bumps.toml is committed, and made by this rule from the grade top's final DEF.
signoff/taiko_ovp_fast_bumps.toml: build/taiko_ovp_fast/final/final.def flow/bumps.py
	@python3 flow/bumps.py $< > $@

# Sign-off of the grade
# As for the released block: the partitions first, then the top, whose levels check reads their verdicts.
signoff-ovp_lane_fast: final-ovp_lane_fast
	signoff run signoff/ovp_lane_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-ovp_map_cache_fast: final-ovp_map_cache_fast $(call signoff_after,signoff-ovp_lane_fast)
	signoff run signoff/ovp_map_cache_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-taiko_ovp_fast: final-taiko_ovp_fast signoff/taiko_ovp_fast_bumps.toml picture-fast signoff-ovp_lane_fast \
  signoff-ovp_map_cache_fast
	signoff run signoff/taiko_ovp_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The grade's project checks read sign-off's parasitics for the margins, so they follow the three runs.
signoff-checks-fast: signoff-taiko_ovp_fast signoff-ovp_lane_fast signoff-ovp_map_cache_fast
	$(MAKE) --no-print-directory checks-fast

signoff-fast: signoff-taiko_ovp_fast signoff-checks-fast

.PHONY: signoff-fast signoff-checks-fast $(foreach level,$(FAST_LEVELS),signoff-$(level))
