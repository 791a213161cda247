# ==========================================================================
# Makefile  PMAP implementation flow
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

THREADS := 8

# --------------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------------

# The base revision builds in build/ and the strip revision, which cedes a
# strip along the north edge, in build/strip/. In the strip revision each
# slice is shorter by STRIP_ROWS rows and the spine by STRIP_SPINE_ROWS.
REVISION         ?= base
STRIP_ROWS       := 32
STRIP_SPINE_ROWS := 4
ifeq ($(filter base strip,$(REVISION)),)
$(error REVISION must be base or strip, not $(REVISION))
endif
BUILD := build$(if $(filter strip,$(REVISION)),/strip)
export REVISION STRIP_ROWS STRIP_SPINE_ROWS

include tools/tools.mk
include tools/equiv.mk
include tools/xcheck.mk
include tools/cdc.mk
include tools/scan_sim.mk
include tools/power.mk
include tools/timing.mk
-include tb/bench.mk
-include model/model.mk
-include flow/pmap/pmap.mk

# --------------------------------------------------------------------------
# Platform
# --------------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

export TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Liberty of one corner (SS, TT or FF) in LVT, RVT and SLVT, the register
# file's typical view last.
corner_libs = $(foreach vt,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeregfile_128x64.lib

export SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

export FLOW_DIR := flow

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

RTL := rtl/pmap_pkg.sv $(filter-out rtl/pmap_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds their checksums and settings and is rewritten only when
# these differ, so make sees a new date only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(1) level, $(2) constraints, $(3) cells not to use, $(4) black boxes,
# $(5) sources, $(6) clock gate cell for register enables, if any
define synthesize
	@mkdir -p $(@D)
	@echo "synthesis of $(1) into $@"
	@SYNTH_TOP=$(1) SYNTH_FILES='$(5)' SYNTH_SDC=$(2) SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_DONT_USE='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_THREADS=$(THREADS) \
	SYNTH_CLOCK_GATE='$(6)' SYNTH_GATE_BITS='$(SYNTHESIS_GATE_BITS)' \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/synth_stages \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
endef

# Cell counts of a netlist: all cells, registers, macros and the SLVT share
%/synth.counts: %/synth.v
	@awk '$$1 ~ /_ASAP7_75t_|^fakeregfile|^pmap_slice$$/ && $$2 != "" { cells++ } \
	     $$1 ~ /^(DFF|SDF)/ { registers++ } \
	     $$1 ~ /_ASAP7_75t_SL$$/ { slvt++ } \
	     $$1 ~ /^fakeregfile/ { macros++ } \
	     $$1 == "pmap_slice" { slices++ } \
	     END { printf "cells %d\nregisters %d\nmacros %d\nslices %d\nslvt_pct %.1f\n", \
	           cells, registers, macros, slices, 100 * slvt / cells }' $< > $@

# --------------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------------

# Each stage reads the previous stage's database from build/LEVEL and saves
# its own, with a DEF for the open tools and sign-off.
# $(1) level, $(2) stage, $(3) previous stage's file, $(4) constraints,
# $(5) further inputs, $(6) further environment
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(3) $(5) FORCE
	$$(call stamp,$(3) $(5) flow/$(1)/$(2).tcl $(FLOW_COMMON) $(4) tools/tools.mk,$(REVISION) $(STRIP_ROWS) $(STRIP_SPINE_ROWS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "$(2) of $(1)"
	@RESULTS=$(BUILD)/$(1) REPORTS=$(BUILD)/$(1)/reports \
	FUNC_SDC=$(word 1,$(4)) SHIFT_SDC=$(word 2,$(4)) $(6) \
	$$(LAYOUT) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
endef

# Placed design against the floorplan and scan targets
# $(1) level
define layout_check
$(BUILD)/$(1)/check.log: $(BUILD)/$(1)/place.odb flow/$(1)/check.tcl
	@echo "check of $(1)"
	@RESULTS=$(BUILD)/$(1) CHECK_STAGE=place $$(LAYOUT) flow/$(1)/check.tcl > $$@.new 2>&1 \
	    || { grep -E '^(PASS|FAIL)' $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -E '^(PASS|FAIL)' $$@
endef

# Placed setup slack against signoff/pending: negative slack fails unless
# the level's slack stands there. Hold is judged once the clock tree exists,
# because ideal clocks leave it meaningless.
# $(1) level
define slack_check
$(BUILD)/$(1)/slack.ok: $(BUILD)/$(1)/place.odb
	@value=$$$$(awk '$$$$1 == "setup_wns_ps" { print $$$$2 }' $(BUILD)/$(1)/place.figures); \
	echo "$(1) setup_wns_ps $$$$value"; \
	if [ -z "$$$$value" ]; then echo "FAIL $(1): no placed slack"; exit 1; fi; \
	if awk -v v=$$$$value 'BEGIN { exit !(v < 0) }' && ! grep -qs '^$(1):slack' signoff/pending; then \
	    echo "FAIL $(1): negative slack not listed in signoff/pending"; exit 1; fi
	@touch $$@
endef

# Early sign-off of the placed DEF: constraints, exceptions and taps
# $(1) level
define early_signoff
$(BUILD)/$(1)/early.ok: $(BUILD)/$(1)/place.def signoff/$(1).toml $(wildcard constraints/$(1)_*.sdc)
	@echo "early sign-off of $(1)"
	@signoff run signoff/$(1).toml -D revision=$(REVISION) --early $(BUILD)/$(1)/place.def > $(BUILD)/$(1)/early.log 2>&1 \
	    || { tail -30 $(BUILD)/$(1)/early.log; exit 1; }
	@grep -E '^(PASS|FAIL|SIGNOFF)' $(BUILD)/$(1)/early.log
	@touch $$@
endef

# --------------------------------------------------------------------------
# Slice: pmap_slice
# --------------------------------------------------------------------------

SLICE     := $(BUILD)/pmap_slice
SLICE_SDC := constraints/pmap_slice_func.sdc constraints/pmap_slice_shift.sdc

$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(word 1,$(SLICE_SDC)) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTHESIS_DONT_USE_SLICE))

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,pmap_slice,$(word 1,$(SLICE_SDC)),$(SYNTHESIS_DONT_USE_SLICE),,$(RTL))

$(eval $(call layout_stage,pmap_slice,floorplan,$(SLICE)/synth.v,$(SLICE_SDC)))
$(eval $(call layout_stage,pmap_slice,scan_swap,$(SLICE)/floorplan.def,$(SLICE_SDC)))
$(eval $(call layout_stage,pmap_slice,pdn,$(SLICE)/scan_swap.def,$(SLICE_SDC)))
$(eval $(call layout_stage,pmap_slice,place,$(SLICE)/pdn.def,$(SLICE_SDC)))
$(eval $(call layout_stage,pmap_slice,cts,$(SLICE)/place.def,$(SLICE_SDC),,FAST_LIBS='$(FAST_LIBS)'))
$(eval $(call layout_stage,pmap_slice,route,$(SLICE)/cts.def,$(SLICE_SDC),,FAST_LIBS='$(FAST_LIBS)'))
$(eval $(call layout_stage,pmap_slice,eco,$(SLICE)/route.def,$(SLICE_SDC),,FAST_LIBS='$(FAST_LIBS)'))
$(eval $(call layout_stage,pmap_slice,eco_shift,$(SLICE)/eco.def,$(SLICE_SDC),flow/pmap_slice/eco.tcl tools/shift_hold_repair.tcl,FAST_LIBS='$(FAST_LIBS)'))
$(eval $(call layout_stage,pmap_slice,final,$(SLICE)/eco_shift.def,$(SLICE_SDC),,FAST_LIBS='$(FAST_LIBS)'))
$(eval $(call layout_check,pmap_slice))
$(eval $(call slack_check,pmap_slice))
$(eval $(call early_signoff,pmap_slice))

.PHONY: synth-slice floorplan-slice scan-slice pdn-slice place-slice cts-slice route-slice final-slice \
        gds-slice route-check-slice check-slice early-slice
synth-slice: $(SLICE)/synth.counts
floorplan-slice: $(SLICE)/floorplan.odb
scan-slice: $(SLICE)/scan_swap.odb
pdn-slice: $(SLICE)/pdn.odb
place-slice: $(SLICE)/place.odb
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
final-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
route-check-slice: $(SLICE)/route.ok
check-slice: $(SLICE)/check.log $(SLICE)/slack.ok
early-slice: $(SLICE)/early.ok

# Timing of a routed slice stage in one mode at one corner, in a session of
# its own with that corner's Liberty alone
# $(1) stage, $(2) mode, $(3) corner
define slice_timing
$(SLICE)/timing_$(1)_$(2)_$(3).figures: $(SLICE)/$(1).odb scripts/stage_timing.tcl constraints/pmap_slice_$(2).sdc
	@echo "timing of pmap_slice at $(1), $(2) mode at $(3)"
	@RESULTS=$(SLICE) REPORTS=$(SLICE)/reports TIMING_STAGE=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
	TIMING_SDC=constraints/pmap_slice_$(2).sdc SLOW_LIBS='$$(call corner_libs,$(3))' \
	$$(LAYOUT) scripts/stage_timing.tcl > $(SLICE)/timing_$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -30 $(SLICE)/timing_$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach stage,route eco eco_shift final,$(foreach mode,func shift,$(foreach corner,SS FF, \
    $(eval $(call slice_timing,$(stage),$(mode),$(corner))))))

# Each ECO pass ends with every mode timed at SS and FF on its input and its
# result. A pass fails on any miss left in the mode it repairs, and the last
# pass on any miss in any mode, so that a shift-mode repair cannot take a
# functional path below zero unseen.
# $(1) level folder, $(2) pass, $(3) input stage, $(4) mode, $(5) --last or nothing
define eco_modes
$(1)/$(2).modes: $(foreach stage,$(3) $(2),$(foreach mode,func shift,$(foreach corner,SS FF, \
        $(1)/timing_$(stage)_$(mode)_$(corner).figures))) scripts/eco_modes.py
	@python3 scripts/eco_modes.py $(1) --pass $(2) --input $(3) --mode $(4) $(5) --output $$@.new
	@mv $$@.new $$@
endef

$(eval $(call eco_modes,$(SLICE),eco,route,func,))
$(eval $(call eco_modes,$(SLICE),eco_shift,eco,shift,--last))
$(eval $(call eco_modes,$(PMAP_BUILD),eco,route,func,))
$(eval $(call eco_modes,$(PMAP_BUILD),eco_shift,eco,shift,--last))
$(PMAP_BUILD)/route.ok: $(PMAP_BUILD)/eco.modes $(PMAP_BUILD)/eco_shift.modes

# The last pass's figures of the slice with the functional setup at SS
# below zero, which the judgement must refuse
ECO_MODES_FAULT := $(BUILD)/eco_modes_fault

$(ECO_MODES_FAULT)/eco_shift.modes: $(SLICE)/eco_shift.modes
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp $(SLICE)/timing_eco_*_SS.figures $(SLICE)/timing_eco_*_FF.figures $(@D)/
	@sed -i 's/^setup_wns_ps .*/setup_wns_ps -5.0/' $(@D)/timing_eco_shift_func_SS.figures
	@! python3 scripts/eco_modes.py $(@D) --pass eco_shift --input eco --mode shift --last \
	    --output $@.new > $(@D)/eco_modes.log
	@grep 'FAIL eco_shift modes: func setup at SS -5.0 ps' $@.new
	@mv $@.new $@

.PHONY: eco-modes-fault
eco-modes-fault: $(ECO_MODES_FAULT)/eco_shift.modes

# Routed slice against its targets: global-route overflow within what the
# router closes, no router violation, unrouted net or antenna violation,
# setup met at SS and hold at FF, and every ECO pass clean in every mode
$(SLICE)/route.ok: $(SLICE)/route.odb $(SLICE)/eco.odb $(SLICE)/eco_shift.odb $(SLICE)/final.odb \
    $(SLICE)/eco.modes $(SLICE)/eco_shift.modes
	@awk '$$1 == "overflow_after_repair_tracks" && $$2 > 20 { bad = 1 } \
	     $$1 ~ /^(router_violations|unrouted_nets|antenna_violations)$$/ && $$2 != 0 { bad = 1 } \
	     $$1 ~ /^(setup_wns_ps|hold_wns_ps)$$/ && $$2 < 0 { bad = 1 } \
	     { print FILENAME ": " $$0 } END { exit bad }' $(SLICE)/route.figures $(SLICE)/final.figures \
	    || { echo "FAIL pmap_slice: routed slice misses its targets"; exit 1; }
	@grep -E '^(PASS|FAIL) eco' $(SLICE)/eco.figures $(SLICE)/eco_shift.figures
	@! grep -q '^FAIL' $(SLICE)/eco.figures $(SLICE)/eco_shift.figures
	@touch $@

# GDS of the slice, merged by KLayout from the final DEF and the cells'
# layouts. The register file has no layout and stays an empty cell.
SLICE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# KLayout reads the LEF paths of the technology file relative to the DEF.
$(SLICE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $$(realpath $(SLICE))

$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE)/klayout.lyt
	@echo "GDS of pmap_slice"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=pmap_slice -rd in_def=$< \
	    -rd in_files='$(SLICE_CELL_GDS)' -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Views of the slice from its final database and extracted parasitics, one
# session a corner, from the functional SDC without its driving cells
SLICE_VIEW_DB   := $(SLICE)/final.odb
SLICE_VIEW_SPEF := $(SLICE)/final.spef
VIEW_CORNERS    := SS TT FF

$(SLICE)/final.spef: $(SLICE)/final.odb

$(SLICE)/views/view.sdc: $(word 1,$(SLICE_SDC))
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@

$(SLICE)/views/pmap_slice_%.lib: $(SLICE_VIEW_DB) $(SLICE_VIEW_SPEF) $(SLICE)/views/view.sdc flow/common/views.tcl
	@echo "views of pmap_slice at $*"
	@VIEW_DB=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) VIEW_SDC=$(SLICE)/views/view.sdc \
	VIEW_CORNER=$* VIEW_TREE_BUILT=1 \
	VIEW_LIBS='$(call corner_libs,$*)' VIEW_DIR=$(@D) \
	$(LAYOUT) flow/common/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(SLICE)/views/pmap_slice.lef: $(SLICE)/views/pmap_slice_SS.lib

