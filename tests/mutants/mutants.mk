# ==========================================================================
# mutants.mk  Equivalence proofs of mutants that no port shows
# ==========================================================================

MUTANT_DIR     := $(BUILD)/mutants
MUTANT_THREADS ?= 4

include tools/mutants.mk

# --------------------------------------------------------------------------
# Mutated copies
# --------------------------------------------------------------------------

# A copy of rtl/ with one mutant's edits, written by the generator
$(MUTANT_DIR)/copies/%/copy.done: tests/mutants/mutate.py $(RTL)
	@rm -rf $(@D)
	@python3 tests/mutants/mutate.py $* --out $(@D)
	@touch $@

# --------------------------------------------------------------------------
# Bench on a mutated copy
# --------------------------------------------------------------------------

# The bench runs of BENCH_RUNS on the copy named by MUTANT, for a mutant that
# a test shows at the ports. The target fails where a run catches it.
MUTANT_BENCH_DIR = $(MUTANT_DIR)/bench/$(MUTANT)

$(MUTANT_DIR)/bench/%/files.f: $(MUTANT_DIR)/copies/%/copy.done $(BENCH_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(patsubst rtl/%,$(MUTANT_DIR)/copies/$*/%,$(BENCH_RTL)) $(BENCH_MODELS) $(BENCH_FILES) > $@

.PHONY: mutant-bench

mutant-bench: $(MUTANT_BENCH_DIR)/files.f
	$(if $(MUTANT),,$(error MUTANT names no copy; see tests/mutants/mutate.py --list))
	$(call bench_runs,$(call bench_simulator,$<,$(MUTANT_BENCH_DIR)/cache),$(MUTANT_BENCH_DIR))

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# Each proof compares a candidate copy against a golden copy (rtl for the
# frozen RTL itself). A proof expected to differ is a control, which shows
# that the setup above it can fail.
# $(1) proof, $(2) top, $(3) golden, $(4) candidate, $(5) black boxes,
# $(6) clocks, $(7) equal or differ, $(8) reset port, if any

# Top survivors in the issue stage and the plot former
$(eval $(call mutant_proof,issue_rank_bit28,pmap_issue,rtl,issue_rank_bit28,,clk,equal))
$(eval $(call mutant_proof,issue_leader_constant,pmap_issue,rtl,issue_leader_constant,,clk,equal))
$(eval $(call mutant_proof,issue_bank_taken,pmap_issue,rtl,issue_bank_taken,,clk,differ))
$(eval $(call mutant_proof,former_token_column,pmap_plot_former,rtl,former_token_column,,core_clk,equal))

# Word field of the sweep beat, at the top with the slices as boxes
$(eval $(call mutant_proof,sweep_word_field,pmap,rtl,sweep_word_field,pmap_slice fakeregfile_128x64,core_clk fabric_clk,equal))
$(eval $(call mutant_proof,sweep_azimuth_bit,pmap,rtl,sweep_azimuth_bit,pmap_slice fakeregfile_128x64,core_clk fabric_clk,differ))

# Bank 7 read in every cycle. The slice ignores read data in a cycle after
# no read, with the original enables and with the mutant's, and the two
# agree once the macro reads in every cycle. Gating with the enable of the
# same cycle is the control.
$(eval $(call mutant_proof,read_gated,pmap_slice,read_tied,read_gated,fakeregfile_128x64,core_clk,equal,core_rst_n))
$(eval $(call mutant_proof,bank7_read_gated,pmap_slice,bank7_read_tied,bank7_read_gated,fakeregfile_128x64,core_clk,equal,core_rst_n))
$(eval $(call mutant_proof,bank7_read_tied,pmap_slice,read_tied,bank7_read_tied,fakeregfile_128x64,core_clk,equal,core_rst_n))
$(eval $(call mutant_proof,read_gated_early,pmap_slice,read_tied,read_gated_early,fakeregfile_128x64,core_clk,differ,core_rst_n))

# Stored cluster flag in the slice, over the macro with its cluster bits cut
$(eval $(call mutant_proof,cluster_read_cleared,pmap_slice,cluster_cut,cluster_cut_cleared,fakeregfile_128x64,core_clk,equal))
$(eval $(call mutant_proof,cluster_mask_bit48,pmap_slice,cluster_cut,cluster_mask_bit48,fakeregfile_128x64,core_clk,equal))
$(eval $(call mutant_proof,cluster_source_bit48,pmap_slice,cluster_cut,cluster_source_bit48,fakeregfile_128x64,core_clk,equal))
$(eval $(call mutant_proof,cluster_source_bit49,pmap_slice,cluster_cut,cluster_source_bit49,fakeregfile_128x64,core_clk,differ))

MUTANT_PROOFS := issue_rank_bit28 issue_leader_constant issue_bank_taken former_token_column \
                 sweep_word_field sweep_azimuth_bit read_gated bank7_read_gated bank7_read_tied \
                 read_gated_early cluster_read_cleared cluster_mask_bit48 cluster_source_bit48 \
                 cluster_source_bit49

.PHONY: mutant-proofs

# Every proof runs, and the target fails if any result differs from its
# expectation, including a proof that ends with no answer.
mutant-proofs:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  $(MAKE) --no-print-directory $(MUTANT_DIR)/proofs/$$proof/proof.ok || failed=$$((failed + 1)); \
	done; \
	cat $(foreach proof,$(MUTANT_PROOFS),$(MUTANT_DIR)/proofs/$(proof)/result) 2>/dev/null || true; \
	echo "$$(( $(words $(MUTANT_PROOFS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
