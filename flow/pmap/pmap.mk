# ==========================================================================
# pmap.mk  Top level layout stages
# ==========================================================================

# Included by the Makefile ahead of its own rules, so every path used in a
# target or prerequisite is defined here.
PMAP_BUILD     := $(BUILD)/pmap
PMAP_SDC       := constraints/pmap_func.sdc constraints/pmap_shift.sdc
PMAP_SLICE_LEF ?= $(BUILD)/pmap_slice/views/pmap_slice.lef
PMAP_SLICE_LIB ?= $(BUILD)/pmap_slice/views/pmap_slice_SS.lib
PMAP_SLICE_GDS ?= $(BUILD)/pmap_slice/final.gds
PMAP_CELL_GDS   = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The slice view of one corner (SS, TT or FF)
pmap_slice_view = $(dir $(PMAP_SLICE_LIB))pmap_slice_$(1).lib

# The slices enter the top as their abstract and slow-corner view. The
# settings are private, so that the slice build that they may start keeps
# its own.
define pmap_views
$(1): private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(1): private export SLOW_LIBS = $$(call corner_libs,SS) $(PMAP_SLICE_LIB)
endef

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# $(1) stage, $(2) file of the previous stage, $(3) further inputs
define pmap_stage
$(PMAP_BUILD)/$(1).stamp: $(2) $(PMAP_SLICE_LEF) $(PMAP_SLICE_LIB) $(3) FORCE
	$$(call stamp,$(2) $(PMAP_SLICE_LEF) $(PMAP_SLICE_LIB) $(3) flow/pmap/$(1).tcl $$(FLOW_COMMON) $(PMAP_SDC) tools/tools.mk,$(REVISION) $(STRIP_ROWS) $(STRIP_SPINE_ROWS))

$(call pmap_views,$(PMAP_BUILD)/$(1).odb)
$(PMAP_BUILD)/$(1).odb: $(PMAP_BUILD)/$(1).stamp
	@echo "$(1) of pmap"
	@RESULTS=$(PMAP_BUILD) REPORTS=$(PMAP_BUILD)/reports \
	FUNC_SDC=$(word 1,$(PMAP_SDC)) SHIFT_SDC=$(word 2,$(PMAP_SDC)) \
	$$(LAYOUT) flow/pmap/$(1).tcl > $(PMAP_BUILD)/$(1).log 2>&1 || { tail -30 $(PMAP_BUILD)/$(1).log; exit 1; }

$(PMAP_BUILD)/$(1).def: $(PMAP_BUILD)/$(1).odb
endef

$(eval $(call pmap_stage,floorplan,$(PMAP_BUILD)/synth.v))
$(eval $(call pmap_stage,scan_swap,$(PMAP_BUILD)/floorplan.def))
$(eval $(call pmap_stage,pdn,$(PMAP_BUILD)/scan_swap.def))
$(eval $(call pmap_stage,place,$(PMAP_BUILD)/pdn.def))
$(eval $(call pmap_stage,cts,$(PMAP_BUILD)/place.def,flow/pmap/clock_arrival.tcl $(call pmap_slice_view,FF)))

$(eval $(call pmap_stage,global_route,$(PMAP_BUILD)/cts.def,$(call pmap_slice_view,FF)))
$(eval $(call pmap_stage,route,$(PMAP_BUILD)/cts.def,$(call pmap_slice_view,FF)))
$(eval $(call pmap_stage,eco,$(PMAP_BUILD)/route.def,$(call pmap_slice_view,FF)))
$(eval $(call pmap_stage,eco_shift,$(PMAP_BUILD)/eco.def,$(call pmap_slice_view,FF) flow/pmap/eco.tcl tools/shift_hold_repair.tcl))
$(eval $(call pmap_stage,final,$(PMAP_BUILD)/eco_shift.def,$(call pmap_slice_view,FF)))

# The clock tree, route and ECO stages repair hold at the fast corner, and
# the global route and final stages report it, so all five load that corner.
$(PMAP_BUILD)/cts.odb $(PMAP_BUILD)/global_route.odb $(PMAP_BUILD)/route.odb $(PMAP_BUILD)/eco.odb $(PMAP_BUILD)/eco_shift.odb \
$(PMAP_BUILD)/final.odb: private export FAST_LIBS = \
    $(call corner_libs,FF) $(call pmap_slice_view,FF)

# The early sign-off reads the slice's views at every corner, which the
# stages before it do not build.
$(PMAP_BUILD)/early.ok: $(foreach corner,SS TT FF,$(dir $(PMAP_SLICE_LIB))pmap_slice_$(corner).lib)

.PHONY: floorplan-top scan-top pdn-top place-top cts-top global-route-top route-top final-top \
        gds-top netlist-top route-check-top