.PHONY: views-slice
views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE)/views/pmap_slice_$(corner).lib) $(SLICE)/views/pmap_slice.lef

# --------------------------------------------------------------------------
# Top: pmap
# --------------------------------------------------------------------------

TOP     := $(BUILD)/pmap
TOP_SDC := constraints/pmap_func.sdc constraints/pmap_shift.sdc

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(RTL) $(word 1,$(TOP_SDC)) $(SYNTHESIS_SCRIPT) tools/tools.mk,$(SYNTHESIS_DONT_USE_TOP) $(SYNTHESIS_CLOCK_GATE_TOP))

# The slices are black boxes here, and the top's layout takes their views.
$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,pmap,$(word 1,$(TOP_SDC)),$(SYNTHESIS_DONT_USE_TOP),pmap_slice,$(RTL),$(SYNTHESIS_CLOCK_GATE_TOP))

# The top's layout stages stand in flow/pmap/pmap.mk.
$(eval $(call slack_check,pmap))
$(eval $(call early_signoff,pmap))

.PHONY: synth-top early-top
synth-top: $(TOP)/synth.counts
early-top: $(TOP)/early.ok

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# Netlist of a layout database, taps and fillers left out
# $(1) level, $(2) stage
define layout_netlist
$(BUILD)/$(1)/$(2).v: $(BUILD)/$(1)/$(2).odb scripts/netlist.tcl
	@NETLIST_DB=$$< NETLIST=$$@ $$(LAYOUT) scripts/netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef

