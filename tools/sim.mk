# ==========================================================================
# sim.mk  Testbench runs in poppy
# ==========================================================================

BENCH_FOURSTATE_DIR   := $(BENCH_DIR)/fourstate
BENCH_FOURSTATE_SEEDS ?= 1 2 3

# poppy compiles and runs in one call. The cache is keyed by the sources, so
# only the first run compiles and a changed source compiles again.
# $(1) file list, $(2) cache folder
bench_simulator = poppy sim -f $(1) --top pmap_tb --seed 1 \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(2)

BENCH_SIMULATOR := $(call bench_simulator,$(BENCH_FOURSTATE_DIR)/files.f,$(BENCH_FOURSTATE_DIR)/cache)

# The lockstep bench of a mutated copy beside the RTL
# $(1) file list, $(2) cache folder, $(3) seed
lockstep_simulator = poppy sim -f $(1) --top lockstep_tb --seed $(3) \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache $(2)

.PHONY: bench bench-fourstate bench-random-start

$(BENCH_FOURSTATE_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_FOURSTATE_DIR)
	@printf '%s\n' $^ > $@

# Every run once, in four states
bench: $(BENCH_FOURSTATE_DIR)/files.f
	$(call bench_runs,$(BENCH_SIMULATOR),$(BENCH_FOURSTATE_DIR))

bench-fourstate: bench

# The reset runs from random start states of the design
bench-random-start: $(BENCH_FOURSTATE_DIR)/files.f
	@passed=0; failed=0; \
	for seed in $(BENCH_FOURSTATE_SEEDS); do \
	  log=$(BENCH_FOURSTATE_DIR)/random_start_$$seed.log; \
	  status=0; \
	  poppy sim -f $< --top pmap_tb --seed $$seed --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --two-state=random:$$seed --two-state-module pmap \
	    +test=reset_both,registers,fold +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "seed $$seed PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "seed $$seed FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
