# ==========================================================================
# place.tcl  Timing-driven placement, scan stitching and repair
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan_chains.tcl
read_db $::env(RESULTS)/pdn.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* ICG* DHL* DLL*}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the top sees one
# small load and the slice one strong driver at each pin.
buffer_ports -inputs -outputs

# --------------------------------------------------------------------------
# Global placement and scan stitching
# --------------------------------------------------------------------------

# A first placement without timing gives the flop locations for the chains.
global_placement -density 0.62 -skip_io

set flops [lmap inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
}]
set scan_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
stitch_scan_chains $flops {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} $scan_outputs
gate_scan_outputs $scan_outputs

# The chain outputs were tied off when the ports were buffered, so each
# gets its buffer here. Buffering all ports after stitching moved the first
# placement enough to overflow the global route.
foreach port $scan_outputs {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [[$block findBTerm $port] getNet] \
        -buffer_name ${name}_buffer -net_name ${name}_port
}

global_placement -density 0.62 -skip_io -timing_driven -routability_driven -incremental

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Sixteen groups of 16 cells, about 1% of the slice's cells: around the
# registers of each lane, the issue, sweep and link units and the
# configuration, at the port stages and on the cells farthest from these.
source $::env(FLOW_DIR)/common/spares.tcl
place_spare_groups 16 {
    {^g_lane\\?\[0\\?\]\.} lane_0
    {^g_lane\\?\[1\\?\]\.} lane_1
    {^g_lane\\?\[2\\?\]\.} lane_2
    {^g_lane\\?\[3\\?\]\.} lane_3
    {^u_issue\.}      issue
    {^u_sweep\.}      sweep
    {^u_link\.}       link
    {^cfg}            configuration
} [spare_port_points]

# --------------------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5
report_worst_slack -max
report_worst_slack -min
report_tns
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def

# --------------------------------------------------------------------------
# Congestion estimate
# --------------------------------------------------------------------------

# A global route after saving, only to read the crowding that detailed
# routing will meet. The stock 0.25 of each layer is kept back for it.
set_global_routing_layer_adjustment M2-M6 0.25
set congestion_report $::env(RESULTS)/place.congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_report

set overflow 0
set channel [open $congestion_report]
foreach line [split [read $channel] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        incr overflow $tracks
    }
}
close $channel

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [spare_cell $inst]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set figures [open $::env(RESULTS)/place.figures w]
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "setup_tns_ps %.1f" $setup_tns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
puts $figures "cells $cells"
dict for {name value} [spare_figures] {
    puts $figures "$name $value"
}
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures "overflow_tracks $overflow"
close $figures
