# ==========================================================================
# route.tcl  Global and detailed routing of the slice
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(RESULTS)/route.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 5 -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

set drc_report $::env(RESULTS)/route.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $drc_report

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

# --------------------------------------------------------------------------
# Save and figures
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
set figures [open $::env(RESULTS)/route.figures w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures "router_violations $violations"
close $figures
