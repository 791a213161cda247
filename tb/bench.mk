# ==========================================================================
# bench.mk  Build and run the top-level testbench
# ==========================================================================

BENCH_DIR     := build/bench
BENCH_THREADS ?= 8
BENCH_PERIOD  := 0.833

BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES  := tb/pmap_model.sv tb/pmap_tb.sv

# One word a run: plusargs without their plus signs, joined by colons
BENCH_RUNS := \
  test=workload \
  test=registers,map_clear,fabric_first_write \
  test=fold,beams_per_cycle,lane_revisit,same_cycle_word,sweep_lanes,credit_double_free,forward_lanes \
  test=bursts,spread,marker_barrier,thresholds,write_lanes,marker_holdoff,sweep_pace \
  test=guard_change,guard_raise,first_marker,config_idle,late_lanes \
  test=blank_sector,m_of_n,forward_window,maint_starve \
  test=clutter_ring,wrap_slices,plot_widths,overflow,confirmed_only \
  test=reset_core,reset_fabric,reset_both,reset_idle,reset_in_traffic \
  test=reset_sweep_core,reset_sweep_fabric \
  test=random:seed=1 \
  test=random:seed=2 \
  test=random:seed=3

# --------------------------------------------------------------------------
# Verilator
# --------------------------------------------------------------------------

BENCH_BINARY := $(BENCH_DIR)/verilator/Vpmap_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pmap_tb -Mdir $(BENCH_DIR)/verilator \
	  --output-split 20000 -j $(BENCH_THREADS) $^

.PHONY: bench-build bench

bench-build: $(BENCH_BINARY)

# Each run passes on a last BENCH line of BENCH PASS with no error printed.
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/:/ +/g'); \
	  log=$(BENCH_DIR)/logs/$$(echo $$run | tr ':,=' '__-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E '%Error|MISMATCH' $$log; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-70s %s %6.2f s\n' "$$arguments" $$result $$seconds; \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

-include tools/sim.mk
