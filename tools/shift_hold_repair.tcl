# ==========================================================================
# shift_hold_repair.tcl  Hold repair options of the shift-mode ECO pass
# ==========================================================================

# laypnr's repair_timing -hold also pads ends that already meet the margin,
# as far as the setup slack of the session allows. The shift pass sees only
# shift-mode setup, about 7 ns on every path, so that padding spends the
# functional setup margin of paths it cannot see. Only ends that miss are
# repaired in that pass.
set ::eco_hold_options {-hold_missed_only}
