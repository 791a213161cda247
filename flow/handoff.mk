# ==========================================================================
# handoff.mk  Hand-off views of the block and pins moved
# ==========================================================================

# Included at the end of the Makefile. The views of one revision are made
# from the final databases in its build folder, which holds the two level
# folders pmap/ and pmap_slice/.
HANDOFF_BUILD   ?= $(BUILD)
HANDOFF         := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_TOP     := $(HANDOFF_BUILD)/pmap
HANDOFF_SLICE   := $(HANDOFF_BUILD)/pmap_slice
HANDOFF_CORNERS := SS TT FF

# --------------------------------------------------------------------------
# Copies
# --------------------------------------------------------------------------

# The top's GDS already holds the slice's, which the read-back confirms.
$(HANDOFF)/pmap.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/pmap.v: $(HANDOFF_TOP)/final.v
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/pmap_slice.v: $(HANDOFF_SLICE)/final.v
	@mkdir -p $(@D)
	@cp $< $@

# The kit has one set of extraction rules, so one SPEF of each level serves
# every corner.
$(HANDOFF)/pmap.spef: $(HANDOFF_TOP)/final.spef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/pmap_slice.spef: $(HANDOFF_SLICE)/final.spef
	@mkdir -p $(@D)
	@cp $< $@

# --------------------------------------------------------------------------
# Pin placement
# --------------------------------------------------------------------------

# Any revision's table, so that the pins moved between two can be compared
%/handoff/pmap_pins.csv: %/pmap/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	@python3 scripts/pin_table.py $< $@.new
	@mv $@.new $@

# --------------------------------------------------------------------------
# LEF and Liberty
# --------------------------------------------------------------------------

# Each mode has its own work folder: func for the functional mode, shift
# for the scan shift mode.
HANDOFF_MODES := func shift

handoff_model_func   = $(HANDOFF)/pmap_$(1).lib
handoff_model_shift  = $(HANDOFF)/pmap_shift_$(1).lib
handoff_slice_func   = $(HANDOFF_SLICE)/views/pmap_slice_$(1).lib
handoff_slice_shift  = $(HANDOFF_WORK)/shift/pmap_slice_$(1).lib

# The models' SDC has no set_driving_cell, which would add the driver's
# delay to every arc.
define without_driving_cell
	@mkdir -p $(@D)
	@grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@
endef

$(HANDOFF_WORK)/shift/slice.sdc: constraints/pmap_slice_shift.sdc
	$(without_driving_cell)

# The slice's flow writes functional views only, so the shift models take
# shift-mode views of the slice written here, one session a corner.
$(HANDOFF_WORK)/shift/pmap_slice_%.lib: $(HANDOFF_SLICE)/final.odb $(HANDOFF_SLICE)/final.spef \
        $(HANDOFF_WORK)/shift/slice.sdc flow/common/views.tcl
	@echo "shift-mode view of pmap_slice at $*"
	@VIEW_DB=$(HANDOFF_SLICE)/final.odb VIEW_SPEF=$(HANDOFF_SLICE)/final.spef \
	VIEW_SDC=$(HANDOFF_WORK)/shift/slice.sdc VIEW_CORNER=$* VIEW_TREE_BUILT=1 \
	VIEW_LIBS='$(call corner_libs,$*)' VIEW_DIR=$(@D) \
	$(LAYOUT) flow/common/views.tcl > $(@D)/slice_views_$*.log 2>&1 \
	    || { tail -20 $(@D)/slice_views_$*.log; exit 1; }
	@test -s $@

$(HANDOFF_WORK)/%/views.stamp: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef \
        $(HANDOFF_SLICE)/views/pmap_slice.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/pmap/handoff.tcl flow/pmap/handoff_sdc.tcl \
	    flow/pmap/handoff_timing.tcl flow/common/platform.tcl scripts/parasitics.tcl \
	    scripts/liberty_derates.py tools/tools.mk)

