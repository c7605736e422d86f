# Continuous integration

CI_JOBS ?= 4
CI_LEVELS := fru_bank fru_context hvar_fru
CI_TIMEOUT := 3600

# Input of each level's early check
# The bank is judged on its placed design, the others on their netlists.
ci_early_input_fru_bank := $(BUILD)/fru_bank/3_place.def
ci_early_input_fru_context := $(BUILD)/fru_context/1_synth.v
ci_early_input_hvar_fru := $(BUILD)/hvar_fru/1_synth.v

# CI builds no partition views, so the top's early check takes the partitions as black boxes
ci_early_options_hvar_fru := -D blocks=bare

.PHONY: ci ci-checks ci-early ci-targets ci-scan

ci: ci-checks ci-flow ci-early ci-targets ci-scan
	@echo "ci: passed"

ci-checks: $(addprefix ci-checks-,$(CI_LEVELS))

ci-early: $(addprefix ci-early-,$(CI_LEVELS))

# Checks of one level
define ci_level
.PHONY: ci-checks-$(1) ci-early-$(1)
ci-checks-$(1):
	@echo "ci: $(1) lock, design, bench, coverage and mutants"
	timeout $(CI_TIMEOUT) signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff-$(1)-ci

ci-early-$(1): $(ci_early_input_$(1))
	@echo "ci: $(1) constraints before routing, on $$<"
	timeout $(CI_TIMEOUT) signoff run signoff/$(1).toml --early $$< $(ci_early_options_$(1)) -j $(CI_JOBS) --out $(BUILD)/signoff-$(1)-early
endef
$(foreach level,$(CI_LEVELS),$(eval $(call ci_level,$(level))))

# Hold the placed bank and the flow's settings to the floorplan and scan targets
ci-targets: $(BUILD)/fru_bank/3_place.def $(foreach level,$(CI_LEVELS),$(BUILD)/$(level)/1_synth.v)
	@echo "ci: floorplan and scan targets of fru_bank"
	LEVEL=fru_bank BUILD=$(BUILD) timeout 600 openroad -no_init -no_splash -exit scripts/check_targets.tcl

# Shift through every chain of the placed bank
ci-scan: $(BUILD)/fru_bank/3_place.v
	@echo "ci: scan shift through the placed chains of fru_bank"
	$(MAKE) --no-print-directory checks-scan-fru_bank CHECK_STAGE=3_place
