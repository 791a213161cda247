# ==========================================================================
# netlist.tcl  Logic netlist of a stage's database
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(NETLIST_DB)

# Taps and fillers carry no logic and have no timing view, so they are
# left out rather than read as black boxes by the equivalence check.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        lappend physical $master
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
