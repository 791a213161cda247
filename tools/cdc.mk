# ==========================================================================
# cdc.mk  Handshake words under reset, in poppy
# ==========================================================================

# One run of tests/cdc_reset_tb.sv. A run passes or fails on the bench's
# own last CDC-RESET line, and a run expected to fail must have run to that
# line, so that a compile error never counts as a failure found.
# $(1) run name, $(2) plusargs, $(3) expected verdict (PASS or FAIL)
CDC_RESET_DIR := $(BUILD)/cdc_reset

define cdc_reset_run
$(CDC_RESET_DIR)/$(1).ok: $(CDC_RESET_DIR)/files.f
	@rm -f $$@
	@status=0; \
	poppy sim -f $$< --top cdc_reset_tb --seed 1 $(2) > $(CDC_RESET_DIR)/$(1).log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -E '^CDC-RESET (PASS|FAIL)$$$$' $(CDC_RESET_DIR)/$(1).log | tail -n 1 | cut -d' ' -f2); \
	grep -h '^CDC-RESET side' $(CDC_RESET_DIR)/$(1).log || true; \
	echo "handshake under reset $(1): $$$${verdict:-no verdict} (expected $(3))"; \
	[ "$$$$verdict" = "$(3)" ] && { [ $$$$status -eq 0 ] || [ "$(3)" = FAIL ]; }
	@touch $$@
endef
