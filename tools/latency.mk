# ==========================================================================
# latency.mk  Detection to record latency in poppy
# ==========================================================================

# The kit's cell copies and the RTL list come from the Makefile, so this
# file is included after its reset check section.
ifeq ($(strip $(RESET_X_CELLS)),)
$(error tools/latency.mk needs RESET_X_CELLS: include it after the reset check section)
endif

LATENCY_DIR                 ?= $(BUILD)/latency
LATENCY_TOP_NETLIST         ?= $(BUILD)/pmap/final.v
LATENCY_SLICE_NETLIST       ?= $(BUILD)/pmap_slice/final.v
LATENCY_SYNTH_TOP_NETLIST   ?= $(BUILD)/pmap/synth.v
LATENCY_SYNTH_SLICE_NETLIST ?= $(BUILD)/pmap_slice/synth.v
LATENCY_FAULT_STAGES        ?= 2
LATENCY_THREADS             ?= 4
LATENCY_TIMEOUT             ?= 600

LATENCY_BENCH := tests/latency/latency_probe.sv tests/latency/latency_tb.sv

# The kit's sequential cell file also defines ICGx1_ASAP7_75t_R. The
# project's model is given last, so that it stands, and poppy warns of the
# second definition.
LATENCY_NETLIST_MODELS := $(RESET_X_CELLS) models/fakeregfile_128x64.sv
LATENCY_GATE_MODEL     := models/ICGx1_ASAP7_75t_R.sv

# A run passes or fails on the bench's own last LATENCY line, and one that
# is expected to fail must also have reached that line, so that a compile
# error, a missing probe or a time-out never counts as a failure found.
# Netlists run without their cells' timing.
# $(1) run folder, $(2) sources, $(3) probe options, $(4) probe inputs,
# $(5) rtl or netlist, $(6) expected verdict (PASS or FAIL)
define latency_run
$(1)/files.f: $(2) tools/latency.mk
	@mkdir -p $$(@D)
	@printf '%s\n' $(2) > $$@

$(1)/latency_probes.svh: $(4) tests/latency/probes.py
	@mkdir -p $$(@D)
	@python3 tests/latency/probes.py $(3) $$@

$(1)/latency.ok: $(1)/files.f $(1)/latency_probes.svh
	@rm -f $$@
	@echo "latency run in $(1)"
	@start=$$$$(date +%s); \
	status=0; \
	timeout $(LATENCY_TIMEOUT) poppy sim -f $(1)/files.f -I $(1) --top latency_tb --seed 1 \
	    --threads $(LATENCY_THREADS) $(if $(filter netlist,$(5)),-nospecify) \
	    > $(1)/sim.log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	verdict=$$$$(grep -E '^LATENCY (PASS|FAIL)$$$$' $(1)/sim.log | tail -n 1 | cut -d' ' -f2); \
	grep -E '^LATENCY [a-z_]+ +(accepted|cycles)|^LATENCY stray' $(1)/sim.log || true; \
	echo "latency $(1): $$$${verdict:-no verdict}, exit $$$$status (expected $(6)), $$$$seconds s"; \
	case $(6) in \
	  PASS) [ $$$$status -eq 0 ] && [ "$$$$verdict" = PASS ] ;; \
	  FAIL) [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && [ "$$$$verdict" = FAIL ] ;; \
	esac || { grep -m 5 -E 'ERROR|error' $(1)/sim.log | cut -c1-200; exit 1; }
	@touch $$@
endef

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------

$(eval $(call latency_run,$(LATENCY_DIR)/rtl,$(RTL) $(sort $(wildcard models/*.sv)) $(LATENCY_BENCH), \
    --rtl,,rtl,PASS))

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

# The routed netlists of both levels, and the synthesized ones before them
$(eval $(call latency_run,$(LATENCY_DIR)/netlist,$(LATENCY_NETLIST_MODELS) $(LATENCY_SLICE_NETLIST) \
    $(LATENCY_TOP_NETLIST) rtl/pmap_pkg.sv $(LATENCY_BENCH) $(LATENCY_GATE_MODEL), \
    --top-netlist $(LATENCY_TOP_NETLIST) --slice-netlist $(LATENCY_SLICE_NETLIST), \
    $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST),netlist,PASS))

$(eval $(call latency_run,$(LATENCY_DIR)/synth,$(LATENCY_NETLIST_MODELS) $(LATENCY_SYNTH_SLICE_NETLIST) \
    $(LATENCY_SYNTH_TOP_NETLIST) rtl/pmap_pkg.sv $(LATENCY_BENCH) $(LATENCY_GATE_MODEL), \
    --top-netlist $(LATENCY_SYNTH_TOP_NETLIST) --slice-netlist $(LATENCY_SYNTH_SLICE_NETLIST), \
    $(LATENCY_SYNTH_TOP_NETLIST) $(LATENCY_SYNTH_SLICE_NETLIST),netlist,PASS))

# --------------------------------------------------------------------------
# Faulty copies
# --------------------------------------------------------------------------

# The RTL with extra spine stages on the report path. One stage uses up the
# twelfth cycle and must pass, two must fail.
LATENCY_STAGE_RTL := $(patsubst rtl/%,$(LATENCY_DIR)/stage/rtl/%,$(RTL))
LATENCY_FAULT_RTL := $(patsubst rtl/%,$(LATENCY_DIR)/fault/rtl/%,$(RTL))

$(LATENCY_STAGE_RTL) &: $(RTL) tests/latency/add_stage.py
	@python3 tests/latency/add_stage.py --stages 1 rtl $(LATENCY_DIR)/stage/rtl

$(LATENCY_FAULT_RTL) &: $(RTL) tests/latency/add_stage.py
	@python3 tests/latency/add_stage.py --stages $(LATENCY_FAULT_STAGES) rtl $(LATENCY_DIR)/fault/rtl

$(eval $(call latency_run,$(LATENCY_DIR)/stage,$(LATENCY_STAGE_RTL) $(sort $(wildcard models/*.sv)) \
    $(LATENCY_BENCH),--rtl,,rtl,PASS))
$(eval $(call latency_run,$(LATENCY_DIR)/fault,$(LATENCY_FAULT_RTL) $(sort $(wildcard models/*.sv)) \
    $(LATENCY_BENCH),--rtl,,rtl,FAIL))

.PHONY: latency latency-rtl latency-netlist latency-synth latency-stage latency-fault
latency-rtl: $(LATENCY_DIR)/rtl/latency.ok
latency-netlist: $(LATENCY_DIR)/netlist/latency.ok
latency-synth: $(LATENCY_DIR)/synth/latency.ok
latency-stage: $(LATENCY_DIR)/stage/latency.ok
latency-fault: $(LATENCY_DIR)/fault/latency.ok
latency: latency-rtl latency-netlist latency-synth latency-stage latency-fault