# Environment of a top session at one corner and mode, with the slices as
# their own view of that corner and mode. FAST_LIBS stays empty, so that the
# session loads that corner alone.
# $(1) corner, $(2) mode
handoff_session = MACRO_LEFS=$(HANDOFF_SLICE)/views/pmap_slice.lef \
	SLOW_LIBS='$(call corner_libs,$(1)) $(call handoff_slice_$(2),$(1))' FAST_LIBS= \
	HANDOFF_DB=$(HANDOFF_TOP)/final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/final.spef \
	HANDOFF_MODE=$(2) HANDOFF_CORNER=$(1)

# The hand-off SDC of each mode and corner is the project's SDC as the timer
# applies it to the routed layout, with the port budgets resolved to plain
# delays from the clock ports, so that it reads without the sign-off helper.
# The model of that corner and mode is written from the same SDC without its
# driving cells. The model writer derates setup and hold arcs but not
# clock-to-output and combinational ones, so the SDC's derates are applied
# to those afterwards. The functional SS session also writes the abstract.
# $(1) corner, $(2) mode
define handoff_views
$(HANDOFF)/pmap_$(2)_$(1).sdc: $(HANDOFF_WORK)/$(2)/views.stamp constraints/pmap_$(2).sdc \
        $(call handoff_slice_$(2),$(1))
	@echo "hand-off SDC of pmap at $(1), $(2) mode"
	@mkdir -p $(HANDOFF_WORK)/$(2)
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=constraints/pmap_$(2).sdc HANDOFF_OUT=$$@ \
	$$(LAYOUT) flow/pmap/handoff_sdc.tcl > $(HANDOFF_WORK)/$(2)/sdc_$(1).log 2>&1 \
	    || { grep -E '^Error' $(HANDOFF_WORK)/$(2)/sdc_$(1).log || tail -20 $(HANDOFF_WORK)/$(2)/sdc_$(1).log; exit 1; }
	@test -s $$@

$(HANDOFF_WORK)/$(2)/view_$(1).sdc: $(HANDOFF)/pmap_$(2)_$(1).sdc
	$$(without_driving_cell)

$(call handoff_model_$(2),$(1)) $(if $(filter SS-func,$(1)-$(2)),$(HANDOFF)/pmap.lef) &: \
        $(HANDOFF_WORK)/$(2)/views.stamp $(HANDOFF_WORK)/$(2)/view_$(1).sdc $(call handoff_slice_$(2),$(1))
	@echo "hand-off views of pmap at $(1), $(2) mode"
	@rm -f $(call handoff_model_$(2),$(1)) $(call handoff_model_$(2),$(1)).new
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=$(HANDOFF_WORK)/$(2)/view_$(1).sdc \
	HANDOFF_LIB=$(call handoff_model_$(2),$(1)).new \
	HANDOFF_LEF=$(if $(filter SS-func,$(1)-$(2)),$(HANDOFF)/pmap.lef) \
	$$(LAYOUT) flow/pmap/handoff.tcl > $(HANDOFF_WORK)/$(2)/views_$(1).log 2>&1 \
	    || { grep -E '^Error' $(HANDOFF_WORK)/$(2)/views_$(1).log || tail -20 $(HANDOFF_WORK)/$(2)/views_$(1).log; exit 1; }
	@python3 scripts/liberty_derates.py $(HANDOFF_WORK)/$(2)/view_$(1).sdc $(call handoff_model_$(2),$(1)).new \
	    >> $(HANDOFF_WORK)/$(2)/views_$(1).log
	@mv $(call handoff_model_$(2),$(1)).new $(call handoff_model_$(2),$(1))

