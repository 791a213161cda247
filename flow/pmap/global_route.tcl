# ==========================================================================
# global_route.tcl  Top global routing, overflow and timing
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# M1 carries only pins and rails. The slices' abstracts block M1 to M6, so
# every wire across a slice runs on M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The report is written only where gcells overflow.
set congestion_report $::env(RESULTS)/global_route.congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report

set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $channel
}

# --------------------------------------------------------------------------
# Timing on the routed wires
# --------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

file mkdir $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 -scene slow > $::env(REPORTS)/global_route_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap} -digits 1 \
    -scene slow > $::env(REPORTS)/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 -scene fast \
    > $::env(REPORTS)/global_route_hold.rpt

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_guides $::env(RESULTS)/global_route.guide
write_db $::env(RESULTS)/global_route.odb
write_def $::env(RESULTS)/global_route.def

set figures [open $::env(RESULTS)/global_route.figures w]
puts $figures "overflow_tracks $overflow"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures "setup_failing_ends [sta::endpoint_violation_count max]"
puts $figures "hold_failing_ends [sta::endpoint_violation_count min]"
close $figures
