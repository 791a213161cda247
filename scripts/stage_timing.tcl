# ==========================================================================
# stage_timing.tcl  Timing of one stage in one mode at one corner
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------

# Placed estimates up to the clock tree, a global route of this session
# with the route stage's settings on the global route's database, and the
# stage's own extraction once routed. The global route waits for the SDC,
# so that it knows the clock nets and keeps them to M4 and above.
switch $stage {
    cts {
        set wire_source placement
    }
    global_route {
        set wire_source global_routing
    }
    default {
        set wire_source extracted
    }
}

proc load_wires {} {
    global wire_source stage
    if {$wire_source eq "extracted"} {
        read_spef $::env(RESULTS)/$stage.spef
    } else {
        estimate_parasitics -$wire_source
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Read once for the clocks and again with the tree built, so that the port
# delays count from the registers' mean arrival at this corner. Every
# stage timed here has its tree, so the slice's planned bank clock lead,
# which its SDC sets only before the tree, is never read.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {$wire_source eq "global_routing"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3-M7 0.15
    global_route -allow_congestion
}
load_wires
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
load_wires

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

file mkdir $::env(REPORTS)
set name timing_${stage}_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $::env(REPORTS)/${name}_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} \
    -digits 1 > $::env(REPORTS)/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $::env(REPORTS)/${name}_hold_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $::env(REPORTS)/${name}_hold.rpt
report_clock_skew -digits 1 > $::env(REPORTS)/${name}_skew.rpt

set figures [open $::env(RESULTS)/$name.figures w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $figures "setup_failing_ends [sta::endpoint_violation_count max]"
puts $figures "hold_failing_ends [sta::endpoint_violation_count min]"
close $figures