$(eval $(call layout_netlist,pmap_slice,place))
$(eval $(call layout_netlist,pmap_slice,route))
$(eval $(call layout_netlist,pmap_slice,final))
$(eval $(call layout_netlist,pmap,place))
$(eval $(call pmap_views,$(TOP)/place.v))

# The placed netlist with its first XOR2 turned into an XNOR2, which the
# check must find unequal
%/place_fault.v: %/place.v
	@sed '0,/^\( *\)XOR2x2_ASAP7_75t_R /s//\1XNOR2x2_ASAP7_75t_R /' $< > $@
	@! cmp -s $< $@

# Each netlist is proved against the RTL with the slices as black boxes at
# the top, and the scan outputs left out.
$(eval $(call equiv_reference,pmap_slice,))
$(eval $(call equiv_reference,pmap,pmap_slice))

$(eval $(call equiv_check,pmap_slice,place,$(SLICE)/place.v,core_clk,0))
$(eval $(call equiv_check,pmap_slice,final,$(SLICE)/final.v,core_clk,0))
$(eval $(call equiv_check,pmap_slice,fault,$(SLICE)/place_fault.v,core_clk,1))
$(eval $(call equiv_check,pmap,place,$(TOP)/place.v,core_clk fabric_clk,0))
$(eval $(call equiv_check,pmap,final,$(TOP)/final.v,core_clk fabric_clk,0))
$(eval $(call equiv_check,pmap,fault,$(TOP)/place_fault.v,core_clk fabric_clk,1))

.PHONY: equiv-slice equiv-slice-route equiv-top equiv-fault
equiv-slice: $(SLICE)/equiv/place/equiv.ok
equiv-slice-route: $(SLICE)/equiv/final/equiv.ok
equiv-top: $(TOP)/equiv/place/equiv.ok
equiv-fault: $(SLICE)/equiv/fault/equiv.ok $(TOP)/equiv/fault/equiv.ok

# --------------------------------------------------------------------------
# Reset check
# --------------------------------------------------------------------------

