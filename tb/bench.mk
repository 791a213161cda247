# ==========================================================================
# bench.mk  Build and run the top-level testbench
# ==========================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD  := 0.833

# Further plusargs for every run, for example +watchdog_us=20
BENCH_PLUSARGS ?=

BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS := models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.sv
BENCH_FILES  := tb/pmap_model.sv tb/pmap_tb.sv

# One word a run: plusargs without their plus signs, joined by colons
BENCH_RUNS := \
  test=workload \
  test=registers,map_clear,fabric_first_write,clear_drain,clear_done \
  test=fold,beams_per_cycle,lane_revisit,same_cycle_word,sweep_lanes,credit_double_free,forward_lanes \
  test=bursts,spread,marker_barrier,thresholds,write_lanes,marker_holdoff,sweep_pace,lane_streams \
  test=guard_change,guard_raise,first_marker,config_idle,late_lanes \
  test=blank_sector,m_of_n,forward_window,maint_starve,marker_pace \
  test=clutter_ring,wrap_slices,plot_widths,overflow,confirmed_only \
  test=reset_core,reset_fabric,reset_both,reset_idle,reset_in_traffic \
  test=reset_sweep_core,reset_sweep_fabric \
  test=random:seed=1 \
  test=random:seed=2 \
  test=random:seed=3

# --------------------------------------------------------------------------
# Run table
# --------------------------------------------------------------------------

# Every run of BENCH_RUNS through one simulator command, a table line each.
# A run passes on exit status 0, a last BENCH line of BENCH PASS and no
# error printed. A failing run does not stop the others.
# $(1) command ahead of the plusargs, $(2) log folder
define bench_runs
	@mkdir -p $(2)
	@passed=0; failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  arguments=$$(echo "+$$run" | sed 's/:/ +/g'); \
	  log=$(2)/$$(echo $$run | tr ':,=' '__-').log; \
	  start=$$(date +%s.%N); \
	  status=0; \
	  $(1) $$arguments +period_ns=$(BENCH_PERIOD) $(BENCH_PLUSARGS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q -E '%Error|^ERROR|MISMATCH' $$log; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-70s %s %6.2f s\n' "$$arguments" $$result $$seconds; \
	done; \
	printf 'all runs %.2f s\n' $$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }"); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# --------------------------------------------------------------------------
# Verilator
# --------------------------------------------------------------------------

# The sign-off command runs the bench in Verilator, so it must keep building
# and passing there. The bench's initial block becomes one coroutine in a
# 40 MB file, which had not compiled after 35 minutes at -Os nor after 38 at
# -O1, so the fast classes are compiled at -O0 (about 100 s).
BENCH_VERILATOR_DIR := $(BENCH_DIR)/verilator
BENCH_BINARY        := $(BENCH_VERILATOR_DIR)/Vpmap_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(BENCH_VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pmap_tb -Mdir $(BENCH_VERILATOR_DIR) \
	  --output-split 20000 --output-split-cfuncs 1000 -j $(BENCH_THREADS) \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 $^ > $(BENCH_VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_VERILATOR_DIR)/build.log; exit 1; }

.PHONY: bench-build bench-verilator

bench-build: $(BENCH_BINARY)

bench-verilator: $(BENCH_BINARY)
	$(call bench_runs,$(BENCH_BINARY),$(BENCH_VERILATOR_DIR)/logs)

# The main bench target stands in the simulator's own make include.
-include tools/sim.mk
