# Continuous integration

CI_LEVELS := fru_bank fru_context hvar_fru
CI_CHECKS := lock,design,bench,coverage,mutants
CI_TIMEOUT := 3600

# Cores
# The machine has 15, and no step may take more than its share: the mutant
# proofs are bounded by processor time, which a crowded machine stretches.
# The top's run is the longest step and takes 7 cores from the start. The
# other 8 go first to synthesis, the bank's layout and its proof, which hold
# the tool lock at the tools' own thread counts, and then to two lanes of 4.
CI_TOP_JOBS := 7
CI_JOBS := 4
ci_jobs_fru_bank := $(CI_JOBS)
ci_jobs_fru_context := $(CI_JOBS)
ci_jobs_hvar_fru := $(CI_TOP_JOBS)

# Input of each level's early check
# The bank is judged on its placed design, the others on their netlists.
ci_early_input_fru_bank := $(BUILD)/fru_bank/3_place.def
ci_early_input_fru_context := $(BUILD)/fru_context/1_synth.v
ci_early_input_hvar_fru := $(BUILD)/hvar_fru/1_synth.v

# CI builds no partition views, so the top's early check takes the partitions as black boxes
ci_early_options_hvar_fru := -D blocks=bare

# Run command $(2) of step $(1), then give its time; the step fails with it
ci_timed = start=$$(date +%s); status=0; $(2) || status=$$?; \
  echo "ci: $(1) $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci ci-build ci-rest ci-lanes ci-checks ci-early ci-targets ci-scan ci-ring-node ci-bench-runs

# Top beside the rest
# make -j 3 runs the two, and the rest gets two lanes.
ci: ci-checks-hvar_fru ci-rest
	@echo "ci: passed"

# Tool runs first, then the lanes
# The lanes run even where the build failed, so that the partitions' checks
# are still seen; a step that needs the failed stage tries it again and fails.
ci-rest:
	@status=0; \
	$(MAKE) --no-print-directory ci-build || status=1; \
	$(MAKE) --no-print-directory ci-lanes || status=1; \
	exit $$status

ci-build: ci-flow synth-fru_context synth-hvar_fru

# Longest first
ci-lanes: ci-checks-fru_bank ci-checks-fru_context ci-early-fru_bank ci-early-hvar_fru ci-early-fru_context ci-targets ci-scan ci-ring-node ci-bench-runs

ci-checks: $(addprefix ci-checks-,$(CI_LEVELS))

ci-early: $(addprefix ci-early-,$(CI_LEVELS))

# Checks of one level
define ci_level
.PHONY: ci-checks-$(1) ci-early-$(1)
ci-checks-$(1):
	@echo "ci: $(1) $(CI_CHECKS) on $(ci_jobs_$(1)) cores, from $$$$(date -u +%H:%M:%S)"
	@$$(call ci_timed,$(1) checks,timeout $(CI_TIMEOUT) signoff run signoff/$(1).toml --only $$(CI_CHECKS) -j $(ci_jobs_$(1)) --out $(BUILD)/signoff-$(1)-ci)

ci-early-$(1): $(ci_early_input_$(1))
	@echo "ci: $(1) constraints before routing, on $$< and $(CI_JOBS) cores, from $$$$(date -u +%H:%M:%S)"
	@$$(call ci_timed,$(1) early check,timeout $(CI_TIMEOUT) signoff run signoff/$(1).toml --early $$< $(ci_early_options_$(1)) -j $(CI_JOBS) --out $(BUILD)/signoff-$(1)-early)
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_level,$(level))))

# Hold the placed bank and the flow's settings to the floorplan and scan targets
ci-targets: $(BUILD)/fru_bank/3_place.def $(foreach level,$(CI_LEVELS),$(BUILD)/$(level)/1_synth.v)
	@echo "ci: floorplan and scan targets of fru_bank, from $$(date -u +%H:%M:%S)"
	@$(call ci_timed,target check,LEVEL=fru_bank BUILD=$(BUILD) timeout 600 openroad -no_init -no_splash -exit scripts/check_targets.tcl)

# Shift through every chain of the placed bank
ci-scan: $(BUILD)/fru_bank/3_place.v
	@echo "ci: scan shift through the placed chains of fru_bank, from $$(date -u +%H:%M:%S)"
	@$(call ci_timed,scan shift,$(MAKE) --no-print-directory checks-scan-fru_bank CHECK_STAGE=3_place)

# Random frames, cuts and ring resets through the ring node alone
ci-ring-node:
	@echo "ci: ring node bench, from $$(date -u +%H:%M:%S)"
	@$(call ci_timed,ring node bench,$(MAKE) --no-print-directory bench-ring-node)

# Bench runs that sign-off's bench does not hold: the bank cases of a
# refetch that meets a flush and of commands beside a fragment that passes
CI_BENCH_RUNS := refetch_flush held_pass behind_pass
ci-bench-runs:
	@echo "ci: bench runs $(CI_BENCH_RUNS), from $$(date -u +%H:%M:%S)"
	@$(call ci_timed,bench runs,$(MAKE) --no-print-directory $(addprefix bench-,$(CI_BENCH_RUNS)))
