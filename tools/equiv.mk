# ==========================================================================
# equiv.mk  Equivalence of layout netlists to the RTL in eqcheck
# ==========================================================================

# eqcheck refuses a path through a symbolic link, which build is, and any
# input that lies in its working folder. Each check therefore runs in the
# real path of its own folder, with its inputs copied into in/ below it.

EQUIV_BUDGET_S := 1800

# --------------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------------

# The RTL of one level as flat word-level cells, without the scan outputs,
# which the RTL ties off and the layout drives from the chains.
# $(1) level, $(2) black boxes, and for a changed design $(3) its folder
# (default $(BUILD)/LEVEL) and $(4) its sources (default the RTL)
equiv_folder = $(if $(1),$(1),$(BUILD)/$(2))

define equiv_reference
$(call equiv_folder,$(3),$(1))/equiv/ref.v: $(if $(4),$(4),$(RTL)) $(SLOW_LIBS) tools/equiv.mk
	@mkdir -p $$(@D)
	@gatesyn ref --top $(1) $$(addprefix --lib ,$(SLOW_LIBS)) $$(addprefix --blackbox ,$(2)) \
	    --remove-port scan_out --findings $$(@D)/ref.findings --threads $$(THREADS) \
	    -o $$@ $(if $(4),$(4),$(RTL)) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

$(call equiv_folder,$(3),$(1))/equiv/ref.v.boxes: $(call equiv_folder,$(3),$(1))/equiv/ref.v
endef

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# A YAML list of quoted names
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,
equiv_list   = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(strip $(1))))]

# Job of one check. Several clocks need the control rule off, which leaves
# glitches and crossings to sign-off. The scan enable and scan mode are held
# low, so the swapped flops compare in functional mode. X values of the RTL
# (default arms of unique selects) are don't-cares, as synthesis takes them.
# $(1) level, $(2) clocks
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(SLOW_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(2))"; \
	  $(if $(word 2,$(2)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; }
endef

# Proves one netlist of a level against the reference, with the stages of
# the level's synthesis as hints. Only exit 0 is equivalence, and 2 (no
# answer) can hide a real fault, so a check that expects a difference
# passes on exit 1 alone.
# $(1) level, $(2) check name, $(3) netlist, $(4) clocks, $(5) expected exit,
# $(6) folder of a changed design (default $(BUILD)/LEVEL)
define equiv_check
$(call equiv_folder,$(6),$(1))/equiv/$(2)/in/netlist.v: $(3) scripts/drop_ports.py
	@mkdir -p $$(@D)
	@python3 scripts/drop_ports.py $$< $$@ --top $(1) --port scan_out

$(call equiv_folder,$(6),$(1))/equiv/$(2)/equiv.ok: $(call equiv_folder,$(6),$(1))/equiv/$(2)/in/netlist.v $(call equiv_folder,$(6),$(1))/equiv/ref.v \
    $(call equiv_folder,$(6),$(1))/synth.v tools/equiv.mk
	@echo "equivalence of $(1) $(2)"
	@rm -f $$@
	@folder=$$$$(realpath $(call equiv_folder,$(6),$(1))/equiv/$(2)); \
	cp $(call equiv_folder,$(6),$(1))/equiv/ref.v $(call equiv_folder,$(6),$(1))/equiv/ref.v.boxes $$$$folder/in/; \
	rm -rf $$$$folder/in/stages; \
	cp -r $(call equiv_folder,$(6),$(1))/synth_stages $$$$folder/in/stages; \
	$(call equiv_job,$(1),$(4)) > $$$$folder/job.yaml; \
	cd $$$$folder; \
	start=$$$$(date +%s); \
	status=0; \
	eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	verdict=$$$$(grep -o 'Verdict: [A-Z-]*' eqcheck.out | tail -n 1 | cut -d' ' -f2); \
	echo "$(1) $(2): $$$${verdict:-no verdict}, exit $$$$status (expected $(5)), $$$$seconds s" | tee result; \
	if [ $$$$status -ne $(5) ]; then grep -E 'diagnosis|Verdict' eqcheck.out | cut -c1-300 | tail -8; exit 1; fi
	@touch $$@
endef
