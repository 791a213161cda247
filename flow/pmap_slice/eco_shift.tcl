# ==========================================================================
# eco_shift.tcl  Shift-mode repair of the routed slice
# ==========================================================================

# scan_en is held by case analysis in the functional mode, so its hold into
# the scan flops and clock gates is timed, and repaired, in shift mode only.
set ::eco_input eco
set ::eco_output eco_shift
set ::eco_sdc $::env(SHIFT_SDC)
# Hold is repaired only where it misses. The shift clock's long period
# leaves nanoseconds of setup on every path, so padding met ends here would
# spend the functional setup margin, which this pass cannot see.
source tools/shift_hold_repair.tcl

source $::env(FLOW_DIR)/pmap_slice/eco.tcl