# A short four-state run of the top from unknown registers through both
# resets, in which no control output may be unknown after release
RESET_X_SOURCES = $(1) $(sort $(wildcard models/*.sv)) tests/reset_x_tb.sv

# The RTL with the plot FIFO count left without its reset, which leaves
# plot_tvalid unknown, so the check must fail
RESET_X_FAULT := $(BUILD)/xcheck/fault_rtl

$(RESET_X_FAULT)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	@cp $< $@

$(RESET_X_FAULT)/pmap_plot_out.sv: rtl/pmap_plot_out.sv
	@mkdir -p $(@D)
	@sed "/^ *count *<= '0;/d" $< > $@
	@! cmp -s $< $@

$(eval $(call reset_x_run,rtl,$(call RESET_X_SOURCES,$(RTL)),PASS,rtl))
$(eval $(call reset_x_run,fault,$(call RESET_X_SOURCES,$(patsubst rtl/%,$(RESET_X_FAULT)/%,$(RTL))),FAIL,rtl))

# The placed netlists of both levels with the kit's cell models. The kit
# models RVT alone, so LVT and SLVT copies are made by renaming its cells.
RESET_X_KIT_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
RESET_X_CELLS := $(foreach vt,LVT RVT SLVT,$(patsubst $(PLATFORM_DIR)/verilog/stdcell/%,$(BUILD)/xcheck/cells/%,$(subst _RVT_,_$(vt)_,$(RESET_X_KIT_CELLS))))

$(RESET_X_CELLS) &: $(RESET_X_KIT_CELLS)
	@mkdir -p $(BUILD)/xcheck/cells
	@for model in $^; do \
	  for vt in L R SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(BUILD)/xcheck/cells/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done

RESET_X_NETLIST := $(RESET_X_CELLS) models/fakeregfile_128x64.sv $(SLICE)/place.v $(TOP)/place.v \
    rtl/pmap_pkg.sv tests/reset_x_tb.sv
$(eval $(call reset_x_run,netlist,$(RESET_X_NETLIST),PASS,netlist,reset_x_netlist))

.PHONY: xcheck xcheck-fault xcheck-netlist
xcheck: $(BUILD)/xcheck/rtl/xcheck.ok
xcheck-fault: $(BUILD)/xcheck/fault/xcheck.ok
xcheck-netlist: $(BUILD)/xcheck/netlist/xcheck.ok

# --------------------------------------------------------------------------
# Handshake words under reset
# --------------------------------------------------------------------------

# The clock-crossing unit alone: at every take, the held word must be the
# one loaded when the request rose, and loaded at least one core period
# before the take. The controls (no resets) must pass and the faults must
# fail: the bench loads the held word again inside the window, or bypasses
# the receiver's request synchronizer. Resets are drawn 1 to 4 sender cycles
# long, and again at the specification's minimum lengths and above (16 to
# 24 core cycles, 8 to 12 fabric cycles): the status word under core
# resets, and the configuration word under fabric resets.
CDC_RESET_CASES := status_control status_fault status_settle_fault \
    config_control config_fault config_settle_fault config_reset \
    config_reset_min status_reset status_reset_min

define cdc_reset_cases
$(eval $(call cdc_reset_case,$(1),status_control,+side=status,PASS))
$(eval $(call cdc_reset_case,$(1),status_fault,+side=status +fault=1,FAIL))
$(eval $(call cdc_reset_case,$(1),status_settle_fault,+side=status +fault=2,FAIL))
$(eval $(call cdc_reset_case,$(1),config_control,+side=config,PASS))
$(eval $(call cdc_reset_case,$(1),config_fault,+side=config +fault=1,FAIL))
$(eval $(call cdc_reset_case,$(1),config_settle_fault,+side=config +fault=2,FAIL))
$(eval $(call cdc_reset_case,$(1),config_reset,+side=config +resets=2000,PASS))
$(eval $(call cdc_reset_case,$(1),config_reset_min,+side=config +resets=2000 +min_cycles=8 +max_cycles=12 +max_delay=6,PASS))
$(eval $(call cdc_reset_case,$(1),status_reset,+side=status +resets=500,PASS))
$(eval $(call cdc_reset_case,$(1),status_reset_min,+side=status +resets=500 +min_cycles=16 +max_cycles=24 +max_delay=12,PASS))
endef

$(CDC_RESET_DIR)/files.f: rtl/pmap_pkg.sv rtl/pmap_sync.sv rtl/pmap_cdc.sv tests/cdc_reset_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

$(eval $(call cdc_reset_cases,$(CDC_RESET_DIR)))

.PHONY: cdc-reset
cdc-reset: $(foreach run,$(CDC_RESET_CASES),$(CDC_RESET_DIR)/$(run).ok)

# --------------------------------------------------------------------------
# Detection to record latency
# --------------------------------------------------------------------------

# Every detection accepted at the top's ports is matched to its record's
# write at the bank, on the RTL and both levels' netlists. An RTL copy with
# two more spine stages must fail.
include tools/latency.mk

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

# Every chain of a level's final netlist shifts at once, against the length
# and polarity that a walk of the same netlist from scan_in through SI, QN,
# buffers and inverters gives. The top takes the slice's final netlist for
# its eight slices. Other netlists can be given on the command line.
SCAN_SIM               := $(BUILD)/scan_sim
SCAN_SIM_SLICE_NETLIST := $(SLICE)/final.v
SCAN_SIM_TOP_NETLIST   := $(TOP)/final.v

$(SCAN_SIM)/pmap_slice/chains.txt: $(SCAN_SIM_SLICE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py --top pmap_slice $@ $< > $(@D)/chains.log || { cat $(@D)/chains.log; exit 1; }
	@cat $(@D)/chains.log

$(SCAN_SIM)/pmap/chains.txt: $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_SLICE_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py --top pmap $@ $(SCAN_SIM_TOP_NETLIST) $(SCAN_SIM_SLICE_NETLIST) \
	    > $(@D)/chains.log || { cat $(@D)/chains.log; exit 1; }
	@cat $(@D)/chains.log

# The slice with one flop cut out of its chain, run against the listing of
# the intact slice, so the simulation must fail
$(SCAN_SIM)/fault/pmap_slice.v: $(SCAN_SIM_SLICE_NETLIST) scripts/scan_fault.py
	@mkdir -p $(@D)
	@python3 scripts/scan_fault.py $< $@

SCAN_SIM_MODELS := $(RESET_X_CELLS) models/fakeregfile_128x64.sv

$(eval $(call scan_shift_run,$(SCAN_SIM)/pmap_slice,$(SCAN_SIM_MODELS) $(SCAN_SIM_SLICE_NETLIST) \
    tests/scan_shift_tb.sv,$(SCAN_SIM)/pmap_slice/chains.txt,slice,PASS))
$(eval $(call scan_shift_run,$(SCAN_SIM)/pmap,$(SCAN_SIM_MODELS) $(SCAN_SIM_SLICE_NETLIST) \
    $(SCAN_SIM_TOP_NETLIST) tests/scan_shift_tb.sv,$(SCAN_SIM)/pmap/chains.txt,top,PASS))
$(eval $(call scan_shift_run,$(SCAN_SIM)/fault,$(SCAN_SIM_MODELS) $(SCAN_SIM)/fault/pmap_slice.v \
    tests/scan_shift_tb.sv,$(SCAN_SIM)/pmap_slice/chains.txt,slice,FAIL))

.PHONY: scan-sim-slice scan-sim-top scan-sim-fault
scan-sim-slice: $(SCAN_SIM)/pmap_slice/scan.ok
scan-sim-top: $(SCAN_SIM)/pmap/scan.ok
scan-sim-fault: $(SCAN_SIM)/fault/scan.ok

# --------------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------------

# SLVT cells against the specification's limit, on a level's database
# $(1) level, $(2) database, $(3) report
define slvt_check
$(3): $(2) scripts/slvt_share.tcl
	@SLVT_DB=$(2) $$(LAYOUT) scripts/slvt_share.tcl > $(3).new 2>&1 || { grep -E '^(PASS|FAIL)' $(3).new; exit 1; }
	@mv $(3).new $(3)
	@grep -E '^(PASS|FAIL)' $(3)
endef

$(eval $(call slvt_check,pmap_slice,$(SLICE)/place.odb,$(SLICE)/slvt.log))
$(eval $(call slvt_check,pmap,$(TOP)/place.odb,$(TOP)/slvt.log))
$(eval $(call pmap_views,$(TOP)/slvt.log))

# The placed slice with every RVT cell made SLVT, which the check must fail
$(SLICE)/slvt_fault.odb: $(SLICE)/place.odb scripts/slvt_fault.tcl
	@SLVT_DB=$< SLVT_FAULT_DB=$@ $(LAYOUT) scripts/slvt_fault.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SLICE)/slvt_fault.ok: $(SLICE)/slvt_fault.odb scripts/slvt_share.tcl
	@rm -f $@
	@! SLVT_DB=$< $(LAYOUT) scripts/slvt_share.tcl > $(SLICE)/slvt_fault.log 2>&1
	@grep '^FAIL slvt_share' $(SLICE)/slvt_fault.log
	@touch $@

.PHONY: slvt-slice slvt-top slvt-fault
slvt-slice: $(SLICE)/slvt.log
slvt-top: $(TOP)/slvt.log
slvt-fault: $(SLICE)/slvt_fault.ok

# --------------------------------------------------------------------------
# Both levels and CI
# --------------------------------------------------------------------------

# A level takes part once its stage scripts exist.
LEVELS := pmap_slice $(if $(wildcard flow/pmap/place.tcl),pmap)

.PHONY: place ci
place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)

# The flow at full size through detailed routing, the final stage and GDS
# at every level, the placed design against its targets, negative slack
# against signoff/pending, the routed slice and top against their targets,
# the early sign-off of each placed DEF, the
# last netlist of each level against the RTL, the SLVT share, the
# reset check on the RTL and the placed netlists, the scan shift
# simulation of the final netlists, flat timing of both levels, the clock
# report of each, the detection to record latency, the handshake words
# under reset, and the testbench's runs on the RTL. The faulty copies of
# the last seven checks must fail.
ci: $(foreach level,$(LEVELS),$(BUILD)/$(level)/slack.ok $(BUILD)/$(level)/early.ok) \
    $(SLICE)/route.ok $(SLICE)/final.gds $(SLICE)/equiv/final/equiv.ok \
    $(if $(filter pmap,$(LEVELS)),$(TOP)/route.ok $(TOP)/final.gds $(TOP)/equiv/final/equiv.ok) \
    $(foreach level,$(LEVELS),$(BUILD)/$(level)/slvt.log) \
    $(BUILD)/xcheck/rtl/xcheck.ok $(BUILD)/xcheck/fault/xcheck.ok $(SLICE)/slvt_fault.ok \
    $(if $(filter pmap,$(LEVELS)),$(BUILD)/xcheck/netlist/xcheck.ok) \
    $(SCAN_SIM)/pmap_slice/scan.ok $(SCAN_SIM)/fault/scan.ok \
    $(if $(filter pmap,$(LEVELS)),$(SCAN_SIM)/pmap/scan.ok) \
    $(SLICE)/check.log $(if $(wildcard flow/pmap/check.tcl),$(TOP)/check.log) \
    $(if $(filter pmap,$(LEVELS)),flat-timing flat-timing-fault clock-report-slice clock-report-top \
        clock-report-fault) \
    $(BUILD)/latency/rtl/latency.ok $(BUILD)/latency/fault/latency.ok eco-modes-fault cdc-reset \
    $(if $(filter pmap,$(LEVELS)),$(BUILD)/latency/netlist/latency.ok $(BUILD)/latency/synth/latency.ok) \
    bench

$(if $(wildcard flow/pmap/check.tcl),$(eval $(call layout_check,pmap)))

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

%.png: %.def $(FLOW_DIR)/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_DIR)/common/picture.tcl > $*.png.log 2>&1

# The routed top with the slices merged in, and the routed slice, from
# their GDS, cell and lower routing layers with the top's M7 straps
doc/images/pmap_routed_$(REVISION).png: $(TOP)/final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=$@ \
	    -rd width=800 -rd layers=M1,M2,M3,M4,M7

doc/images/pmap_slice_routed_$(REVISION).png: $(SLICE)/final.gds scripts/gds_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=$@ \
	    -rd width=600 -rd layers=M1,M2,M3,M4

.PHONY: pictures
pictures: doc/images/pmap_routed_$(REVISION).png doc/images/pmap_slice_routed_$(REVISION).png

# Each rail's static drop over the top from the revision's whole sign-off
# run, 0 to 2% of the supply, with each slice painted at its one node
IR_MAP_DIE   := 487.782 $(if $(filter strip,$(REVISION)),286.470,304.830)
IR_MAP_SLICE := 113.238 $(if $(filter strip,$(REVISION)),116.640,125.280)

doc/images/ir_vdd_$(REVISION).png doc/images/ir_vss_$(REVISION).png: doc/images/ir_%_$(REVISION).png: \
        build/signoff/pmap-$(REVISION)/report.json scripts/ir_map.py
	python3 scripts/ir_map.py build/signoff/pmap-$(REVISION)/ir/$(shell echo $* | tr a-z A-Z).voltage.csv $@ \
	    --net $(shell echo $* | tr a-z A-Z) --die $(IR_MAP_DIE) --block $(IR_MAP_SLICE)

.PHONY: ir-maps
ir-maps: doc/images/ir_vdd_$(REVISION).png doc/images/ir_vss_$(REVISION).png

# --------------------------------------------------------------------------
# Update-lane trial
# --------------------------------------------------------------------------

# The slice is synthesized from a copy of the RTL for each value of
# UPDATE_LANES, beside the top with the slices as black boxes. The copies
# stay in build and are never committed.
LANE_TRIALS := 2 3 4

$(BUILD)/lanes/%/rtl/pmap_pkg.sv: $(RTL)
	@mkdir -p $(@D)
	@cp $(RTL) $(@D)/
	@sed -i 's/\(localparam int UPDATE_LANES *= *\)[0-9]*;/\1$*;/' $@
	@grep -q 'UPDATE_LANES *= *$*;' $@

$(BUILD)/lanes/%/synth.v: $(BUILD)/lanes/%/rtl/pmap_pkg.sv $(word 1,$(SLICE_SDC)) $(SYNTHESIS_SCRIPT)
	$(call synthesize,pmap_slice,$(word 1,$(SLICE_SDC)),$(SYNTHESIS_DONT_USE_SLICE),,$(addprefix $(BUILD)/lanes/$*/,$(RTL)))

