# Sign-off of every level

# Every layout is built first, then the partitions' whole runs go side by
# side with the machine to themselves, because the bank's slow-corner
# timing audits take about an hour on one core each and slow down badly on
# a crowded machine. The top's run follows, since the top's check of the
# levels and its power read the partitions' runs, and the own checks come
# last, on the parasitics of every level's run.
# SIGNOFF_FLAGS adds options to every whole run, for example --release
# --record for a release.
SIGNOFF_TIMEOUT ?= 18000
SIGNOFF_LEVELS := fru_context fru_bank hvar_fru
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_fru_context := 6
SIGNOFF_JOBS_fru_bank := 8
SIGNOFF_JOBS_hvar_fru := 14
SIGNOFF_RUNS := build/signoff/

.PHONY: signoff signoff-layouts signoff-partitions signoff-checks $(addprefix signoff-,$(SIGNOFF_LEVELS))
# The verdicts end the target: it fails unless every level says PASS or OPEN
# and the own checks pass.
signoff:
	$(MAKE) signoff-layouts
	$(MAKE) signoff-partitions
	$(MAKE) SIGNOFF_PARTITIONS_DONE=1 signoff-hvar_fru
	$(MAKE) signoff-checks
	@failed=0; for level in $(SIGNOFF_LEVELS); do \
	  verdict=$$(tail -1 $(BUILD)/signoff-$$level.log 2>/dev/null); echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) failed=1 ;; esac; done; \
	status=$$(cat $(BUILD)/checks.status 2>/dev/null); echo "checks: exit $${status:-unknown}"; \
	[ "$$status" = 0 ] || failed=1; exit $$failed
signoff-layouts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) $(addprefix abstract-,$(PARTITIONS))
signoff-partitions: $(addprefix signoff-,$(PARTITIONS))

# One level, from a clean build to GDS, then the whole run
# A failing level does not stop the others, so that every level is judged
# in one call; the verdicts are read at the end.
signoff_inputs_fru_context := $(BUILD)/fru_context/6_final.gds
signoff_inputs_fru_bank := $(BUILD)/fru_bank/6_final.gds
# Within make signoff the partitions' runs have ended before the top's make
# starts, and SIGNOFF_PARTITIONS_DONE keeps them from running again.
signoff_inputs_hvar_fru := $(BUILD)/hvar_fru/6_final.gds $(if $(SIGNOFF_PARTITIONS_DONE),,$(addprefix signoff-,$(PARTITIONS))) $(addprefix abstract-,$(PARTITIONS))
define signoff_level
signoff-$(1): $(signoff_inputs_$(1))
	@echo "$(1): sign-off"
	-timeout $(SIGNOFF_TIMEOUT) signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(1).log 2>&1
	-python3 scripts/signoff_times.py $(SIGNOFF_RUNS)$(1) 8 > $(BUILD)/signoff-$(1).times
	@tail -1 $(BUILD)/signoff-$(1).log
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

# The project's own checks on the whole runs of every level
# They read each level's netlist, layout and parasitics from its run in
# build/signoff, so they time the wires that sign-off extracted. A level
# whose run left no parasitics fails its checks.
# A failing check is read at the end, with the runs' verdicts.
signoff-checks: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) $(addprefix abstract-,$(PARTITIONS))
	@rm -f $(BUILD)/checks.status
	$(MAKE) checks CHECK_SIGNOFF=$(SIGNOFF_RUNS); echo $$? > $(BUILD)/checks.status
