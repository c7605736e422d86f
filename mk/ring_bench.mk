# Ring node testbench

RING_BENCH_BUILD ?= $(BUILD)/ring_tb
RING_BENCH_SEEDS ?= 1 2 3 4
RING_BENCH_CYCLES ?= 100000
RING_BENCH_TIMEOUT ?= 60
RING_BENCH_FILES := rtl/fru_pkg.sv rtl/common/fru_sync.sv rtl/top/hvar_fru_ring_node.sv \
  tb/ring_node_model.sv tb/ring_node_tb.sv

# Registers and bench variables start random, as in the sign-off runs, and
# each seed draws its own start.
$(RING_BENCH_BUILD)/obj/sim: $(RING_BENCH_FILES)
	@echo "ring bench: building in $(@D)"
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --top-module ring_node_tb -j $(BENCH_THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
	  -Mdir $(@D) -o sim $(RING_BENCH_FILES) > $(RING_BENCH_BUILD)/build.log 2>&1 \
	  || { grep -E '%Error' $(RING_BENCH_BUILD)/build.log | head -20; exit 1; }

# Run every seed; a run passes on a last line BENCH PASS with no failure or
# error line before it
.PHONY: bench-ring-node
bench-ring-node: $(RING_BENCH_BUILD)/obj/sim
	@failed=""; \
	for seed in $(RING_BENCH_SEEDS); do \
	  log=$(RING_BENCH_BUILD)/seed_$$seed.log; \
	  start=$$(date +%s.%N); \
	  timeout $(RING_BENCH_TIMEOUT) $< +verilator+seed+$$seed +seed=$$seed +cycles=$(RING_BENCH_CYCLES) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|^ERROR' $$log; then \
	    result=PASS; else result=FAIL; failed="$$failed $$seed"; fi; \
	  printf 'seed %-6s %-5s %6.1f s  %s\n' $$seed $$result $$seconds "$$(grep -E ' words checked, ' $$log | tail -1 | sed 's/^\[[0-9]*\] //')"; \
	done; \
	if [ -n "$$failed" ]; then echo "ring bench: FAILED seeds:$$failed (logs in $(RING_BENCH_BUILD))" >&2; exit 1; fi; \
	echo "ring bench: all seeds passed"
