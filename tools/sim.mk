# ==========================================================================
# sim.mk  Four-state testbench runs in poppy
# ==========================================================================

BENCH_FOURSTATE_DIR   := $(BENCH_DIR)/fourstate
BENCH_FOURSTATE_SEEDS ?= 1 2 3

.PHONY: bench-fourstate bench-random-start

$(BENCH_FOURSTATE_DIR)/files.f: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_FOURSTATE_DIR)
	@printf '%s\n' $^ > $@

# Every run once, in four states
bench-fourstate: $(BENCH_FOURSTATE_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/:/ +/g'); \
	  log=$(BENCH_FOURSTATE_DIR)/$$(echo $$run | tr ':,=' '__-').log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  poppy sim -f $< --top pmap_tb --seed 1 $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-70s %s %6.2f s\n' "$$arguments" $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The reset runs from random start states of the design
bench-random-start: $(BENCH_FOURSTATE_DIR)/files.f
	@passed=0; failed=0; \
	for seed in $(BENCH_FOURSTATE_SEEDS); do \
	  log=$(BENCH_FOURSTATE_DIR)/random_start_$$seed.log; \
	  status=0; \
	  poppy sim -f $< --top pmap_tb --seed $$seed --two-state=random:$$seed --two-state-module pmap \
	    +test=reset_both,registers,fold +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "seed $$seed PASS"; \
	  else \
	    failed=$$((failed + 1)); echo "seed $$seed FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
