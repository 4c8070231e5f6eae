# Continuous integration

CI_OUT := build/ci
CI_LEVELS := ovp_lane ovp_map_cache taiko_ovp
CI_CHECKS ?= lock,design,bench

ci: ci-bench ci-layout ci-equiv ci-early
	@echo "ci: 4 passed, 0 failed"

# Run every level's benches under sign-off
ci-bench:
	@set -e; for level in $(CI_LEVELS); do \
	  echo "ci: $(CI_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI_OUT)/$$level; \
	done

# Place the lane and hold it to its floorplan and scan targets
# The check must also reject the bad lane in tests/cases, or it proves nothing.
ci-layout: place-ovp_lane
	@echo "ci: floorplan and scan check of the placed lane"
	@LEVEL=ovp_lane CHECK_DEF=build/ovp_lane/place/place.def openroad -exit -no_init flow/check_floorplan.tcl
	@echo "ci: floorplan check of the bad lane, which must fail"
	@if LEVEL=ovp_lane CHECK_DEF=tests/cases/floorplan_bad_lane.def openroad -exit -no_init flow/check_floorplan.tcl \
	  > build/ci_bad_floorplan.log 2>&1; then \
	  echo "ci: the floorplan check passed a bad lane"; exit 1; \
	else \
	  echo "ci: the bad lane was rejected"; \
	fi

# Prove the placed lane equal to its RTL
ci-equiv: place-ovp_lane
	@$(MAKE) --no-print-directory equiv-ovp_lane EQUIV_NETLIST=build/ovp_lane/place/place.v

# Hold every level's constraints to its limits before routing
# The top is judged on its netlist, with the partitions' views taken from their placed layouts.
ci-early: place-ovp_lane place-ovp_map_cache synth-taiko_ovp
	@$(MAKE) --no-print-directory ABSTRACT_STAGE=place abstract-ovp_lane abstract-ovp_map_cache
	@signoff run signoff/ovp_lane.toml --early build/ovp_lane/place/place.def --out $(CI_OUT)/early-ovp_lane
	@signoff run signoff/ovp_map_cache.toml --early build/ovp_map_cache/place/place.def --out $(CI_OUT)/early-ovp_map_cache
	@signoff run signoff/taiko_ovp.toml --early build/taiko_ovp/synth/synth.v --out $(CI_OUT)/early-taiko_ovp

.PHONY: ci ci-bench ci-layout ci-equiv ci-early
