# ==========================================================================
# power.mk  Workload activity of the final netlists in poppy
# ==========================================================================

POWER_SIM_THREADS ?= 4
POWER_SIM_TIMEOUT ?= 1800

# Registers and memories start from a seeded random state, as in sign-off's
# gate runs. From an unknown start about 30% of the net time stays unknown,
# and unknown time counts no toggles.
power_sim = timeout $(POWER_SIM_TIMEOUT) poppy sim -f $(1)/files.f --top pmap_tb --seed 1 -nospecify \
    --threads $(POWER_SIM_THREADS) -initreg random:1 --x-initial 0 +test=workload +period_ns=$(BENCH_PERIOD)

# The whole workload, for its windows, and the net activity of one window.
# A window's run writes activity from the window's start and is stopped at
# its end, and must have ended by that time-out, with no mismatch on the
# way. It stops at its last event before the end, a few picoseconds short,
# which the check allows. The same seed and start make each run follow the
# first.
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
endef