floorplan-top: $(PMAP_BUILD)/floorplan.odb
scan-top: $(PMAP_BUILD)/scan_swap.odb
pdn-top: $(PMAP_BUILD)/pdn.odb
place-top: $(PMAP_BUILD)/place.odb
cts-top: $(PMAP_BUILD)/cts.odb
global-route-top: $(PMAP_BUILD)/global_route.odb
route-top: $(PMAP_BUILD)/route.odb
final-top: $(PMAP_BUILD)/final.odb
gds-top: $(PMAP_BUILD)/final.gds
netlist-top: $(PMAP_BUILD)/final.v
route-check-top: $(PMAP_BUILD)/route.ok

# Final netlist, taps and fillers left out
$(eval $(call pmap_views,$(PMAP_BUILD)/final.v))
$(PMAP_BUILD)/final.v: $(PMAP_BUILD)/final.odb scripts/netlist.tcl
	@NETLIST_DB=$< NETLIST=$@ $(LAYOUT) scripts/netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Routed top against its targets, as for the slice: global-route overflow
# within what the router closes, no router violation, unrouted net or
# antenna violation, setup met at SS and hold at FF
$(PMAP_BUILD)/route.ok: $(PMAP_BUILD)/route.odb $(PMAP_BUILD)/eco.odb $(PMAP_BUILD)/eco_shift.odb $(PMAP_BUILD)/final.odb
	@awk '$$1 == "overflow_after_repair_tracks" && $$2 > 20 { bad = 1 } \
	     $$1 ~ /^(router_violations|unrouted_nets|antenna_violations)$$/ && $$2 != 0 { bad = 1 } \
	     $$1 ~ /^(setup_wns_ps|hold_wns_ps)$$/ && $$2 < 0 { bad = 1 } \
	     { print FILENAME ": " $$0 } END { exit bad }' $(PMAP_BUILD)/route.figures $(PMAP_BUILD)/final.figures \
	    || { echo "FAIL pmap: routed top misses its targets"; exit 1; }
	@grep -E '^(PASS|FAIL) eco' $(PMAP_BUILD)/eco.figures $(PMAP_BUILD)/eco_shift.figures
	@! grep -q '^FAIL' $(PMAP_BUILD)/eco.figures $(PMAP_BUILD)/eco_shift.figures
	@touch $@

# GDS of the top, merged by KLayout from the final DEF, the cells' layouts
# and the slice's GDS. The register file has no layout and stays an empty
# cell inside the slice.
# The platform is set after this file is read, so its paths stand in the
# recipes alone.
$(PMAP_BUILD)/klayout.lyt: $(PMAP_SLICE_LEF)
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(abspath $(PMAP_SLICE_LEF)) --reference-dir $$(realpath $(PMAP_BUILD))

$(PMAP_BUILD)/final.gds: $(PMAP_BUILD)/final.def $(PMAP_BUILD)/klayout.lyt $(PMAP_SLICE_GDS)
	@echo "GDS of pmap"
	@GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=pmap -rd in_def=$< \
	    -rd in_files='$(PMAP_CELL_GDS) $(PMAP_SLICE_GDS)' -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(PMAP_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# --------------------------------------------------------------------------
# Timing after the clock tree
# --------------------------------------------------------------------------

# One session for each stage, mode and corner, with that corner's Liberty
# and slice view as the only ones loaded, and the clock report of each
# corner. Wires are estimated after the clock tree, globally routed in the
# session at the global route, and extracted once routed.
PMAP_TIMING_STAGE  ?= cts
PMAP_TIMING_STAGES := cts global_route route eco eco_shift final
PMAP_MODES         := func shift
PMAP_CORNERS       := SS FF

$(PMAP_BUILD)/final.spef: $(PMAP_BUILD)/final.odb

# $(1) stage, $(2) mode, $(3) corner
define pmap_timing
$(PMAP_BUILD)/timing_$(1)_$(2)_$(3).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(PMAP_BUILD)/timing_$(1)_$(2)_$(3).figures: private export SLOW_LIBS = $$(call corner_libs,$(3)) $(call pmap_slice_view,$(3))
$(PMAP_BUILD)/timing_$(1)_$(2)_$(3).figures: $(PMAP_BUILD)/$(1).odb scripts/stage_timing.tcl \
        flow/pmap/clock_arrival.tcl constraints/pmap_$(2).sdc $(call pmap_slice_view,$(3))
	@echo "timing of pmap at $(1), $(2) mode at $(3)"
	@RESULTS=$(PMAP_BUILD) REPORTS=$(PMAP_BUILD)/reports TIMING_STAGE=$(1) \
	TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SDC=constraints/pmap_$(2).sdc \
	$$(LAYOUT) scripts/stage_timing.tcl > $(PMAP_BUILD)/timing_$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -30 $(PMAP_BUILD)/timing_$(1)_$(2)_$(3).log; exit 1; }
	@cat $$@
endef

$(foreach stage,$(PMAP_TIMING_STAGES),$(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS), \
    $(eval $(call pmap_timing,$(stage),$(mode),$(corner))))))