$(HANDOFF_WORK)/$(2)/timing_$(1).tsv: $(HANDOFF)/pmap_$(2)_$(1).sdc $(call handoff_slice_$(2),$(1)) \
        $(HANDOFF_WORK)/$(2)/views.stamp
	@echo "port timing of the hand-off SDC at $(1), $(2) mode"
	@$(call handoff_session,$(1),$(2)) HANDOFF_SDC=$(HANDOFF)/pmap_$(2)_$(1).sdc HANDOFF_TIMING=$$@ \
	$$(LAYOUT) flow/pmap/handoff_timing.tcl > $(HANDOFF_WORK)/$(2)/timing_$(1).log 2>&1 \
	    || { grep -E '^Error' $(HANDOFF_WORK)/$(2)/timing_$(1).log || tail -20 $(HANDOFF_WORK)/$(2)/timing_$(1).log; exit 1; }
	@test -s $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(corner),$(mode)))))

# --------------------------------------------------------------------------
# Read-back
# --------------------------------------------------------------------------

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/pmap_$(mode)_$(corner).sdc))

# The timer's port figures are compared with the models at the two corners
# that sign-off times.
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_TIMING_FILES   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
    $(HANDOFF_WORK)/$(mode)/timing_$(corner).tsv))

HANDOFF_VIEWS := $(HANDOFF)/pmap.gds $(HANDOFF)/pmap.lef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_$(mode),$(corner)))) \
    $(HANDOFF)/pmap.v $(HANDOFF)/pmap_slice.v $(HANDOFF)/pmap.spef $(HANDOFF)/pmap_slice.spef \
    $(HANDOFF_SDC_FILES) $(HANDOFF)/pmap_pins.csv

HANDOFF_CHECK = python3 scripts/handoff_check.py --def $(HANDOFF_TOP)/final.def

HANDOFF_CHECK_ALL = $(HANDOFF_CHECK) --lef $(HANDOFF)/pmap.lef \
    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(call handoff_model_func,$(corner))) \
    $(foreach corner,$(HANDOFF_CORNERS),--liberty-shift $(corner)=$(call handoff_model_shift,$(corner))) \
    --pins $(HANDOFF)/pmap_pins.csv --gds $(HANDOFF)/pmap.gds \
    --spef pmap=$(HANDOFF)/pmap.spef --spef pmap_slice=$(HANDOFF)/pmap_slice.spef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--sdc $(mode):$(corner)=$(HANDOFF)/pmap_$(mode)_$(corner).sdc)) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
        --timing $(mode):$(corner)=$(HANDOFF_WORK)/$(mode)/timing_$(corner).tsv)) \
    --differences $(HANDOFF_WORK)/arcs.tsv

$(HANDOFF_WORK)/check.log: $(HANDOFF_VIEWS) $(HANDOFF_TIMING_FILES) scripts/handoff_check.py scripts/pin_table.py
	@mkdir -p $(@D)
	@$(HANDOFF_CHECK_ALL) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Faulty copies that the read-back must refuse, each with its own line, so
# that a crash never counts as the refusal: the LEF without one signal pin,
# the SS model without one setup arc, the SS model named as the FF one, the
# functional SS model named as the shift one, the pin table with one west pin
# moved, the GDS with the slice cell emptied, the slice's SPEF given for the
# top, the project's functional SDC given as the hand-off one, the shift FF
# model with its scan_en hold arcs 10 ps lower, and port timing from a
# session that had the sign-off helper
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults

$(HANDOFF_FAULTS)/pmap.lef: $(HANDOFF)/pmap.lef scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py lef-pin $< $@

$(HANDOFF_FAULTS)/pmap_SS.lib: $(HANDOFF)/pmap_SS.lib scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py liberty-arc $< $@

$(HANDOFF_FAULTS)/pmap_FF.lib: $(HANDOFF)/pmap_SS.lib scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py liberty-corner --corner FF $< $@

$(HANDOFF_FAULTS)/pmap_shift_SS.lib: $(HANDOFF)/pmap_SS.lib scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py liberty-mode --library pmap_shift_SS $< $@