.PHONY: synth-lanes
synth-lanes: $(foreach n,$(LANE_TRIALS),$(BUILD)/lanes/$(n)/synth.counts) $(TOP)/synth.counts
	@for n in $(LANE_TRIALS); do \
	    echo "UPDATE_LANES $$n"; cat $(BUILD)/lanes/$$n/synth.counts; done
	@echo "top"; cat $(TOP)/synth.counts

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------

# Standard-cell power of the final netlists over the workload's idle and
# full-load windows, at the typical corner that sign-off takes for power,
# with the extracted parasitics of both levels. Each window's activity comes
# from its own run of the workload on the netlists. The register files are
# reported apart. Other netlists, bench or SDC can be given on the command
# line.
POWER                   := $(BUILD)/power
POWER_TOP               ?= $(TOP)
POWER_SLICE             ?= $(SLICE)
POWER_BENCH             ?= tb/pmap_tb.sv
POWER_SDC               ?= $(word 1,$(TOP_SDC))
POWER_LIMIT_PCT         := 15
POWER_MIN_ANNOTATED_PCT := 95

$(POWER)/files.f: $(RESET_X_CELLS) models/fakeregfile_128x64.sv $(POWER_SLICE)/final.v $(POWER_TOP)/final.v \
    rtl/pmap_pkg.sv tb/pmap_model.sv $(POWER_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

$(eval $(call power_activity,$(POWER)))

# Rewritten only when the windows change, so that the activity runs are not
# repeated for a new script alone
$(POWER)/windows.txt: $(POWER)/workload.log scripts/idle_power.py
	@python3 scripts/idle_power.py windows $< $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(POWER)/%.pins.saif: $(POWER)/%.nets.saif $(POWER_TOP)/final.v $(POWER_SLICE)/final.v scripts/saif_pins.py
	@python3 scripts/saif_pins.py --netlist $(POWER_TOP)/final.v --netlist $(POWER_SLICE)/final.v \
	    --top pmap --scope pmap_tb/dut $< $@ > $(POWER)/$*.pins.log || { cat $(POWER)/$*.pins.log; exit 1; }

POWER_CHECK = python3 scripts/idle_power.py check --windows $(POWER)/windows.txt --folder $(POWER) \
    --limit-pct $(POWER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT)

$(POWER)/idle_power.log: $(POWER)/windows.txt $(POWER)/full.figures $(POWER)/idle.figures scripts/idle_power.py
	@$(POWER_CHECK) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Two faulty inputs that the check must refuse: the idle window moved onto
# the last of the traffic, and the bench's figures with the full-load and
# idle windows swapped.
$(POWER)/swapped.log: $(POWER)/workload.log
	@sed 's/^FIGURE full_/FIGURE swap_/; s/^FIGURE idle_/FIGURE full_/; s/^FIGURE swap_/FIGURE idle_/' $< > $@

$(POWER)/idle_power_fault.ok: $(POWER)/windows.txt $(POWER)/full.figures $(POWER)/traffic.figures \
    $(POWER)/swapped.log
	@rm -f $@
	@! $(POWER_CHECK) --idle traffic > $(POWER)/traffic.log
	@cat $(POWER)/traffic.log
	@grep -q '^FAIL idle_power: idle .* of full load' $(POWER)/traffic.log
	@! python3 scripts/idle_power.py windows $(POWER)/swapped.log $(POWER)/swapped.txt > $(POWER)/swapped.check.log
	@cat $(POWER)/swapped.check.log
	@grep -q '^FAIL idle_power: idle window .* starts before' $(POWER)/swapped.check.log
	@touch $@

.PHONY: idle-power idle-power-fault
idle-power: $(POWER)/idle_power.log
idle-power-fault: $(POWER)/idle_power_fault.ok

# --------------------------------------------------------------------------
# Flat timing and clock reports
# --------------------------------------------------------------------------

# Both levels' final netlists and extracted parasitics timed as one design,
# the slice's SPEF read onto each of its eight instances, in a session of
# its own for each mode and corner. Each session reads the revision's
# hand-off SDC of that mode and corner, so the port paths are timed with
# the plain delays that the chip is given. The clock reports read each
# level's final database and SPEF. Another build's final files can be
# given on the command line, with FLAT_BUILD for the folder of the results
# and FLAT_HANDOFF for the hand-off SDC. The hand-off rules build that SDC
# when FLAT_HANDOFF is their own folder (HANDOFF_BUILD/handoff).
FINAL_TOP    ?= $(TOP)
FINAL_SLICE  ?= $(SLICE)
FLAT_BUILD   ?= $(BUILD)
FLAT_HANDOFF ?= $(FLAT_BUILD)/handoff
FLAT         := $(FLAT_BUILD)/flat_timing
CLOCKS       := $(FLAT_BUILD)/clock_report
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

flat_sdc = $(FLAT_HANDOFF)/pmap_$(1)_$(2).sdc

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_run, \
    $(FLAT)/flat_$(mode)_$(corner).figures,$(mode),$(corner),$(call flat_sdc,$(mode),$(corner)), \
    $(FINAL_SLICE)/final.spef,PASS))))

