# ==========================================================================
# cross_hold.tcl  Shift-mode hold between the two clocks
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/$::env(TIMING_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)

# Constraints and wires
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/$stage.spef
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Each direction: ends timed, ends that miss, worst slack and its path.
# The SDC must time these paths: a direction without any timed end fails.
file mkdir $::env(REPORTS)
set name cross_hold_${stage}_$corner
set figures [open $::env(RESULTS)/$name.figures w]
foreach {launch capture} {fabric_clk core_clk core_clk fabric_clk} {
    set key ${launch}_to_$capture
    set paths [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        close $figures
        error "no hold path timed from $launch to $capture"
    }
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    set worst [get_property [lindex $paths 0] slack]
    puts $figures [format "%s_timed_ends %d" $key [llength $paths]]
    puts $figures [format "%s_failing_ends %d" $key $failing]
    puts $figures [format "%s_hold_wns_ps %.1f" $key $worst]
    report_checks -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 3 -digits 1 > $::env(REPORTS)/${name}_$key.rpt
}
close $figures
