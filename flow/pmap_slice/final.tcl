# ==========================================================================
# final.tcl  Antennas, fillers and the final slice database
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/eco_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so the check is expected
# to find nothing. It still runs, and any violation stops the stage,
# because the kit has no diode cell to repair it with.
set antenna_violations [check_antennas -report_file $::env(RESULTS)/final.antenna.rpt]
puts "antenna violations $antenna_violations"
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations"
}

# --------------------------------------------------------------------------
# Fillers
# --------------------------------------------------------------------------

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set drc_report $::env(RESULTS)/final.drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel

# Signal nets with two or more pins and no wire
set unrouted_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def

# --------------------------------------------------------------------------
# Timing on extracted parasitics
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/final.spef
read_spef $::env(RESULTS)/final.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Spare cells are counted apart from the design's cells.
set cells 0
set spares 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        incr fillers
    } elseif {[string match spare_* [$inst getName]]} {
        incr spares
    } elseif {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
        incr cells
    }
}

set figures [open $::env(RESULTS)/final.figures w]
puts $figures "antenna_violations $antenna_violations"
puts $figures "router_violations $violations"
puts $figures "unrouted_nets $unrouted_nets"
puts $figures "cells $cells"
puts $figures "spare_cells $spares"
puts $figures "fillers $fillers"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $figures [format "fast_setup_wns_ps %.1f" [sta::worst_slack -max -corner fast]]
puts $figures [format "slow_hold_wns_ps %.1f" [sta::worst_slack -min -corner slow]]
close $figures
