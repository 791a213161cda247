# ==========================================================================
# eco_shift.tcl  Shift-mode repair of the routed top
# ==========================================================================

# scan_en is held by case analysis in the functional mode, so its hold into
# the scan flops and clock gates is timed, and repaired, in shift mode only.
set ::eco_input eco
set ::eco_output eco_shift
set ::eco_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/pmap/eco.tcl