# Shift-mode hold between the clocks at a routed stage, at one corner, with
# the shift SDC less its two clock-to-clock hold exceptions: the ends timed
# and missed in each direction, as a record of what the capture rule of the
# shift mode leaves untimed. The filter must remove both lines.
$(PMAP_BUILD)/cross_hold.sdc: constraints/pmap_shift.sdc
	@mkdir -p $(@D)
	@grep -v -E '^set_false_path -hold -from \[get_clocks (fabric|core)_clk\] -to \[get_clocks (core|fabric)_clk\]$$' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -eq 2 || { echo "FAIL cross_hold.sdc: two exceptions expected"; exit 1; }

# $(1) stage, $(2) corner
define pmap_cross_hold
$(PMAP_BUILD)/cross_hold_$(1)_$(2).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(PMAP_BUILD)/cross_hold_$(1)_$(2).figures: private export SLOW_LIBS = $$(call corner_libs,$(2)) $(call pmap_slice_view,$(2))
$(PMAP_BUILD)/cross_hold_$(1)_$(2).figures: $(PMAP_BUILD)/$(1).odb scripts/cross_hold.tcl \
        $(PMAP_BUILD)/cross_hold.sdc $(call pmap_slice_view,$(2))
	@echo "shift-mode hold between the clocks of pmap at $(1), $(2)"
	@RESULTS=$(PMAP_BUILD) REPORTS=$(PMAP_BUILD)/reports TIMING_STAGE=$(1) TIMING_CORNER=$(2) \
	TIMING_SDC=$(PMAP_BUILD)/cross_hold.sdc \
	$$(LAYOUT) scripts/cross_hold.tcl > $(PMAP_BUILD)/cross_hold_$(1)_$(2).log 2>&1 \
	    || { tail -30 $(PMAP_BUILD)/cross_hold_$(1)_$(2).log; exit 1; }
	@cat $$@
endef

$(foreach stage,eco final,$(foreach corner,$(PMAP_CORNERS),$(eval $(call pmap_cross_hold,$(stage),$(corner)))))

.PHONY: cross-hold-top
cross-hold-top: $(foreach stage,eco final,$(foreach corner,$(PMAP_CORNERS),$(PMAP_BUILD)/cross_hold_$(stage)_$(corner).figures))

# $(1) corner
define pmap_clock_report
$(PMAP_BUILD)/clock_$(1).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(PMAP_BUILD)/clock_$(1).figures: private export SLOW_LIBS = $$(call corner_libs,$(1)) $(call pmap_slice_view,$(1))
$(PMAP_BUILD)/clock_$(1).figures: $(PMAP_BUILD)/$(PMAP_TIMING_STAGE).odb flow/pmap/clock_report.tcl \
        flow/pmap/clock_arrival.tcl constraints/pmap_func.sdc $(call pmap_slice_view,$(1))
	@echo "clock report of pmap at $(1)"
	@mkdir -p $(PMAP_BUILD)/reports
	@CLOCK_DB=$(PMAP_BUILD)/$(PMAP_TIMING_STAGE).odb CLOCK_SPEF= CLOCK_CORNER=$(1) \
	CLOCK_SDC=constraints/pmap_func.sdc CLOCK_REPORT=$(PMAP_BUILD)/reports/clock_$(1).rpt CLOCK_FIGURES=$$@ \
	$$(LAYOUT) flow/pmap/clock_report.tcl > $(PMAP_BUILD)/clock_$(1).log 2>&1 \
	    || { tail -30 $(PMAP_BUILD)/clock_$(1).log; exit 1; }
	@cat $(PMAP_BUILD)/reports/clock_$(1).rpt
endef

$(foreach corner,$(PMAP_CORNERS),$(eval $(call pmap_clock_report,$(corner))))

# $(1) stage
pmap_timing_figures = $(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS),$(PMAP_BUILD)/timing_$(1)_$(mode)_$(corner).figures))

.PHONY: timing-top timing-global-route-top timing-final-top
timing-top: $(call pmap_timing_figures,cts) $(foreach corner,$(PMAP_CORNERS),$(PMAP_BUILD)/clock_$(corner).figures)
timing-global-route-top: $(call pmap_timing_figures,global_route)
timing-final-top: $(call pmap_timing_figures,final)

# --------------------------------------------------------------------------
# Power sources
# --------------------------------------------------------------------------

# The feed points of the top's grid in each revision, for the sign-off
# configuration. The files are committed, so they are rewritten only on
# request.
.PHONY: power-sources-top
$(eval $(call pmap_views,power-sources-top))
power-sources-top: $(PMAP_BUILD)/pdn.odb
	RESULTS=$(PMAP_BUILD) POWER_SOURCES=flow/pmap/power_sources_$(REVISION).toml \
	$(LAYOUT) flow/pmap/power_sources.tcl > $(PMAP_BUILD)/power_sources.log 2>&1
