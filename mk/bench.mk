# Testbench runs

VERILATOR ?= verilator
BENCH_BUILD ?= $(BUILD)/tb
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 300
BENCH_PERIOD_NS ?= 0.853
BENCH_SEED ?= 1

# Sources: the design, the macro and clock-gate models, the reference model
# and the bench, packages first.
BENCH_MODELS := $(sort $(wildcard model/sram/*.sv model/cells/*.sv))
BENCH_FILES = $(RTL_hvar_fru) $(BENCH_MODELS) model/fru_ref_model.sv tb/fru_tb_pkg.sv tb/hvar_fru_tb.sv
BENCH_DATA := tests/cases/policy_cases.txt

# Runs, named by their +test= plusarg
BENCH_RUNS := workload policy slow release lookup core_reset ring_reset ring egress pool cut rate framing jobs rows late_pass refetch_flush held_pass behind_pass random
bench_args = +test=$(1) $(if $(filter random,$(1)),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS)

# Runs that go on past a failed assertion of the design, so that each of
# their cases still reports what a stopped bank kept back. The loop fails
# such a run all the same, on its %Error line.
BENCH_PAST_ASSERTIONS := held_pass

# The four-state run after reset
XCHECK_RUN := core_reset

# Simulator commands
VERILATOR_BUILD = $(VERILATOR) --binary --timing --top-module hvar_fru_tb -j $(BENCH_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Mdir $(1) -o sim -f $(2)
VERILATOR_RUN = $(1)/sim $$(case " $(BENCH_PAST_ASSERTIONS) " in (*" $$run "*) echo +verilator+error+limit+1000 ;; esac)

# Run each of $(3) with command $(2), logs in $(1); pass on a last line
# BENCH PASS with no failure or error line before it
define bench_loop
	@mkdir -p $(1)
	@failed=""; total_start=$$(date +%s.%N); \
	for run in $(3); do \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(2) $(call bench_args,$$run) > $(1)/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|^ERROR' $(1)/$$run.log; then \
	    result=PASS; else result=FAIL; failed="$$failed $$run"; fi; \
	  printf '%-14s %-5s %6.1f s\n' $$run $$result $$seconds; \
	  grep -E '^FIGURE ' $(1)/$$run.log || true; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	if [ -n "$$failed" ]; then echo "bench: FAILED:$$failed (logs in $(1))" >&2; exit 1; fi; \
	echo "bench: all runs passed"
endef

$(BENCH_BUILD)/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BUILD)/verilator/sim: $(BENCH_BUILD)/bench.f $(BENCH_FILES)
	@echo "bench: building in $(@D)"
	@mkdir -p $(@D)
	$(call VERILATOR_BUILD,$(@D),$<) > $(BENCH_BUILD)/verilator_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/verilator_build.log | head -20; exit 1; }

.PHONY: bench bench-four-state xcheck $(addprefix bench-,$(BENCH_RUNS))

# Every run in Verilator
bench: $(BENCH_BUILD)/verilator/sim $(BENCH_DATA)
	$(call bench_loop,$(BENCH_BUILD)/verilator,$(call VERILATOR_RUN,$(BENCH_BUILD)/verilator),$(BENCH_RUNS))

# One run in Verilator, for example make bench-policy
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/verilator/sim $(BENCH_DATA)
	$(call bench_loop,$(BENCH_BUILD)/verilator,$(call VERILATOR_RUN,$(BENCH_BUILD)/verilator),$*)

# Every run in the four-state simulator
bench-four-state: $(BENCH_BUILD)/bench.f $(BENCH_DATA)
	$(call bench_loop,$(BENCH_BUILD)/four_state,$(call FOUR_STATE_RUN,$<),$(BENCH_RUNS))

# Four-state run after reset: no control output may be unknown once reset
# has acted
xcheck: $(BENCH_BUILD)/bench.f $(BENCH_DATA)
	$(call bench_loop,$(BENCH_BUILD)/xcheck,$(call FOUR_STATE_RUN,$<),$(XCHECK_RUN))

# Line and branch coverage of the RTL over every run, per level
# The simulator counts each block of statements as its lines, and each arm
# of an if or ?: and each case item as a branch, summed over all instances
# of a module. Files with no procedure have no points here. The
# runs' own verdicts are not judged here, only what they reach.
COVERAGE_BUILD := $(BENCH_BUILD)/coverage
COVERAGE_BAR := 90
COVERAGE_LEVELS := fru_bank fru_context hvar_fru

$(COVERAGE_BUILD)/sim: $(BENCH_BUILD)/bench.f $(BENCH_FILES)
	@echo "coverage: building in $(@D)"
	@mkdir -p $(@D)
	$(call VERILATOR_BUILD,$(@D),$<) --coverage-line > $(BENCH_BUILD)/coverage_build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_BUILD)/coverage_build.log | head -20; exit 1; }

.PHONY: coverage
coverage: $(COVERAGE_BUILD)/sim $(BENCH_DATA)
	@rm -f $(COVERAGE_BUILD)/*.dat $(COVERAGE_BUILD)/all.info
	@for run in $(BENCH_RUNS); do \
	  echo "coverage: run $$run"; \
	  timeout $(BENCH_TIMEOUT) $(COVERAGE_BUILD)/sim $(call bench_args,$$run) \
	    +verilator+error+limit+1000 +verilator+coverage+file+$(COVERAGE_BUILD)/$$run.dat > $(COVERAGE_BUILD)/$$run.log 2>&1; \
	  if [ ! -s $(COVERAGE_BUILD)/$$run.dat ]; then echo "coverage: run $$run wrote no coverage data" >&2; exit 1; fi; \
	done
	@verilator_coverage --write-info $(COVERAGE_BUILD)/all.info $(COVERAGE_BUILD)/*.dat > /dev/null
	@failed=""; \
	for level in $(COVERAGE_LEVELS); do \
	  case $$level in \
	    fru_bank) files="$(RTL_fru_bank)" ;; \
	    fru_context) files="$(RTL_fru_context)" ;; \
	    hvar_fru) files="$(RTL_hvar_fru)" ;; \
	  esac; \
	  result=$$(awk -v files="$$files" -v bar=$(COVERAGE_BAR) -v level=$$level ' \
	    BEGIN { n = split(files, list, " "); for (i = 1; i <= n; i++) wanted[list[i]] = 1 } \
	    /^SF:/ { file = substr($$0, 4); keep = (file in wanted); if (keep) seen[file] = 1; next } \
	    keep && /^DA:/ { split(substr($$0, 4), f, ","); lines++; if (f[2] > 0) lines_hit++ } \
	    keep && /^BRDA:/ { split(substr($$0, 6), f, ","); branches++; if (f[4] > 0) branches_hit++ } \
	    END { \
	      for (i = 1; i <= n; i++) if (!(list[i] in seen)) missing = missing " " list[i]; \
	      if (lines == 0 || branches == 0) { printf "FAIL %s: no line or branch data\n", level; exit } \
	      lp = 100 * lines_hit / lines; bp = 100 * branches_hit / branches; \
	      printf "%s %s: lines %.1f%% (%d of %d), branches %.1f%% (%d of %d)%s\n", \
	        (lp >= bar && bp >= bar) ? "PASS" : "FAIL", level, lp, lines_hit, lines, bp, branches_hit, branches, \
	        missing == "" ? "" : ", no data for" missing }' $(COVERAGE_BUILD)/all.info); \
	  echo "coverage: $$result"; \
	  case "$$result" in PASS*) ;; *) failed="$$failed $$level" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "coverage: below $(COVERAGE_BAR)% or unmeasured:$$failed" >&2; exit 1; fi; \
	echo "coverage: every level at $(COVERAGE_BAR)% or more"
