# ==========================================================================
# timing.mk  Flat timing of both levels in laypnr
# ==========================================================================

# A passing run must also leave a log without warnings or errors, so that
# a constraint that matches nothing in the netlists (STA-0366) or a SPEF
# net that is not found fails the run. LPN-0068 is let through, since it
# only says that the design is linked from Liberty without LEF, which the
# script does on purpose.
FLAT_TIMING_ALLOWED := LPN-0068

# A run that is expected to fail must exit non-zero and print the given
# line, so that a crash or a missing input never counts as the failure.
# $(1) figures file, $(2) mode, $(3) corner, $(4) SDC, $(5) slice SPEF,
# $(6) expected verdict (PASS or FAIL), $(7) expected line of a failure
define flat_timing_run
$(1): $(FINAL_TOP)/final.v $(FINAL_TOP)/final.spef $(FINAL_SLICE)/final.v $(strip $(5)) $(strip $(4)) \
        flow/pmap/flat_timing.tcl scripts/parasitics.tcl tools/timing.mk
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat timing of both levels, $(2) mode at $(3): $$@"
	@status=0; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(strip $(4)) FLAT_LIBS='$$(call corner_libs,$(3))' \
	FLAT_TOP_NETLIST=$(FINAL_TOP)/final.v FLAT_TOP_SPEF=$(FINAL_TOP)/final.spef \
	FLAT_SLICE_NETLIST=$(FINAL_SLICE)/final.v FLAT_SLICE_SPEF=$(strip $(5)) \
	FLAT_REPORTS=$$(@D)/reports FLAT_FIGURES=$$@.new \
	laypnr -threads $$(THREADS) -no_splash -exit flow/pmap/flat_timing.tcl > $$(basename $$@).log 2>&1 \
	    || status=$$$$?; \
	log=$$(basename $$@).log; \
	grep -E '^(PASS|FAIL|Error)' $$$$log || true; \
	case $(6) in \
	  PASS) if [ $$$$status -ne 0 ]; then tail -20 $$$$log; exit 1; fi; \
	        if grep -E '^\[(WARNING|ERROR) ' $$$$log | grep -v -E '$(FLAT_TIMING_ALLOWED)'; then \
	            echo "FAIL flat timing: messages above in $$$$log"; exit 1; fi; \
	        mv $$@.new $$@ ;; \
	  FAIL) if [ $$$$status -eq 0 ] || ! grep -q -F '$(7)' $$$$log; then \
	            echo "flat timing was expected to fail with: $(7)"; tail -20 $$$$log; exit 1; fi; \
	        rm -f $$@.new; touch $$@ ;; \
	esac
endef