# Faulty inputs that flat timing must refuse: the core period cut to 700 ps,
# the top's SPEF given for the slices, the slice's SPEF cut after its first
# net, the project's SDC in place of the hand-off one, and one output delay
# of plot_tvalid raised to 900 ps, above the period
$(FLAT)/fault/period.sdc: $(call flat_sdc,func,SS)
	@mkdir -p $(@D)
	@sed 's/^\(create_clock -name core_clk -period\) 833\.0000 /\1 700.0000 /' $< > $@
	@! cmp -s $< $@

$(FLAT)/fault/output.sdc: $(call flat_sdc,func,SS)
	@mkdir -p $(@D)
	@sed 's/^set_output_delay -\?[0-9.]* \(.* -max \[get_ports {plot_tvalid}\]\)$$/set_output_delay 900.0000 \1/' $< > $@
	@! cmp -s $< $@

$(FLAT)/fault/one_net.spef: $(FINAL_SLICE)/final.spef
	@mkdir -p $(@D)
	@awk '{ print } /^\*END/ { exit }' $< > $@

$(eval $(call flat_timing_run,$(FLAT)/fault/period.ok,func,SS,$(FLAT)/fault/period.sdc, \
    $(FINAL_SLICE)/final.spef,FAIL,FAIL flat_func_SS: register setup))
