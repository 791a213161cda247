# ==========================================================================
# mutants.mk  Mutant proofs in gatesyn and eqcheck
# ==========================================================================

# The golden copy is written as gatesyn's word-level reference and the
# candidate copy is synthesized, because eqcheck takes only a netlist as
# the candidate. eqcheck refuses a path through a symbolic link and inputs
# in its working folder, so each proof runs in its real folder with its
# inputs in in/.

MUTANT_BUDGET_S := 600

mutant_files = $(if $(filter rtl,$(1)),$(RTL),$(patsubst rtl/%,$(MUTANT_DIR)/copies/$(1)/%,$(RTL)))
mutant_stamp = $(if $(filter rtl,$(1)),,$(MUTANT_DIR)/copies/$(1)/copy.done)
mutant_libs  = $(addprefix --lib ,$(SLOW_LIBS))
mutant_boxes = $(addprefix --blackbox ,$(1))

# $(1) proof, $(2) top, $(3) golden, $(4) candidate, $(5) black boxes,
# $(6) clocks, $(7) equal or differ, $(8) reset port, low while held, if
# the claim holds only after a reset
define mutant_proof
$(MUTANT_DIR)/proofs/$(1)/in/ref.v: $(call mutant_stamp,$(3)) $(RTL) tools/mutants.mk
	@mkdir -p $$(@D)
	@gatesyn ref --top $(2) $(mutant_libs) $(call mutant_boxes,$(5)) --threads $(MUTANT_THREADS) \
	    -o $$@ $(call mutant_files,$(3)) > $$(@D)/../ref.log 2>&1 || { tail -20 $$(@D)/../ref.log; exit 1; }

$(MUTANT_DIR)/proofs/$(1)/in/net.v: $(call mutant_stamp,$(4)) $(RTL) tools/mutants.mk
	@mkdir -p $$(@D)
	@rm -rf $$(@D)/stages
	@gatesyn --top $(2) $(mutant_libs) $(call mutant_boxes,$(5)) --same-polarity --threads $(MUTANT_THREADS) \
	    --stages $$(@D)/stages -o $$@ $(call mutant_files,$(4)) > $$(@D)/../synth.log 2>&1 \
	    || { tail -20 $$(@D)/../synth.log; exit 1; }

$(MUTANT_DIR)/proofs/$(1)/proof.ok: $(MUTANT_DIR)/proofs/$(1)/in/ref.v $(MUTANT_DIR)/proofs/$(1)/in/net.v
	@rm -f $$@ $$(@D)/result
	@folder=$$$$(realpath $$(@D)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: $(call equiv_list,$(SLOW_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(6))"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  $(if $(filter pmap pmap_slice,$(2)),echo "constants: {scan_en: 0$(equiv_comma) scan_mode: 0}";) \
	  $(if $(8),echo "reset: {$(8): 0}"; echo "reset_cycles: 4";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$$$folder/job.yaml; \
	cd $$$$folder; \
	start=$$$$(date +%s); \
	status=0; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	verdict=$$$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -n 1 | cut -d' ' -f2); \
	expected=$(if $(filter equal,$(7)),0,1); \
	if [ $$$$status -eq $$$$expected ]; then result=PASS; else result=FAIL; fi; \
	printf '%-24s %-6s %-16s exit %d (expected %d) %5d s\n' $(1) $$$$result "$$$${verdict:-no-verdict}" \
	    $$$$status $$$$expected $$$$seconds | tee result; \
	test $$$$result = PASS
	@touch $$@
endef
