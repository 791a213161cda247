# ==========================================================================
# route.tcl  Global and detailed routing of the top
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The cells that placement and the tree may not use, since a database does
# not keep the list. Repair here once took a weak hold cell as a buffer for
# five loads, over the slew limit.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The slices' abstracts block M1 to M6, so every wire across a slice runs
# on M7. M2 keeps a quarter back for the cells' pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

# The report is written only where gcells overflow.
proc overflow_tracks {report} {
    if {![file exists $report]} {
        return 0
    }
    set tracks 0
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> count]} {
            incr tracks $count
        }
    }
    close $channel
    return $tracks
}

set congestion_report $::env(RESULTS)/route.congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
set first_overflow [overflow_tracks $congestion_report]
puts "global route overflow $first_overflow tracks"

# Repair on the global routes. A net that the routes make long can break the
# slew limit that placement met, as the test-mode reset term did once the
# top had clock gates.
estimate_parasitics -global_routing
repair_design -slew_margin 10
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
file delete -force $congestion_report
global_route -start_incremental
detailed_placement
global_route -end_incremental
set overflow [overflow_tracks $congestion_report]
puts "global route overflow after repair $overflow tracks"

estimate_parasitics -global_routing
set global_setup_wns [sta::worst_slack -max -corner slow]
set global_hold_wns [sta::worst_slack -min -corner fast]
puts [format "global route setup %.1f ps, hold %.1f ps" $global_setup_wns $global_hold_wns]
write_guides $::env(RESULTS)/route.guide
if {$overflow > 20} {
    error "global route overflows by $overflow tracks"
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

proc violation_count {report} {
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# A further call starts from the wires left by the one before.
set drc_report $::env(RESULTS)/route.drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
    set violations [violation_count $drc_report]
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
        break
    }
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/route.spef
read_spef $::env(RESULTS)/route.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators

set figures [open $::env(RESULTS)/route.figures w]
puts $figures "overflow_tracks $first_overflow"
puts $figures "overflow_after_repair_tracks $overflow"
puts $figures [format "global_setup_wns_ps %.1f" $global_setup_wns]
puts $figures [format "global_hold_wns_ps %.1f" $global_hold_wns]
puts $figures "router_violations $violations"
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner slow]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner fast]]
puts $figures [format "fast_setup_wns_ps %.1f" [sta::worst_slack -max -corner fast]]
puts $figures [format "slow_hold_wns_ps %.1f" [sta::worst_slack -min -corner slow]]
close $figures
