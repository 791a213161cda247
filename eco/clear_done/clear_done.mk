# ==========================================================================
# clear_done.mk  Release 1.2 change: CLEAR_DONE on spare cells
# ==========================================================================

# The release 1.1 sources and layout stay as they are. The change's RTL,
# model and testbench are patches applied to a copy, and its layout is a
# stage on the routed release 1.1 top. Everything lands in $(CHANGE).
# $(CHANGE), $(CHANGE_SRC) and $(CHANGE_TOP) are set in the Makefile.
CHANGE_PATCHES   := $(sort $(wildcard eco/clear_done/*.patch))
CHANGE_TOP_LAYER ?= M4

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# A fresh copy of rtl/, tb/ and model/ with every patch applied; a patch
# that does not apply cleanly stops the build.
$(CHANGE)/src.stamp: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*) $(wildcard model/*) $(CHANGE_PATCHES),)

$(CHANGE_SRC)/patched.stamp: $(CHANGE)/src.stamp
	@rm -rf $(CHANGE_SRC)
	@mkdir -p $(CHANGE_SRC)
	@cp -r rtl tb model $(CHANGE_SRC)/
	@for patch in $(CHANGE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(CHANGE_SRC) < $$patch > /dev/null || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The sign-off design file of the changed top: the patched copies, and the
# bench's register run with the new test
$(CHANGE)/design.json: design.json $(CHANGE_SRC)/patched.stamp eco/clear_done/design.py
	@python3 eco/clear_done/design.py $< $(CHANGE_SRC) $@

# --------------------------------------------------------------------------
# Synthesis of the patched RTL
# --------------------------------------------------------------------------

# The equivalence reference of the changed netlist, with the settings of
# the release 1.1 top
$(CHANGE_TOP)/synth.stamp: $(CHANGE_SRC)/patched.stamp FORCE
	$(call stamp,$(addprefix $(CHANGE_SRC)/,$(RTL)) $(word 1,$(TOP_SDC)) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTHESIS_DONT_USE_TOP) $(SYNTHESIS_CLOCK_GATE_TOP))

$(CHANGE_TOP)/synth.v: $(CHANGE_TOP)/synth.stamp
	$(call synthesize,pmap,$(word 1,$(TOP_SDC)),$(SYNTHESIS_DONT_USE_TOP),pmap_slice,$(addprefix $(CHANGE_SRC)/,$(RTL)),$(SYNTHESIS_CLOCK_GATE_TOP))

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# Nets of the change, found by function in the release 1.1 netlist
$(CHANGE_TOP)/nets.tcl: $(TOP)/final.v scripts/eco_nets.py
	@mkdir -p $(@D)
	@python3 scripts/eco_nets.py $< $@ $(call corner_libs,TT) > $(@D)/nets.log 2>&1 || { cat $(@D)/nets.log; exit 1; }
	@cat $(@D)/nets.log

$(CHANGE_TOP)/final.stamp: $(TOP)/final.odb $(CHANGE_TOP)/nets.tcl FORCE
	$(call stamp,$(TOP)/final.odb $(CHANGE_TOP)/nets.tcl flow/pmap/clear_done.tcl $(FLOW_COMMON) $(PMAP_SDC) $(PMAP_SLICE_LEF) $(PMAP_SLICE_LIB) tools/tools.mk,$(CHANGE_TOP_LAYER))

$(eval $(call pmap_views,$(CHANGE_TOP)/final.odb))
$(CHANGE_TOP)/final.odb: private export FAST_LIBS = $(call corner_libs,FF) $(call pmap_slice_view,FF)
$(CHANGE_TOP)/final.odb: $(CHANGE_TOP)/final.stamp
	@echo "CLEAR_DONE change of pmap"
	@RESULTS=$(CHANGE_TOP) CHANGE_INPUT=$(TOP)/final.odb CHANGE_NETS=$(CHANGE_TOP)/nets.tcl \
	CHANGE_TOP_LAYER=$(CHANGE_TOP_LAYER) FUNC_SDC=$(word 1,$(PMAP_SDC)) \
	$(LAYOUT) flow/pmap/clear_done.tcl > $(CHANGE_TOP)/clear_done.log 2>&1 || { tail -30 $(CHANGE_TOP)/clear_done.log; exit 1; }
	@cat $(CHANGE_TOP)/final.figures

$(CHANGE_TOP)/final.def $(CHANGE_TOP)/final.spef $(CHANGE_TOP)/final.figures: $(CHANGE_TOP)/final.odb

$(eval $(call pmap_views,$(CHANGE_TOP)/final.v))
$(CHANGE_TOP)/final.v: $(CHANGE_TOP)/final.odb scripts/netlist.tcl
	@NETLIST_DB=$< NETLIST=$@ $(LAYOUT) scripts/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(CHANGE_TOP)/klayout.lyt: $(PMAP_SLICE_LEF)
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(abspath $(PMAP_SLICE_LEF)) --reference-dir $$(realpath $(CHANGE_TOP))

$(CHANGE_TOP)/final.gds: $(CHANGE_TOP)/final.def $(CHANGE_TOP)/klayout.lyt $(PMAP_SLICE_GDS)
	@echo "GDS of the changed pmap"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=pmap -rd in_def=$< \
	    -rd in_files='$(PMAP_CELL_GDS) $(PMAP_SLICE_GDS)' -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(CHANGE_TOP)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Layers whose shapes differ from release 1.1, from the two DEFs
$(CHANGE_TOP)/layers.figures: $(TOP)/final.def $(CHANGE_TOP)/final.def scripts/def_layers.py
	@python3 scripts/def_layers.py $(TECH_LEF) $(TOP)/final.def $(CHANGE_TOP)/final.def $(CHANGE_TOP)/nets.txt \
	    > $@ || { cat $@; exit 1; }
	@cat $@

$(CHANGE_TOP)/nets.txt: $(CHANGE_TOP)/layers.figures

# Picture of the changed area, committed under doc/images on request
.PHONY: clear-done-picture
clear-done-picture: $(CHANGE_TOP)/nets.txt scripts/change_picture.py
	@python3 scripts/change_picture.py $(CHANGE_TOP)/final.def $(CHANGE_TOP)/nets.txt \
	    doc/images/clear_done_$(REVISION).svg --title "CLEAR_DONE change, $(REVISION) revision"

# The slice is unchanged, so the changed top's hand-off and flat timing
# find it beside the top as in the release 1.1 build.
$(CHANGE)/pmap_slice:
	@mkdir -p $(CHANGE)
	@ln -sfn $(abspath $(SLICE)) $@

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

# $(1) mode, $(2) corner
define change_timing
$(CHANGE_TOP)/timing_final_$(1)_$(2).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(CHANGE_TOP)/timing_final_$(1)_$(2).figures: private export SLOW_LIBS = $$(call corner_libs,$(2)) $(call pmap_slice_view,$(2))
$(CHANGE_TOP)/timing_final_$(1)_$(2).figures: $(CHANGE_TOP)/final.odb scripts/stage_timing.tcl \
        flow/pmap/clock_arrival.tcl constraints/pmap_$(1).sdc $(call pmap_slice_view,$(2))
	@echo "timing of the changed pmap, $(1) mode at $(2)"
	@RESULTS=$(CHANGE_TOP) REPORTS=$(CHANGE_TOP)/reports TIMING_STAGE=final \
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/pmap_$(1).sdc \
	$$(LAYOUT) scripts/stage_timing.tcl > $(CHANGE_TOP)/timing_final_$(1)_$(2).log 2>&1 \
	    || { tail -30 $(CHANGE_TOP)/timing_final_$(1)_$(2).log; exit 1; }
	@cat $$@
endef

$(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS),$(eval $(call change_timing,$(mode),$(corner)))))

CHANGE_TIMING := $(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS),$(CHANGE_TOP)/timing_final_$(mode)_$(corner).figures))

# Layout, netlist, GDS, layers and timing of the change, with the
# change's figures held to their goals
.PHONY: clear-done clear-done-src clear-done-synth
clear-done-src: $(CHANGE_SRC)/patched.stamp $(CHANGE)/design.json
clear-done-synth: $(CHANGE_TOP)/synth.v
clear-done: $(CHANGE_TOP)/final.v $(CHANGE_TOP)/final.gds $(CHANGE_TOP)/layers.figures $(CHANGE_TIMING) $(CHANGE)/pmap_slice
	@awk '$$1 ~ /^cells_(added|removed|moved|resized)$$/ && $$2 != 0 { bad = 1 } \
	     $$1 ~ /^(router_violations|unrouted_nets)$$/ && $$2 != 0 { bad = 1 } \
	     $$1 ~ /_wns_ps$$/ && $$2 < 0 { bad = 1 } \
	     { print FILENAME ": " $$0 } END { exit bad }' $(CHANGE_TOP)/final.figures $(CHANGE_TIMING) \
	    || { echo "FAIL clear_done: the change misses its targets"; exit 1; }

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# The patched sources stand behind the copy's stamp.
$(addprefix $(CHANGE_SRC)/,$(RTL)): $(CHANGE_SRC)/patched.stamp ;

# The changed netlist is proved equal to the resynthesised patched RTL by
# the sign-off command's equivalence check (files.synth of the change's
# configuration). Here the resynthesis is proved equal to the patched RTL,
# with its stages as hints, and the release 1.1 synthesis must differ from
# it. The changed netlist against the patched RTL in one proof found no
# pairing of its registers with the resynthesis's stages as hints and
# ended without a valid answer, so it is not run.
$(eval $(call equiv_reference,pmap,pmap_slice,$(CHANGE_TOP),$(addprefix $(CHANGE_SRC)/,$(RTL))))
$(eval $(call equiv_check,pmap,synth,$(CHANGE_TOP)/synth.v,core_clk fabric_clk,0,$(CHANGE_TOP)))
$(eval $(call equiv_check,pmap,release11,$(TOP)/synth.v,core_clk fabric_clk,1,$(CHANGE_TOP)))

# The sign-off command's equivalence of the changed netlist and the
# resynthesis, alone
$(CHANGE)/signoff_equiv.ok: $(CHANGE_TOP)/final.def $(CHANGE_TOP)/final.gds $(CHANGE_TOP)/synth.v $(CHANGE)/design.json
	@rm -f $@
	@signoff run signoff/pmap_clear_done.toml -D revision=$(REVISION) -j $(THREADS) --only equiv \
	    --out $(CHANGE)/signoff_equiv > $(CHANGE)/signoff_equiv.log 2>&1 || { cat $(CHANGE)/signoff_equiv.log; exit 1; }
	@grep -E '^(PASS|FAIL) +equiv' $(CHANGE)/signoff_equiv.log
	@touch $@

.PHONY: clear-done-equiv
clear-done-equiv: $(CHANGE_TOP)/equiv/synth/equiv.ok $(CHANGE_TOP)/equiv/release11/equiv.ok $(CHANGE)/signoff_equiv.ok

# --------------------------------------------------------------------------
# Own checks of the changed top
# --------------------------------------------------------------------------

# The project's checks of a final top, run again on the changed one with
# their results in $(CHANGE). The idle power check runs the release 1.1
# bench's workload, which does not touch the interrupt registers.
CHANGE_CHECK_SETTINGS := FINAL_TOP=$(CHANGE_TOP) FLAT_BUILD=$(CHANGE) HANDOFF_BUILD=$(CHANGE) \
    POWER=$(CHANGE)/power POWER_TOP=$(CHANGE_TOP) SCAN_SIM=$(CHANGE)/scan_sim \
    SCAN_SIM_TOP_NETLIST=$(CHANGE_TOP)/final.v LATENCY_DIR=$(CHANGE)/latency \
    LATENCY_TOP_NETLIST=$(CHANGE_TOP)/final.v

# Hand-off of the changed top against release 1.1's: LEF and pins equal
# but for the comment naming their source, and the Liberty arcs that
# changed by more than 0.1 ps listed
$(CHANGE)/handoff/compare.log: $(CHANGE)/handoff/README.txt $(BUILD)/handoff/README.txt scripts/liberty_arcs.py
	@{ for file in pmap.lef pmap_pins.csv; do \
	     if cmp -s <(grep -v '^#' $(BUILD)/handoff/$$file) <(grep -v '^#' $(CHANGE)/handoff/$$file); then \
	       echo "PASS $$file equal to release 1.1 (comment lines aside)"; \
	     else echo "FAIL $$file differs from release 1.1"; fi; \
	   done; \
	   for view in $(foreach corner,SS TT FF,pmap_$(corner) pmap_shift_$(corner)); do \
	     python3 scripts/liberty_arcs.py $(BUILD)/handoff/$$view.lib $(CHANGE)/handoff/$$view.lib --name $$view; \
	   done; } > $@.new
	@mv $@.new $@
	@cat $@
	@! grep -q '^FAIL' $@

$(CHANGE)/handoff/README.txt: $(CHANGE)/pmap_slice

.PHONY: clear-done-checks
clear-done-checks: clear-done clear-done-equiv $(BUILD)/xcheck/clear_done/xcheck.ok $(CHANGE)/pmap_slice
	@$(MAKE) --no-print-directory $(CHANGE_CHECK_SETTINGS) idle-power flat-timing flat-timing-fault \
	    clock-report-slice clock-report-top handoff $(CHANGE)/scan_sim/pmap/scan.ok \
	    $(CHANGE)/latency/netlist/latency.ok
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory $(CHANGE)/handoff/compare.log

# --------------------------------------------------------------------------
# Register run of the patched bench, and its faults
# --------------------------------------------------------------------------

# The bench's register run with the clear_done test, on the patched copy
# and on copies with a fault patch of the register block added, which it
# must fail after reaching its verdict
CHANGE_RUN    := +test=registers,map_clear,fabric_first_write,clear_drain,clear_done +period_ns=$(BENCH_PERIOD)
CHANGE_FAULTS := $(patsubst eco/clear_done/faults/%.patch,%,$(wildcard eco/clear_done/faults/*.patch))

# $(1) run name, $(2) fault patch or none, $(3) expected verdict
define change_bench
$(CHANGE)/bench/$(1)/bench.ok: $(CHANGE_SRC)/patched.stamp $(2) eco/clear_done/clear_done.mk
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(CHANGE_SRC) $$(@D)/src
	@$(if $(2),patch -p1 --no-backup-if-mismatch -d $$(@D)/src < $(2) > /dev/null)
	@printf '%s\n' $$(addprefix $$(@D)/src/,$(BENCH_RTL)) $(BENCH_MODELS) \
	    $$(addprefix $$(@D)/src/,$(BENCH_FILES)) > $$(@D)/files.f
	@status=0; \
	$$(call bench_simulator,$$(@D)/files.f,$$(@D)/cache) $(CHANGE_RUN) > $$(@D)/run.log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep -E '^BENCH (PASS|FAIL)$$$$' $$(@D)/run.log | tail -n 1 | cut -d' ' -f2); \
	echo "clear_done register run $(1): $$$${verdict:-no verdict}, exit $$$$status (expected $(3))"; \
	case $(3) in \
	  PASS) [ $$$$status -eq 0 ] && [ "$$$$verdict" = PASS ] ;; \
	  FAIL) [ $$$$status -ne 0 ] && [ "$$$$verdict" = FAIL ] ;; \
	esac || { grep -m 5 -E 'ERROR|MISMATCH|%Error' $$(@D)/run.log | cut -c1-200; exit 1; }
	@touch $$@
endef

$(eval $(call change_bench,patched,,PASS))
$(foreach fault,$(CHANGE_FAULTS),$(eval $(call change_bench,$(fault),eco/clear_done/faults/$(fault).patch,FAIL)))

.PHONY: clear-done-bench
clear-done-bench: $(CHANGE)/bench/patched/bench.ok $(foreach fault,$(CHANGE_FAULTS),$(CHANGE)/bench/$(fault)/bench.ok)