$(HANDOFF_FAULTS)/pmap_shift_FF.lib: $(HANDOFF)/pmap_shift_FF.lib scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py liberty-hold --pin scan_en --offset -10 $< $@

# Port timing from a session that read the project's SDC, which sources the
# sign-off helper
$(HANDOFF_FAULTS)/timing_helper.tsv: $(HANDOFF_WORK)/shift/views.stamp $(call handoff_slice_shift,FF)
	@mkdir -p $(@D)
	@$(call handoff_session,FF,shift) HANDOFF_SDC=constraints/pmap_shift.sdc HANDOFF_TIMING=$@ \
	$(LAYOUT) flow/pmap/handoff_timing.tcl > $(@D)/timing_helper.log 2>&1 \
	    || { tail -20 $(@D)/timing_helper.log; exit 1; }

$(HANDOFF_FAULTS)/pmap_pins.csv: $(HANDOFF)/pmap_pins.csv scripts/pin_faults.py
	@mkdir -p $(@D)
	@python3 scripts/pin_faults.py west-moved $< $@

$(HANDOFF_FAULTS)/pmap.gds: $(HANDOFF)/pmap.gds scripts/handoff_faults.py
	@mkdir -p $(@D)
	@python3 scripts/handoff_faults.py gds-slice $< $@

# $(1) case, $(2) faulty view, $(3) options of the check, $(4) expected line
define handoff_fault
$(HANDOFF_FAULTS)/$(1).ok: $(2) scripts/handoff_check.py $(HANDOFF_WORK)/check.log
	@rm -f $$@
	@! $(HANDOFF_CHECK) $(3) > $(HANDOFF_FAULTS)/$(1).log
	@grep -m 1 -F '$(4)' $(HANDOFF_FAULTS)/$(1).log
	@touch $$@
endef

$(eval $(call handoff_fault,lef,$(HANDOFF_FAULTS)/pmap.lef, \
    --lef $(HANDOFF_FAULTS)/pmap.lef,is missing from the LEF))
$(eval $(call handoff_fault,liberty,$(HANDOFF_FAULTS)/pmap_SS.lib, \
    --liberty SS=$(HANDOFF_FAULTS)/pmap_SS.lib,setup arc to))
$(eval $(call handoff_fault,corner,$(HANDOFF_FAULTS)/pmap_FF.lib, \
    --liberty SS=$(HANDOFF)/pmap_SS.lib --liberty FF=$(HANDOFF_FAULTS)/pmap_FF.lib,not below))
$(eval $(call handoff_fault,mode,$(HANDOFF_FAULTS)/pmap_shift_SS.lib, \
    --liberty-shift SS=$(HANDOFF_FAULTS)/pmap_shift_SS.lib,scan_en has arcs none))
$(eval $(call handoff_fault,pins,$(HANDOFF_FAULTS)/pmap_pins.csv, \
    --pins $(HANDOFF_FAULTS)/pmap_pins.csv,the DEF gives))
$(eval $(call handoff_fault,gds,$(HANDOFF_FAULTS)/pmap.gds, \
    --gds $(HANDOFF_FAULTS)/pmap.gds,the slice layout was not merged))
$(eval $(call handoff_fault,spef,$(HANDOFF)/pmap_slice.spef, \
    --spef pmap=$(HANDOFF)/pmap_slice.spef,holds the SPEF of pmap_slice instead of pmap))

$(eval $(call handoff_fault,sdc,constraints/pmap_func.sdc, \
    --sdc func:SS=constraints/pmap_func.sdc,sources /opt/signoff/sdc.tcl))
$(eval $(call handoff_fault,arcs,$(HANDOFF_FAULTS)/pmap_shift_FF.lib, \
    --liberty-shift FF=$(HANDOFF_FAULTS)/pmap_shift_FF.lib --sdc shift:FF=$(HANDOFF)/pmap_shift_FF.sdc \
    --timing shift:FF=$(HANDOFF_WORK)/shift/timing_FF.tsv,scan_en hold arc to core_clk))

