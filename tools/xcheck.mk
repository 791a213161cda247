# ==========================================================================
# xcheck.mk  Four-state reset check in poppy
# ==========================================================================

# A run passes or fails on the bench's own last RESET-X line. A run that is
# expected to fail must also have run to that line, so that a compile error
# never counts as a failure found. A netlist runs without its cells' timing.
# A failure listed in signoff/pending under the given key is reported and
# let through, as the slack check does.
# $(1) run name, $(2) sources, $(3) expected verdict (PASS or FAIL),
# $(4) rtl or netlist, $(5) key in signoff/pending
define reset_x_run
$(BUILD)/xcheck/$(1)/files.f: $(2) tools/xcheck.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@

$(BUILD)/xcheck/$(1)/xcheck.ok: $(BUILD)/xcheck/$(1)/files.f $(if $(5),signoff/pending)
	@rm -f $$@
	@status=0; \
	poppy sim -f $$< --top reset_x_tb --seed 1 $(if $(filter netlist,$(4)),-nospecify) \
	    > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -E '^RESET-X (PASS|FAIL)$$$$' $$(@D)/sim.log | tail -n 1 | cut -d' ' -f2); \
	grep -h '^RESET-X core' $$(@D)/sim.log || true; \
	echo "reset check $(1): $$$${verdict:-no verdict}, exit $$$$status (expected $(3))"; \
	case $(3) in \
	  PASS) [ $$$$status -eq 0 ] && [ "$$$$verdict" = PASS ] ;; \
	  FAIL) [ $$$$status -ne 0 ] && [ "$$$$verdict" = FAIL ] ;; \
	esac || { \
	  grep -m 3 'ERROR' $$(@D)/sim.log | cut -c1-200; \
	  if [ -n "$(5)" ] && [ "$$$$verdict" = FAIL ] && grep -s '^$(5) ' signoff/pending; then \
	    echo "reset check $(1): failure listed in signoff/pending"; \
	  else \
	    exit 1; \
	  fi; }
	@touch $$@
endef
