# Continuous integration

CI_OUT := build/ci
CI_LEVELS := ovp_lane ovp_map_cache taiko_ovp
CI_ECO_LEVELS := ovp_lane_eco taiko_ovp_eco
CI_FAST_LEVELS := ovp_lane_fast ovp_map_cache_fast taiko_ovp_fast
CI_ECO_CHECKS := lock,design,bench
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The lane's mutants run longest once the top's bench compiles in about a minute, so the lane gets most of
# the cores
CI_JOBS_ovp_lane := 6
CI_JOBS_ovp_map_cache := 2
CI_JOBS_taiko_ovp := 4

ci: $(foreach level,$(CI_LEVELS),ci-bench-$(level)) $(foreach level,$(CI_ECO_LEVELS) $(CI_FAST_LEVELS),ci-bench-$(level)) \
  ci-layout ci-equiv ci-early ci-lane-lookup
	@echo "ci: 12 passed, 0 failed"

# Run a level's benches and mutants under sign-off
define ci_bench
ci-bench-$(1):
	@echo "ci: $(CI_CHECKS) of $(1)"
	@signoff run signoff/$(1).toml --only $(CI_CHECKS) -j $(CI_JOBS_$(1)) --out $(CI_OUT)/$(1) > $(CI_OUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(CI_OUT)/$(1).log; echo "ci: $(1) failed"; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)|figures' $(CI_OUT)/$(1).log

.PHONY: ci-bench-$(1)
endef

$(foreach level,$(CI_LEVELS),$(eval $(call ci_bench,$(level))))

# ECO configurations: the lock, the design and the patched benches, on the sources that make eco-src writes
# The grade's configurations below use the same rule.
CI_JOBS_ovp_lane_eco := 2
CI_JOBS_taiko_ovp_eco := 2

define ci_eco_bench
ci-bench-$(1): eco-src | $(CI_OUT)
	@echo "ci: $(CI_ECO_CHECKS) of $(1)"
	@signoff run signoff/$(1).toml --only $(CI_ECO_CHECKS) -j $(CI_JOBS_$(1)) --out $(CI_OUT)/$(1) > $(CI_OUT)/$(1).log 2>&1 \
	  || { tail -n 40 $(CI_OUT)/$(1).log; echo "ci: $(1) failed"; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)|figures' $(CI_OUT)/$(1).log

.PHONY: ci-bench-$(1)
endef

$(foreach level,$(CI_ECO_LEVELS),$(eval $(call ci_eco_bench,$(level))))

# The 1.1 GHz grade: the lock, the design and the benches at 0.909 ns, the lane and the top on the patched sources
CI_JOBS_ovp_lane_fast := 2
CI_JOBS_ovp_map_cache_fast := 2
CI_JOBS_taiko_ovp_fast := 2

$(foreach level,$(CI_FAST_LEVELS),$(eval $(call ci_eco_bench,$(level))))

$(foreach level,$(CI_LEVELS),ci-bench-$(level)): | $(CI_OUT)

$(CI_OUT):
	@mkdir -p $@

# Hold the lookup latency at every lane's pins to its bound, which the top's bench cannot observe
ci-lane-lookup: | $(CI_OUT)
	@$(MAKE) --no-print-directory check-lane-lookup check-lane-lookup-bad

# Place the lane and hold it to its floorplan and scan targets
# The check must also reject the bad lane in tests/cases, or it proves nothing.
ci-layout: place-ovp_lane | $(CI_OUT)
	@echo "ci: floorplan and scan check of the placed lane"
	@LEVEL=ovp_lane CHECK_DEF=build/ovp_lane/place/place.def openroad -exit -no_init flow/check_floorplan.tcl
	@echo "ci: floorplan check of the bad lane, which must fail"
	@if LEVEL=ovp_lane CHECK_DEF=tests/cases/floorplan_bad_lane.def openroad -exit -no_init flow/check_floorplan.tcl \
	  > $(CI_OUT)/bad_floorplan.log 2>&1; then \
	  echo "ci: the floorplan check passed a bad lane"; exit 1; \
	else \
	  echo "ci: the bad lane was rejected"; \
	fi

# Prove the placed lane equal to its RTL
ci-equiv: place-ovp_lane
	@$(MAKE) --no-print-directory equiv-ovp_lane EQUIV_NETLIST=build/ovp_lane/place/place.v

# Hold every level's constraints to its limits before routing
# The top is judged on its netlist, with the partitions' views taken from their placed layouts.
ci-early: place-ovp_lane place-ovp_map_cache synth-taiko_ovp | $(CI_OUT)
	@$(MAKE) --no-print-directory ABSTRACT_STAGE=place abstract-ovp_lane abstract-ovp_map_cache
	@signoff run signoff/ovp_lane.toml --early build/ovp_lane/place/place.def --out $(CI_OUT)/early-ovp_lane
	@signoff run signoff/ovp_map_cache.toml --early build/ovp_map_cache/place/place.def --out $(CI_OUT)/early-ovp_map_cache
	@signoff run signoff/taiko_ovp.toml --early build/taiko_ovp/synth/synth.v -D views=abstract_place --out $(CI_OUT)/early-taiko_ovp

.PHONY: ci ci-layout ci-equiv ci-early ci-lane-lookup