$(eval $(call handoff_fault,helper,$(HANDOFF_FAULTS)/timing_helper.tsv, \
    --liberty-shift FF=$(HANDOFF)/pmap_shift_FF.lib --sdc shift:FF=$(HANDOFF)/pmap_shift_FF.sdc \
    --timing shift:FF=$(HANDOFF_FAULTS)/timing_helper.tsv,the timer session had the sign-off helper))

HANDOFF_FAULT_CASES := lef liberty corner mode pins gds spef sdc arcs helper

# --------------------------------------------------------------------------
# Hand-off folder
# --------------------------------------------------------------------------

define HANDOFF_README
PMAP hand-off views

Generated by make handoff (flow/handoff.mk) at commit $(shell git rev-parse --short HEAD)
from the final databases in $(realpath $(HANDOFF_TOP)) and
$(realpath $(HANDOFF_SLICE)).

  pmap.gds                  Layout of the block with the eight slices merged in
  pmap.lef                  Abstract: signal pins, VDD and VSS as the M7 straps,
                            obstructions on M1 to M7
  pmap_SS.lib, _TT, _FF     Timing models of the ports, functional mode, one corner each
  pmap_shift_SS.lib, _TT, _FF
                            Timing models of the ports, scan shift mode, one corner each
  pmap.v, pmap_slice.v      Routed netlists of the top and of the slice
  pmap.spef, pmap_slice.spef
                            Extracted parasitics of each level, for every corner
  pmap_func_SS.sdc, _TT, _FF
                            Constraints of the functional mode, one corner each
  pmap_shift_SS.sdc, _TT, _FF
                            Constraints of the scan shift mode, one corner each
  pmap_pins.csv             Signal pins: name, edge, layer, x, y, width, height in um,
                            x and y at the lower left corner

ESTIMATES. The register file fakeregfile_128x64 has a typical timing view only.
The slice views that the Liberty models include use it at every corner, so every
figure of the six models is an estimate.

The register file has no layout in the kit and stays an empty cell in pmap.gds.
The kit has one set of extraction rules, so each level has one SPEF for all three
corners. The SDC files are plain SDC written by the timer from the project's
constraints on the routed layout at each corner. Their port delays count from
the clock's edge at its port and include the clock arrival at the reference
register, early for input -min and output -max and late otherwise, as listed
in the first lines of each. The Liberty models leave out the SDC's
exceptions with -to (the crossing bounds between the two clocks), which lie inside
the block. In the shift models this also drops the bound of one shift period on
scan_en into the fabric domain, so its arcs to fabric_clk are timed against that
clock's own edge at the same period.

