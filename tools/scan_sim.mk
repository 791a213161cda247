# ==========================================================================
# scan_sim.mk  Scan shift simulation in poppy
# ==========================================================================

SCAN_SIM_THREADS ?= 4
SCAN_SIM_TIMEOUT ?= 1200

# A run passes or fails on the bench's own last SCAN-SHIFT line, and one that
# is expected to fail must also have reached that line, so that a compile
# error, a time-out or a missing listing never counts as a failure found.
# The netlist runs without its cells' timing. The number of chains is the
# number of lines of the listing.
# $(1) run folder, $(2) sources, $(3) chain listing, $(4) level (slice or
# top), $(5) expected verdict (PASS or FAIL)
define scan_shift_run
$(1)/files.f: $(2) tools/scan_sim.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@

$(1)/scan.ok: $(1)/files.f $(3)
	@rm -f $$@
	@echo "scan shift simulation in $(1)"
	@chains=$$$$(wc -l < $(3)); \
	start=$$$$(date +%s); \
	status=0; \
	timeout $(SCAN_SIM_TIMEOUT) poppy sim -f $$< --top scan_shift_tb -nospecify \
	    --threads $(SCAN_SIM_THREADS) -G CHAINS=$$$$chains $(if $(filter top,$(4)),-D SCAN_TOP) +chains=$(3) \
	    > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	verdict=$$$$(grep -E '^SCAN-SHIFT (PASS|FAIL)$$$$' $$(@D)/sim.log | tail -n 1 | cut -d' ' -f2); \
	grep -E '^SCAN-SHIFT (chain|[0-9])' $$(@D)/sim.log || true; \
	echo "scan shift $(1): $$$${verdict:-no verdict}, exit $$$$status (expected $(5)), $$$$seconds s"; \
	case $(5) in \
	  PASS) [ $$$$status -eq 0 ] && [ "$$$$verdict" = PASS ] ;; \
	  FAIL) [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && [ "$$$$verdict" = FAIL ] ;; \
	esac || { grep -m 5 -E 'ERROR|Error|error' $$(@D)/sim.log | cut -c1-200; exit 1; }
	@touch $$@
endef
