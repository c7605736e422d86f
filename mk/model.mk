# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_BUILD ?= build/model
MODEL_SOURCE_DIR ?= model/murphi

# Runs. Two are variants written from a model by one constant:
# context_life_cycle_one_way sets WAYS to 1, the smallest size at which a full set evicts
# a live datagram; bank_pipeline_data lets a verdict take 7 cycles, so that the known
# two-refetch case does not end the search before the data, buffer and deadlock checks.
MODEL_RUNS ?= context_life_cycle context_life_cycle_one_way bank_pipeline bank_pipeline_data

# Run every model, then fail if any run failed
.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@failed=""; \
	for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAILED:$$failed" >&2; exit 1; fi; \
	echo "model: all runs passed ($(MODEL_RUNS))"

$(MODEL_BUILD):
	@mkdir -p $@

# Write the variants
$(MODEL_BUILD)/context_life_cycle_one_way.m: $(MODEL_SOURCE_DIR)/context_life_cycle.m | $(MODEL_BUILD)
	sed 's/^  WAYS: 2;/  WAYS: 1;/' $< > $@
	grep -q '^  WAYS: 1;' $@

$(MODEL_BUILD)/bank_pipeline_data.m: $(MODEL_SOURCE_DIR)/bank_pipeline.m | $(MODEL_BUILD)
	sed 's/^  VERDICT_BOUND: 6;/  VERDICT_BOUND: 7;/' $< > $@
	grep -q '^  VERDICT_BOUND: 7;' $@

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE_DIR)/%.m | $(MODEL_BUILD)
	cp $< $@

# Generate, compile and run one verifier. A time-out, a compiler error or a log without
# the verdict 'No error found' fails the run.
.PRECIOUS: $(MODEL_BUILD)/%.m
model-%: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur" >&2; exit 1; }
	@echo "model: generating $*"
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (time-out $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/model: $* /"; \
	echo "model: $* took $$((end - start)) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, time-out" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi; \
	echo "model: $* passed"