$(eval $(call flat_timing_run,$(FLAT)/fault/level.ok,func,SS,$(call flat_sdc,func,SS), \
    $(FINAL_TOP)/final.spef,FAIL,holds the SPEF of pmap instead of pmap_slice))
$(eval $(call flat_timing_run,$(FLAT)/fault/one_net.ok,func,SS,$(call flat_sdc,func,SS), \
    $(FLAT)/fault/one_net.spef,FAIL,loaded drivers without parasitics))
$(eval $(call flat_timing_run,$(FLAT)/fault/project_sdc.ok,func,SS,constraints/pmap_func.sdc, \
    $(FINAL_SLICE)/final.spef,FAIL,sources another file))
$(eval $(call flat_timing_run,$(FLAT)/fault/output.ok,func,SS,$(FLAT)/fault/output.sdc, \
    $(FINAL_SLICE)/final.spef,FAIL,FAIL flat_func_SS: output setup))

FLAT_FIGURES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(mode)_$(corner).figures))
FLAT_FAULTS  := $(foreach fault,period level one_net project_sdc output,$(FLAT)/fault/$(fault).ok)

.PHONY: flat-timing flat-timing-fault
flat-timing: $(FLAT_FIGURES)
	@awk '$$1 ~ /^(setup|hold)_wns_ps$$|^(register|input|output)_(setup|hold)_wns_ps$$|_slices_|^facing_balance_ps$$/ \
	    { print FILENAME ": " $$0 }' $^

flat-timing-fault: $(FLAT_FAULTS)

# Slice clock report at one corner: bank branch against the register tree,
# insertion delay and skew at the registers
# $(1) corner, $(2) SPEF, $(3) report folder
define slice_clock_report
$(3)/clock_$(1).figures: private export SLOW_LIBS = $$(call corner_libs,$(1))
$(3)/clock_$(1).figures: $(FINAL_SLICE)/final.odb $(2) flow/pmap_slice/clock_report.tcl \
        scripts/parasitics.tcl $(word 1,$(SLICE_SDC))
	@mkdir -p $$(@D)
	@echo "clock report of pmap_slice at $(1)"
	@CLOCK_DB=$(FINAL_SLICE)/final.odb CLOCK_SPEF=$(2) CLOCK_SDC=$(word 1,$(SLICE_SDC)) CLOCK_CORNER=$(1) \
	CLOCK_REPORT=$$(@D)/clock_$(1).rpt CLOCK_FIGURES=$$@ \
	$$(LAYOUT) flow/pmap_slice/clock_report.tcl > $$(@D)/clock_$(1).log 2>&1 \
	    || { grep -E '^Error' $$(@D)/clock_$(1).log || tail -20 $$(@D)/clock_$(1).log; exit 1; }
	@cat $$(@D)/clock_$(1).rpt
endef

# Top clock report at one corner, with the slices as their views
# $(1) corner, $(2) SPEF, $(3) report folder
define top_clock_report
$(3)/clock_$(1).figures: private export MACRO_LEFS = $(FINAL_SLICE)/views/pmap_slice.lef
$(3)/clock_$(1).figures: private export SLOW_LIBS = $$(call corner_libs,$(1)) $(FINAL_SLICE)/views/pmap_slice_$(1).lib
$(3)/clock_$(1).figures: $(FINAL_TOP)/final.odb $(2) flow/pmap/clock_report.tcl flow/pmap/clock_arrival.tcl \
        scripts/parasitics.tcl constraints/pmap_func.sdc $(FINAL_SLICE)/views/pmap_slice_$(1).lib
	@mkdir -p $$(@D)
	@echo "clock report of pmap at $(1)"
	@CLOCK_DB=$(FINAL_TOP)/final.odb CLOCK_SPEF=$(2) CLOCK_SDC=constraints/pmap_func.sdc CLOCK_CORNER=$(1) \
	CLOCK_REPORT=$$(@D)/clock_$(1).rpt CLOCK_FIGURES=$$@ \
	$$(LAYOUT) flow/pmap/clock_report.tcl > $$(@D)/clock_$(1).log 2>&1 \
	    || { grep -E '^Error' $$(@D)/clock_$(1).log || tail -20 $$(@D)/clock_$(1).log; exit 1; }
	@cat $$(@D)/clock_$(1).rpt
endef

$(foreach corner,$(FLAT_CORNERS), \
    $(eval $(call slice_clock_report,$(corner),$(FINAL_SLICE)/final.spef,$(CLOCKS)/pmap_slice)) \
    $(eval $(call top_clock_report,$(corner),$(FINAL_TOP)/final.spef,$(CLOCKS)/pmap)))

