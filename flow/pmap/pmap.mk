# ==========================================================================
# pmap.mk  Top level layout stages
# ==========================================================================

# Included by the Makefile ahead of its own rules, so every path used in a
# target or prerequisite is defined here.
PMAP_BUILD     := $(BUILD)/pmap
PMAP_SDC       := constraints/pmap_func.sdc constraints/pmap_shift.sdc
PMAP_SLICE_LEF ?= $(BUILD)/pmap_slice/views/pmap_slice.lef
PMAP_SLICE_LIB ?= $(BUILD)/pmap_slice/views/pmap_slice_SS.lib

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
	$$(call stamp,$(2) $(PMAP_SLICE_LEF) $(PMAP_SLICE_LIB) $(3) flow/pmap/$(1).tcl $$(FLOW_COMMON) $(PMAP_SDC) tools/tools.mk)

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

# The clock tree stage repairs hold at the fast corner and the global route
# reports it, so both load that corner too.
$(PMAP_BUILD)/cts.odb $(PMAP_BUILD)/global_route.odb: private export FAST_LIBS = \
    $(call corner_libs,FF) $(call pmap_slice_view,FF)

# The early sign-off reads the slice's views at every corner, which the
# stages before it do not build.
$(PMAP_BUILD)/early.ok: $(foreach corner,SS TT FF,$(dir $(PMAP_SLICE_LIB))pmap_slice_$(corner).lib)

.PHONY: floorplan-top scan-top pdn-top place-top cts-top global-route-top
floorplan-top: $(PMAP_BUILD)/floorplan.odb
scan-top: $(PMAP_BUILD)/scan_swap.odb
pdn-top: $(PMAP_BUILD)/pdn.odb
place-top: $(PMAP_BUILD)/place.odb
cts-top: $(PMAP_BUILD)/cts.odb
global-route-top: $(PMAP_BUILD)/global_route.odb

# --------------------------------------------------------------------------
# Timing after the clock tree
# --------------------------------------------------------------------------

# One session for each mode and corner, with that corner's Liberty and slice
# view as the only ones loaded, and the clock report of each corner.
PMAP_TIMING_STAGE ?= cts
PMAP_MODES        := func shift
PMAP_CORNERS      := SS FF

# $(1) mode, $(2) corner
define pmap_timing
$(PMAP_BUILD)/timing_$(1)_$(2).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(PMAP_BUILD)/timing_$(1)_$(2).figures: private export SLOW_LIBS = $$(call corner_libs,$(2)) $(call pmap_slice_view,$(2))
$(PMAP_BUILD)/timing_$(1)_$(2).figures: $(PMAP_BUILD)/$(PMAP_TIMING_STAGE).odb flow/pmap/timing.tcl \
        flow/pmap/clock_arrival.tcl constraints/pmap_$(1).sdc $(call pmap_slice_view,$(2))
	@echo "timing of pmap, $(1) mode at $(2)"
	@RESULTS=$(PMAP_BUILD) REPORTS=$(PMAP_BUILD)/reports TIMING_STAGE=$(PMAP_TIMING_STAGE) \
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/pmap_$(1).sdc \
	$$(LAYOUT) flow/pmap/timing.tcl > $(PMAP_BUILD)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -30 $(PMAP_BUILD)/timing_$(1)_$(2).log; exit 1; }
	@cat $$@
endef

$(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS),$(eval $(call pmap_timing,$(mode),$(corner)))))

# $(1) corner
define pmap_clock_report
$(PMAP_BUILD)/clock_$(1).figures: private export MACRO_LEFS = $(PMAP_SLICE_LEF)
$(PMAP_BUILD)/clock_$(1).figures: private export SLOW_LIBS = $$(call corner_libs,$(1)) $(call pmap_slice_view,$(1))
$(PMAP_BUILD)/clock_$(1).figures: $(PMAP_BUILD)/$(PMAP_TIMING_STAGE).odb flow/pmap/clock_report.tcl \
        flow/pmap/clock_arrival.tcl constraints/pmap_func.sdc $(call pmap_slice_view,$(1))
	@echo "clock report of pmap at $(1)"
	@RESULTS=$(PMAP_BUILD) REPORTS=$(PMAP_BUILD)/reports TIMING_STAGE=$(PMAP_TIMING_STAGE) \
	TIMING_CORNER=$(1) TIMING_SDC=constraints/pmap_func.sdc \
	$$(LAYOUT) flow/pmap/clock_report.tcl > $(PMAP_BUILD)/clock_$(1).log 2>&1 \
	    || { tail -30 $(PMAP_BUILD)/clock_$(1).log; exit 1; }
	@cat $(PMAP_BUILD)/reports/clock_$(1).rpt
endef

$(foreach corner,$(PMAP_CORNERS),$(eval $(call pmap_clock_report,$(corner))))

.PHONY: timing-top
timing-top: $(foreach mode,$(PMAP_MODES),$(foreach corner,$(PMAP_CORNERS),$(PMAP_BUILD)/timing_$(mode)_$(corner).figures)) \
            $(foreach corner,$(PMAP_CORNERS),$(PMAP_BUILD)/clock_$(corner).figures)

# --------------------------------------------------------------------------
# Power sources
# --------------------------------------------------------------------------

# The feed points of the top's grid, for the sign-off configuration. The
# file is committed, so it is rewritten only on request.
.PHONY: power-sources-top
$(eval $(call pmap_views,power-sources-top))
power-sources-top: $(PMAP_BUILD)/pdn.odb
	RESULTS=$(PMAP_BUILD) POWER_SOURCES=flow/pmap/power_sources.toml \
	$(LAYOUT) flow/pmap/power_sources.tcl > $(PMAP_BUILD)/power_sources.log 2>&1

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Cells are drawn only where they span a few pixels, so the picture is taken
# at 0.18 um a pixel and scaled down to 800 pixels across.
$(eval $(call pmap_views,doc/images/pmap_layout.png))
doc/images/pmap_layout.png: $(PMAP_BUILD)/place.def flow/pmap/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_PNG=$(PMAP_BUILD)/place_full.png PICTURE_RESOLUTION=0.18 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pmap/picture.tcl > $(PMAP_BUILD)/picture.log 2>&1
	convert $(PMAP_BUILD)/place_full.png -resize 800x $@
