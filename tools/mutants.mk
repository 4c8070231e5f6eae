# Proofs of the surviving mutants

# Each proof runs on the CPUs in MUTANT_CPUS, MUTANT_THREADS threads, for at most MUTANT_WALL_SECONDS.
MUTANT_CPUS ?= 0-3
MUTANT_THREADS ?= 4
MUTANT_WALL_SECONDS ?= 900

# MUTANT_RESET_RULE=1 puts the interface's reset lengths in front of both sides (checks/mutant_rtl.py), so
# that a proof sees no reset pulse shorter than the interface allows. Its results go to equiv_rule.
MUTANT_RESET_RULE ?=
mutant_variant = $(if $(MUTANT_RESET_RULE),_rule)
mutant_rule_flag = $(if $(MUTANT_RESET_RULE),--reset-rule)

# Survivors of the release sample, at the level whose sample left them
MUTANT_SURVIVORS := lane_ring_capture lane_parser_status map_cache_ring_capture eco_lane_ring_capture \
  top_reset_bypass top_read_entry top_served top_spare_key

# The top's survivors at the partition that holds them, which is a different claim
MUTANT_STAND_INS := map_cache_reset_bypass lane_read_entry lane_served

MUTANT_NAMES := $(MUTANT_SURVIVORS) $(MUTANT_STAND_INS)
mutant_level = $(shell python3 checks/mutant_rtl.py list | awk '$$1 == "$(1)" { print $$2 }')
mutant_number = $(shell python3 checks/mutant_rtl.py list | awk '$$1 == "$(1)" { print $$4 }')

define mutant_proof
# Write both sides and prove them
mutant-equiv-$(1):
	@python3 checks/mutant_rtl.py $(1) build/mutants/$(1)/rtl$(mutant_variant) $(mutant_rule_flag)
	@python3 checks/mutant_rtl.py $(1) build/mutants/$(1)/golden$(mutant_variant) --golden $(mutant_rule_flag) > /dev/null
	@SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_THREADS=$(MUTANT_THREADS) \
	  EQUIV_WALL_SECONDS=$(MUTANT_WALL_SECONDS) MUTANT_TAG=$(if $(MUTANT_RESET_RULE),rule) taskset -c $(MUTANT_CPUS) \
	  tools/mutant_equiv.sh $(1) $$(call design_top,$$(call mutant_level,$(1))) \
	  build/mutants/$(1)/rtl$(mutant_variant)/files.txt build/mutants/$(1)/golden$(mutant_variant)/files.txt

.PHONY: mutant-equiv-$(1)
endef

$(foreach name,$(MUTANT_NAMES) lane_spare_key mutant_bad_ring_write,$(eval $(call mutant_proof,$(name))))

# Prove every survivor and stand-in, then list the verdicts
# A proof that ends with a difference, no answer or a refusal fails the target after the others have run.
mutants-prove:
	@$(MAKE) --no-print-directory -k $(foreach name,$(MUTANT_NAMES),mutant-equiv-$(name)) || true
	@echo "mutants: verdicts"
	@status=0; for name in $(MUTANT_NAMES); do \
	  verdict=build/mutants/$$name/equiv$(mutant_variant)/verdict.txt; \
	  if [ -f $$verdict ]; then cat $$verdict; else echo "$$name NOT PROVED (did not run)"; status=1; fi; \
	  grep -q -E '^[^ ]+( \(rule\))? [^ ]+ PROVED ' $$verdict 2>/dev/null || status=1; \
	done; exit $$status

# Bad case: a mutant that drops the write flag of every ring word must end as not equivalent
mutants-prove-bad:
	@mkdir -p build/mutants
	@$(MAKE) --no-print-directory mutant-equiv-mutant_bad_ring_write > build/mutants/bad.log 2>&1 \
	  && { tail -n 3 build/mutants/bad.log; echo "FAIL: the bad mutant was proved"; exit 1; } || true
	@grep -q 'NOT PROVED (not equivalent)' build/mutants/mutant_bad_ring_write/equiv$(mutant_variant)/verdict.txt \
	  || { tail -n 5 build/mutants/bad.log; echo "FAIL: the bad mutant failed, but not as a difference"; exit 1; }
	@echo "mutants: the bad mutant was found not equivalent"

.PHONY: mutants-prove mutants-prove-bad
