# ==========================================================================
# power.mk  Workload activity of the final netlists in poppy
# ==========================================================================

POWER_SIM_THREADS ?= 4
POWER_SIM_TIMEOUT ?= 1800

# Flops start from a seeded random state (-initreg) and other variables,
# the register file contents among them, from 0 (--x-initial). From an
# unknown start about 30% of the net time stays unknown, and unknown time
# counts no toggles.
power_sim = timeout $(POWER_SIM_TIMEOUT) poppy sim -f $(1)/files.f --top pmap_tb --seed 1 -nospecify \
    --threads $(POWER_SIM_THREADS) -initreg random:1 --x-initial 0 +test=workload +period_ns=$(BENCH_PERIOD)

# The power session of a window must leave a log with no warning or error
# but LPN-0068, which only says that the design is linked from Liberty
# without LEF, as the script does on purpose. A SPEF net or a constraint
# that matches nothing then fails the run.
POWER_ALLOWED := LPN-0068

# The whole workload, for its windows, and the net activity of one window.
# A window's run writes activity from the window's start and is stopped at
# its end, and must have ended by that time-out, with no mismatch on the
# way. It stops at its last event before the end, a few picoseconds short,
# which the check allows. The same seed and start make each run follow the
# first.
# The power of a window comes from the pin activity, the final netlists and
# SPEF of both levels and the TT Liberty.
# $(1) run folder, holding files.f and windows.txt
define power_activity
$(1)/workload.log: $(1)/files.f
	@echo "workload on the final netlists"
	@$$(call power_sim,$(1)) > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@

$(1)/%.nets.saif: $(1)/files.f $(1)/windows.txt
	@read -r start end <<< "$$$$(awk '$$$$1 == "$$*" { print $$$$2, $$$$3 }' $(1)/windows.txt)"; \
	if [ -z "$$$$end" ]; then echo "FAIL idle_power: no window $$* in $(1)/windows.txt"; exit 1; fi; \
	echo "activity of window $$* from $$$$start to $$$$end ps"; \
	$$(call power_sim,$(1)) --activity $$@ --activity-scope pmap_tb.dut --activity-from $$$$start \
	    -timeout $$$$end --status $(1)/$$*.status --status-ended > $(1)/$$*.sim.log 2>&1 || true; \
	if ! grep -q '^timeout ' $(1)/$$*.status || grep -q MISMATCH $(1)/$$*.sim.log; then \
	    echo "FAIL idle_power: run of window $$* did not reach its end cleanly"; \
	    cat $(1)/$$*.status; grep -m 3 MISMATCH $(1)/$$*.sim.log; rm -f $$@; exit 1; \
	fi

$(1)/%.figures: $(1)/%.pins.saif $(POWER_TOP)/final.spef $(POWER_SLICE)/final.spef $(POWER_SDC) \
        scripts/window_power.tcl tools/power.mk
	@echo "power of window $$*"
	@POWER_LIBS='$$(call corner_libs,TT)' POWER_SDC=$(POWER_SDC) \
	POWER_TOP_NETLIST=$(POWER_TOP)/final.v POWER_SLICE_NETLIST=$(POWER_SLICE)/final.v \
	POWER_TOP_SPEF=$(POWER_TOP)/final.spef POWER_SLICE_SPEF=$(POWER_SLICE)/final.spef \
	POWER_SCOPE=pmap_tb/dut POWER_SAIF=$$< POWER_REPORT=$(1)/$$*.rpt POWER_FIGURES=$$@ \
	$$(LAYOUT) scripts/window_power.tcl > $(1)/$$*.power.log 2>&1 || { tail -20 $(1)/$$*.power.log; exit 1; }
	@if grep -E '^\[(WARNING|ERROR) ' $(1)/$$*.power.log | grep -v -E '$(POWER_ALLOWED)'; then \
	    echo "FAIL idle_power: messages above in $(1)/$$*.power.log"; rm -f $$@; exit 1; \
	fi
endef