# Each report must refuse a slice SPEF cut after its first net and a SPEF
# of the other level.
$(CLOCKS)/fault/clock.ok: $(FINAL_SLICE)/final.odb $(FINAL_TOP)/final.odb $(FLAT)/fault/one_net.spef \
        $(FINAL_SLICE)/final.spef $(FINAL_SLICE)/views/pmap_slice_SS.lib flow/pmap_slice/clock_report.tcl \
        flow/pmap/clock_report.tcl scripts/parasitics.tcl
	@rm -f $@
	@mkdir -p $(@D)
	@! CLOCK_DB=$(FINAL_SLICE)/final.odb CLOCK_SPEF=$(FLAT)/fault/one_net.spef \
	CLOCK_SDC=$(word 1,$(SLICE_SDC)) CLOCK_CORNER=SS CLOCK_REPORT=$(@D)/slice.rpt CLOCK_FIGURES=$(@D)/slice.figures \
	$(LAYOUT) flow/pmap_slice/clock_report.tcl > $(@D)/slice.log 2>&1
	@grep 'loaded drivers without parasitics' $(@D)/slice.log
	@! MACRO_LEFS=$(FINAL_SLICE)/views/pmap_slice.lef \
	SLOW_LIBS='$(call corner_libs,SS) $(FINAL_SLICE)/views/pmap_slice_SS.lib' \
	CLOCK_DB=$(FINAL_TOP)/final.odb CLOCK_SPEF=$(FINAL_SLICE)/final.spef \
	CLOCK_SDC=constraints/pmap_func.sdc CLOCK_CORNER=SS CLOCK_REPORT=$(@D)/top.rpt CLOCK_FIGURES=$(@D)/top.figures \
	$(LAYOUT) flow/pmap/clock_report.tcl > $(@D)/top.log 2>&1
	@grep 'holds the SPEF of pmap_slice instead of pmap' $(@D)/top.log
	@touch $@

.PHONY: clock-report-slice clock-report-top clock-report-fault
clock-report-slice: $(foreach corner,$(FLAT_CORNERS),$(CLOCKS)/pmap_slice/clock_$(corner).figures)
clock-report-top: $(foreach corner,$(FLAT_CORNERS),$(CLOCKS)/pmap/clock_$(corner).figures)
clock-report-fault: $(CLOCKS)/fault/clock.ok

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Every level of a revision from its sources to GDS with the project's own
# checks and the idle power check, then the sign-off command on the slice
# and on the top, which needs the slice's run. The sign-off runs go ahead
# whatever the own checks and the first run give, and the target fails if
# any of them fails.
# The release bars by default: nothing may stand open, the release-only
# faults run and the figures are compared with runs/signoff.csv, which a
# release run may not write. SIGNOFF_BARS= gives a working run that
# renews the record.
SIGNOFF_BARS   ?= --release
SIGNOFF_RECORD := $(if $(filter --release,$(SIGNOFF_BARS)),,--record)
SIGNOFF_TOP    := pmap
SIGNOFF_CHECKS := ci idle-power flat-timing clock-report-slice clock-report-top handoff cross-hold-top

.PHONY: signoff signoff-revision
signoff-revision:
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	for level in pmap_slice $(SIGNOFF_TOP); do \
	  lock=""; if [ $$level != pmap_slice ]; then lock="flock build/signoff.lock"; fi; \
	  $$lock signoff run signoff/$$level.toml -D revision=$(REVISION) -j $(THREADS) \
	      $(SIGNOFF_RECORD) $(SIGNOFF_BARS) || status=1; \
	done; \
	exit $$status

# Both revisions side by side, each line marked with its revision. The
# sign-off command's top runs take turns on a lock, since a top's run takes
# much of the machine's memory.
signoff:
	@mkdir -p build
	@status=0; \
	$(MAKE) --no-print-directory REVISION=base signoff-revision 2>&1 | sed -u 's/^/base  /' & base=$$!; \
	$(MAKE) --no-print-directory REVISION=strip signoff-revision 2>&1 | sed -u 's/^/strip /' & strip=$$!; \
	wait $$base || status=1; \
	wait $$strip || status=1; \
	$(MAKE) --no-print-directory pins-moved || status=1; \
	exit $$status

# The strip revision as far as CI takes it: the slice through routing and
# its views, the top through placement, the checks of both placed levels
# and their early sign-off
.PHONY: ci-strip
ci-strip: $(SLICE)/route.ok $(SLICE)/check.log $(SLICE)/slack.ok $(SLICE)/early.ok \
    $(TOP)/check.log $(TOP)/slack.ok $(TOP)/early.ok

# --------------------------------------------------------------------------
# Spare cell lists
# --------------------------------------------------------------------------

# The spare cells of each level's final database with their places, for a
# later metal-only change. The lists are committed under doc/, so they are
# rewritten only on request.
.PHONY: spare-lists
spare-lists: $(SLICE)/final.odb $(TOP)/final.odb scripts/spare_list.tcl
	@SPARE_DB=$(SLICE)/final.odb SPARE_LEVEL=pmap_slice SPARE_LIST=doc/spares_$(REVISION)_pmap_slice.csv \
	$(LAYOUT) scripts/spare_list.tcl > $(SLICE)/spare_list.log 2>&1 || { tail -5 $(SLICE)/spare_list.log; exit 1; }
	@SPARE_DB=$(TOP)/final.odb SPARE_LEVEL=pmap SPARE_LIST=doc/spares_$(REVISION)_pmap.csv \
	MACRO_LEFS=$(PMAP_SLICE_LEF) $(LAYOUT) scripts/spare_list.tcl > $(TOP)/spare_list.log 2>&1 \
	    || { tail -5 $(TOP)/spare_list.log; exit 1; }
	@tail -n 1 $(SLICE)/spare_list.log $(TOP)/spare_list.log

# A map of the groups of both levels from the lists and the final DEFs
.PHONY: spare-picture
spare-picture: doc/images/spares_$(REVISION).svg
doc/images/spares_$(REVISION).svg: doc/spares_$(REVISION)_pmap.csv doc/spares_$(REVISION)_pmap_slice.csv \
        $(TOP)/final.def $(SLICE)/final.def scripts/spare_picture.py
	@python3 scripts/spare_picture.py --top-def $(TOP)/final.def --slice-def $(SLICE)/final.def \
	    --top-spares doc/spares_$(REVISION)_pmap.csv --slice-spares doc/spares_$(REVISION)_pmap_slice.csv \
	    --title "Spare groups, $(REVISION) revision" --output $@

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

-include flow/handoff.mk

# --------------------------------------------------------------------------
# Mutant proofs
# --------------------------------------------------------------------------

# Mutated copies of the RTL proved equal or unequal to it at the ports,
# for the survivors of the sign-off command's mutants check. Outside CI.
-include tests/mutants/mutants.mk

# --------------------------------------------------------------------------
# Housekeeping
# --------------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)/pmap_slice $(BUILD)/pmap $(BUILD)/lanes $(BUILD)/signoff $(BUILD)/strip
