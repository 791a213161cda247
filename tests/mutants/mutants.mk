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
# Lockstep simulation
# --------------------------------------------------------------------------

# The copy named by MUTANT, its modules renamed, runs beside the RTL on
# random traffic, and every top port and slice output is compared in every
# cycle. A seed that finds a difference shows the mutant at the ports and
# fails the target. Seeds without one decide nothing.
LOCKSTEP_SEEDS  ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 1000000
LOCKSTEP_DIR     = $(MUTANT_DIR)/lockstep/$(MUTANT)

$(MUTANT_DIR)/lockstep/%/files.f: tests/mutants/mutate.py tests/mutants/lockstep_tb.sv $(RTL) $(BENCH_MODELS)
	@rm -rf $(@D)/copy
	@mkdir -p $(@D)
	@python3 tests/mutants/mutate.py $* --prefix m_ --out $(@D)/copy
	@printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS) \
	    $(patsubst rtl/%,$(@D)/copy/%,$(filter-out rtl/pmap_pkg.sv,$(BENCH_RTL))) tests/mutants/lockstep_tb.sv > $@

.PHONY: mutant-lockstep

mutant-lockstep: $(LOCKSTEP_DIR)/files.f
	$(if $(MUTANT),,$(error MUTANT names no copy; see tests/mutants/mutate.py --list))
	@passed=0; failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  start=$$(date +%s); \
	  status=0; \
	  $(call lockstep_simulator,$<,$(LOCKSTEP_DIR)/cache,$$seed) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) \
	    > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 || true); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); result=PASS; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf 'seed %-4s %s %5d s  %s\n' $$seed $$result $$(( $$(date +%s) - start )) \
	    "$$(grep -E '^LOCKSTEP' $$log | cut -d' ' -f2- || echo 'no summary line')"; \
	  grep -m 1 MISMATCH $$log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Induction
# --------------------------------------------------------------------------

# Shadow copies carry claims that show a mutant unseen at the ports, and
# SymbiYosys proves them by k-induction: top mutant 23 as a shadow of
# token_column in the plot former, and slice mutant 2 as claims on the read
# data that the lanes take. The design's own checks assume inputs that keep
# its protocol and are removed, so that only the claims in the top's file
# count. A control of each must fail, and a proof that ends in any other way
# fails the target.
# Each entry is proof:top:expected
INDUCTION_DEPTH  := 8
INDUCTION_LIMIT  := 900
INDUCTION_PROOFS := former_token_shadow:pmap_plot_former:pass \
                    former_token_shadow_lost:pmap_plot_former:fail \
                    read_taken_shadow:pmap_slice:pass \
                    read_taken_shadow_early:pmap_slice:fail

induction_files_pmap_plot_former := pmap_pkg.sv pmap_plot_former.sv
induction_files_pmap_slice       := pmap_pkg.sv pmap_bank_ram.sv pmap_slice_link.sv pmap_issue.sv \
                                    pmap_update_lane.sv pmap_bank_xbar.sv pmap_sweep.sv pmap_slice.sv

induction_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(INDUCTION_PROOFS))))

$(MUTANT_DIR)/induction/%/status: $(MUTANT_DIR)/copies/%/copy.done
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@top=$(call induction_field,$*,2); \
	case $$top in \
	  pmap_plot_former) files="$(induction_files_pmap_plot_former)" ;; \
	  *) files="$(induction_files_pmap_slice)" ;; \
	esac; \
	{ echo "[options]"; echo "mode prove"; echo "depth $(INDUCTION_DEPTH)"; echo; \
	  echo "[engines]"; echo "smtbmc yices"; echo; \
	  echo "[script]"; echo "read_slang $$files --top $$top"; echo "prep -top $$top"; \
	  echo "chformal -remove t:\$$check a:src=$$top.sv* %d"; echo; \
	  echo "[files]"; for file in $$files; do echo "$(abspath $(MUTANT_DIR)/copies/$*)/$$file"; done; \
	} > $(@D)/proof.sby
	@cd $(@D) && { status=0; timeout $(INDUCTION_LIMIT) sby -f proof.sby > sby.log 2>&1 || status=$$?; echo $$status > status; }

.PHONY: mutant-induction

mutant-induction: $(foreach proof,$(INDUCTION_PROOFS),$(MUTANT_DIR)/induction/$(word 1,$(subst :, ,$(proof)))/status)
	@passed=0; failed=0; \
	for proof in $(INDUCTION_PROOFS); do \
	  name=$${proof%%:*}; expected=$${proof##*:}; \
	  folder=$(MUTANT_DIR)/induction/$$name; \
	  status=$$(cat $$folder/status); \
	  case "$$status:$$(grep -o 'DONE ([A-Z]*' $$folder/sby.log | tail -n 1)" in \
	    "0:DONE (PASS") outcome=pass ;; \
	    "2:DONE (FAIL") outcome=fail ;; \
	    *) outcome=none ;; \
	  esac; \
	  if [ $$outcome = $$expected ]; then passed=$$((passed + 1)); result=PASS; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf '%-28s %-4s %-5s (expected %s)  %s\n' $$name $$result $$outcome $$expected \
	    "$$(grep -E 'summary: (successful|engine_0)' $$folder/sby.log | tail -n 1 | sed 's/.*summary: //')"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
