# ==========================================================================
# views.tcl  LEF abstract and one corner's timing view
# ==========================================================================

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock to output.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view's SDC has no set_driving_cell, which would add the driver's delay
# to every arc of the model. Behind a clock tree the clocks are propagated.
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
    $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
