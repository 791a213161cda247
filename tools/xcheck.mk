# ==========================================================================
# xcheck.mk  Four-state reset check in poppy
# ==========================================================================

# A run passes or fails on the bench's own last RESET-X line. A run that is
# expected to fail must also have run to that line, so that a compile error
# never counts as a failure found.
# $(1) run name, $(2) sources, $(3) expected verdict (PASS or FAIL)
define reset_x_run
$(BUILD)/xcheck/$(1)/files.f: $(2) tools/xcheck.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@

$(BUILD)/xcheck/$(1)/xcheck.ok: $(BUILD)/xcheck/$(1)/files.f
	@rm -f $$@
	@status=0; \
	poppy sim -f $$< --top reset_x_tb --seed 1 > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -E '^RESET-X (PASS|FAIL)$$$$' $$(@D)/sim.log | tail -n 1 | cut -d' ' -f2); \
	grep -h '^RESET-X core' $$(@D)/sim.log || true; \
	echo "reset check $(1): $$$${verdict:-no verdict}, exit $$$$status (expected $(3))"; \
	case $(3) in \
	  PASS) [ $$$$status -eq 0 ] && [ "$$$$verdict" = PASS ] ;; \
	  FAIL) [ $$$$status -ne 0 ] && [ "$$$$verdict" = FAIL ] ;; \
	esac || { grep -m 5 -i 'error' $$(@D)/sim.log; exit 1; }
	@touch $$@
endef
