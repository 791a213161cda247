# ==========================================================================
# cdc.mk  Handshake words under reset, in poppy
# ==========================================================================

# One run of tests/cdc_reset_tb.sv on the unit named in a folder's file
# list. A run passes or fails on the bench's own last CDC-RESET line, and a
# run expected to fail must have run to that line, so that a compile error
# never counts as a failure found. The bench runs in one thread.
# $(1) folder, $(2) run name, $(3) plusargs, $(4) expected verdict (PASS or
# FAIL)
define cdc_reset_case
$(1)/$(2).ok: $(1)/files.f
	@rm -f $$@
	@status=0; \
	poppy sim -f $$< --top cdc_reset_tb --seed 1 --threads 1 $(3) > $(1)/$(2).log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -E '^CDC-RESET (PASS|FAIL)$$$$' $(1)/$(2).log | tail -n 1 | cut -d' ' -f2); \
	grep -h '^CDC-RESET side' $(1)/$(2).log || true; \
	echo "handshake under reset $(2): $$$${verdict:-no verdict} (expected $(4))"; \
	[ "$$$$verdict" = "$(4)" ] && { [ $$$$status -eq 0 ] || [ "$(4)" = FAIL ]; }
	@touch $$@
endef

# The design's own unit, in build/cdc_reset
# $(1) run name, $(2) plusargs, $(3) expected verdict
CDC_RESET_DIR := $(BUILD)/cdc_reset

cdc_reset_run = $(call cdc_reset_case,$(CDC_RESET_DIR),$(1),$(2),$(3))