Each model is written from the hand-off SDC of its mode and corner without
set_driving_cell, so its arcs count from the pins. Every arc carries the SDC's
derates (the clock-to-output and combinational delays through
scripts/liberty_derates.py, as each model's first lines say) and none carries
clock uncertainty, which the chip applies. The read-back compares every setup,
hold, clock-to-output and combinational arc at SS and FF, read at the ports'
slews and loads, with the timer's own paths on the hand-off SDC, within 3 ps.

In the shift models the slices enter as shift-mode views written from the
slice's final database and SPEF with the slice's shift SDC. In shift mode
scan_mode, core_rst_n and fabric_rst_n have no arc (each is held at 1, the
resets inactive while shifting), scan_en has setup and hold arcs to both
clocks, and every scan_out has a clock-to-output arc.

Read-back of each view against the final DEF (scripts/handoff_check.py):
endef

$(HANDOFF)/README.txt: export HANDOFF_README_TEXT = $(HANDOFF_README)
$(HANDOFF)/README.txt: $(HANDOFF_WORK)/check.log $(foreach fault,$(HANDOFF_FAULT_CASES),$(HANDOFF_FAULTS)/$(fault).ok) \
        flow/handoff.mk
	@printf '%s\n' "$$HANDOFF_README_TEXT" > $@.new
	@sed 's/^/  /' $(HANDOFF_WORK)/check.log >> $@.new
	@printf '\nFaulty copies refused: %s\n' '$(HANDOFF_FAULT_CASES)' >> $@.new
	@mv $@.new $@
	@echo "hand-off views in $(HANDOFF)"

.PHONY: handoff
handoff: $(HANDOFF)/README.txt

# --------------------------------------------------------------------------
# Pins moved between revisions
# --------------------------------------------------------------------------

# The strip revision against the base, once both are built: west, south
# and east pins in place, north pins down by the die's height difference and
# in order. The check must also refuse two faulty copies of the strip table,
# one with a west pin moved and one with two north pins swapped.
HANDOFF_BASE_BUILD  ?= build
HANDOFF_STRIP_BUILD ?= build/strip
PINS_MOVED          := build/pins_moved

# $(1) folder, $(2) base table, $(3) strip table
define pins_moved_run
$(1)/west_moved.csv: $(3) scripts/pin_faults.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_faults.py west-moved $$< $$@

$(1)/north_swapped.csv: $(3) scripts/pin_faults.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_faults.py north-swapped $$< $$@

$(1)/pins_moved.ok: $(2) $(3) $(1)/west_moved.csv $(1)/north_swapped.csv scripts/pins_moved.py
	@rm -f $$@
	@python3 scripts/pins_moved.py $(2) $(3) | tee $(1)/pins_moved.log
	@! python3 scripts/pins_moved.py $(2) $(1)/west_moved.csv > $(1)/west_moved.log
	@grep -E '^FAIL pins_moved: .* \(west\) moved from' $(1)/west_moved.log
	@! python3 scripts/pins_moved.py $(2) $(1)/north_swapped.csv > $(1)/north_swapped.log
	@grep -E '^FAIL pins_moved: north order changed' $(1)/north_swapped.log
	@touch $$@
endef

$(eval $(call pins_moved_run,$(PINS_MOVED)/strip,$(HANDOFF_BASE_BUILD)/handoff/pmap_pins.csv, \
    $(HANDOFF_STRIP_BUILD)/handoff/pmap_pins.csv))

# The pins are placed with the floorplan, so CI compares the placed tops of
# both revisions.
%/pmap/place_pins.csv: %/pmap/place.def scripts/pin_table.py
	@python3 scripts/pin_table.py $< $@.new
	@mv $@.new $@

$(eval $(call pins_moved_run,$(PINS_MOVED)/placed,$(HANDOFF_BASE_BUILD)/pmap/place_pins.csv, \
    $(HANDOFF_STRIP_BUILD)/pmap/place_pins.csv))

# Until the strip revision is built, a strip-like copy of the base table
# stands in for it, with the north edge and pins lowered by the rows that
# each slice and the spine give up, at 0.27 um a row.
PINS_TRIAL_STRIP := $(shell awk 'BEGIN { printf "%.2f", (2 * $(STRIP_ROWS) + $(STRIP_SPINE_ROWS)) * 0.27 }')

$(PINS_MOVED)/trial/strip_pins.csv: $(HANDOFF_BASE_BUILD)/handoff/pmap_pins.csv scripts/pin_faults.py
	@mkdir -p $(@D)
	@python3 scripts/pin_faults.py strip --strip $(PINS_TRIAL_STRIP) $< $@

$(eval $(call pins_moved_run,$(PINS_MOVED)/trial,$(HANDOFF_BASE_BUILD)/handoff/pmap_pins.csv, \
    $(PINS_MOVED)/trial/strip_pins.csv))

.PHONY: pins-moved pins-moved-placed pins-moved-trial
pins-moved: $(PINS_MOVED)/strip/pins_moved.ok
pins-moved-placed: $(PINS_MOVED)/placed/pins_moved.ok
pins-moved-trial: $(PINS_MOVED)/trial/pins_moved.ok
