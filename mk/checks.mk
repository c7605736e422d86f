# Checks of the targets that the sign-off command does not measure

# Inputs
# Each check reads the final netlists, layouts and parasitics of this build,
# or of another build folder given as CHECK_INPUT. CHECK_STAGE=3_place runs
# the checks that can use them on the placed designs. CHECK_SIGNOFF=PREFIX
# takes netlists, layouts and parasitics from the sign-off run of each level
# in PREFIXLEVEL instead; the partitions' abstracts still come from
# CHECK_INPUT.
CHECK_INPUT ?= $(BUILD)
CHECK_STAGE ?= 6_final
CHECK_SIGNOFF ?=
CHECK_OUT ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 3600

check_env = LEVEL=$(1) CHECK_INPUT=$(CHECK_INPUT) CHECK_STAGE=$(CHECK_STAGE) CHECK_SIGNOFF=$(CHECK_SIGNOFF) CHECK_OUT=$(CHECK_OUT)/$(1)

# Run check $(2) of level $(1) with command $(3), keeping its output
# A run that ends without its verdict line, as on a crash or a time-out,
# fails.
define run_check
	@mkdir -p $(CHECK_OUT)/$(1)
	@echo "checks: $(2) of $(1)"
	@set -o pipefail; $(call check_env,$(1)) timeout $(CHECK_TIMEOUT) $(3) 2>&1 | tee $(CHECK_OUT)/$(1)/$(2).out; status=$$?; \
	if ! grep -qE '^[A-Z]+ (PASS|FAIL): ' $(CHECK_OUT)/$(1)/$(2).out; then \
	  echo "CHECK FAIL: $(2) of $(1) ended with exit $$status and no verdict"; status=1; fi; \
	exit $$status
endef

# Parasitics of each level's final layout
# The clock and timing checks and the hand-off read them from a build
# folder; sign-off runs bring their own. OpenROAD extracts the final DEF as
# sign-off does (flow/routed_spef.tcl), because the layout tool's own
# extraction timed a hold end of the top 17 ps better than sign-off. A
# SPEF is extracted again when the layout or a partition's abstract is
# newer, and the layout itself is never rebuilt by a check.
%/6_final.spef: FORCE
	@level=$(notdir $*); input=$(patsubst %/,%,$(dir $*)); \
	blocks=$$(if [ $$level = hvar_fru ]; then for block in $(PARTITIONS); do echo $$input/$$block/$$block.lef; done; fi); \
	stale=0; [ -s $@ ] || stale=1; \
	for file in $*/6_final.def flow/routed_spef.tcl $$blocks; do [ $$file -nt $@ ] && stale=1; done; \
	[ -s $*/6_final.def ] || { echo "checks: missing $*/6_final.def"; exit 1; }; \
	if [ $$stale = 1 ]; then \
	  echo "$$level: extraction of $*/6_final.def"; mkdir -p $*/logs; \
	  SPEF_DEF=$*/6_final.def SPEF_OUT=$@ BLOCK_LEFS="$$blocks" timeout $(CHECK_TIMEOUT) openroad -no_splash -exit flow/routed_spef.tcl \
	    > $*/logs/6_final_spef.log 2>&1 || { tail -5 $*/logs/6_final_spef.log; rm -f $@; exit 1; }; fi
check_levels_hvar_fru := $(LEVELS)
check_levels_fru_bank := fru_bank
check_levels_fru_context := fru_context
check_spefs = $(if $(CHECK_SIGNOFF),,$(if $(filter 6_final,$(CHECK_STAGE)),$(foreach level,$(check_levels_$(1)),$(CHECK_INPUT)/$(level)/6_final.spef)))

# Libraries of each corner
corner_libs_slow = $(CELL_LIBS)
corner_libs_fast = $(FAST_CELL_LIBS)
CHECK_CORNERS := slow fast
# The tester mode is the shift mode timed against the clock pin, as the
# tester times the scan ports.
CHECK_MODES := func shift tester

# Run each of the targets $(1), then fail if any failed
define run_all
	@failed=""; \
	for target in $(1); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED:$$failed" >&2; exit 1; fi; \
	echo "checks: passed: $(1)"
endef

# Clock report of level $(1) at corner $(2)
define clock_check
.PHONY: checks-clocks-$(1)-$(2)
checks-clocks-$(1)-$(2): $$(call check_spefs,$(1))
	$$(call run_check,$(1),clocks_$(2),env CORNER=$(2) CORNER_LIBS="$$(corner_libs_$(2))" $$(CHECK_TIMER) scripts/clock_report.tcl)
endef

# Flat timing of the whole design in mode $(1) at corner $(2)
define timing_check
.PHONY: checks-timing-$(1)-$(2)
checks-timing-$(1)-$(2): $$(call check_spefs,hvar_fru)
	$$(call run_check,hvar_fru,timing_$(1)_$(2),env MODE=$(1) CORNER=$(2) CORNER_LIBS="$$(corner_libs_$(2))" $$(CHECK_TIMER) scripts/flat_timing.tcl)
endef

# Checks of each level
# A level with partitions is judged with them: its scan chains run through
# them, and its clocks, timing and areas take in every level.
define level_checks
.PHONY: checks-$(1) checks-scan-$(1) checks-clocks-$(1) checks-area-$(1)
checks-scan-$(1):
	$$(call run_check,$(1),scan_shift,env SIMULATE="$$(SCAN_SIMULATE)" tclsh scripts/scan_shift.tcl)

checks-clocks-$(1):
	$$(call run_all,$(foreach corner,$(CHECK_CORNERS),checks-clocks-$(1)-$(corner)))

checks-area-$(1):
	$$(call run_check,$(1),area,openroad -no_init -no_splash -exit scripts/area_report.tcl)

checks-$(1):
	$$(call run_all,$$(CHECKS_$(1)))
endef
CHECKS_fru_bank := checks-scan-fru_bank checks-clocks-fru_bank checks-area-fru_bank
CHECKS_fru_context := checks-scan-fru_context checks-clocks-fru_context checks-area-fru_context
CHECKS_hvar_fru := checks-scan-hvar_fru checks-clocks-hvar_fru checks-timing checks-area-hvar_fru xcheck
$(foreach level,$(LEVELS),$(eval $(call level_checks,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_check,$(level),$(corner)))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call timing_check,$(mode),$(corner)))))

.PHONY: checks-timing
checks-timing:
	$(call run_all,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),checks-timing-$(mode)-$(corner))))

.PHONY: checks
checks:
	$(call run_all,$(addprefix checks-,$(LEVELS)))
