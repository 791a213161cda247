# ==========================================================================
# place.tcl  Top placement, timing driven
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

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}

# --------------------------------------------------------------------------
# Root clock gates
# --------------------------------------------------------------------------

# Each root gate and the register that drives its enable stand beside the
# clock pin of their slice, on the spine side, so that the gating check is
# not spread over a long branch. They are placed on free sites and fixed
# before global placement, because improve_placement moves cells that are
# only placed, and took some gates 10 to 18 um off their pins.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]
set taken [lmap inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { $inst getBBox } else continue
}]

# Puts a cell on the nearest free sites of the row at y whose west edge is
# at or west of x, and fixes it there. Returns its west edge.
proc place_fixed {inst x y} {
    global block site_width taken
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "no row at y [expr {$y / 1000.0}] um for [$inst getName]"
    }
    set origin [lindex [$row getOrigin] 0]
    set width [[$inst getMaster] getWidth]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    while {1} {
        set clash 0
        foreach box $taken {
            if {[$box yMin] < $y + [[$inst getMaster] getHeight] && [$box yMax] > $y &&
                [$box xMin] < $x + $width && [$box xMax] > $x} {
                set clash 1
                set x [expr {$origin + (([$box xMin] - $width - $origin) / $site_width) * $site_width}]
                break
            }
        }
        if {!$clash} break
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [$inst getBBox]
    return $x
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slice_pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set slice_pin $iterm
        }
    }
    if {$slice_pin eq ""} continue

    # The gate drives the slice's clock pin of 13 fF on its own, which
    # takes a 200 ps edge from the x1 gate at SS.
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]

    # First free row outside the slice's halo
    set pin_box [$slice_pin getBBox]
    set slice_box [[$slice_pin getInst] getBBox]
    if {[$pin_box yMin] > [$slice_box yMin] + [$slice_box dy] / 2} {
        set y [expr {[$slice_box yMax] + 2 * $row_height}]
    } else {
        set y [expr {[$slice_box yMin] - 3 * $row_height}]
    }
    set x [place_fixed $inst [expr {[$pin_box xCenter] - [[$inst getMaster] getWidth] / 2}] $y]

    # The enable register has only an inverted output, so an inverter or
    # buffer may stand between it and the gate. Each goes west of the last.
    set pin [$inst findITerm ENA]
    for {set step 0} {$step < 3} {incr step} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set x [place_fixed $driver_inst [expr {$x - [[$driver_inst getMaster] getWidth]}] $y]
        if {[[$driver_inst getMaster] isSequential]} break
        set pin [lindex [lmap term [$driver_inst getITerms] {
            if {[$term isInputSignal]} { set term } else continue
        }] 0]
    }
}

# --------------------------------------------------------------------------
# Spine edges
# --------------------------------------------------------------------------

# The slice pins stand 0.192 um apart along both spine edges, and their
# wires turn there onto M2, M4 and M6, the only layers that run along the
# spine. Packed to 60% up to the edges, those rows overflowed in the global
# route, so cells are held to 30% in the outer 16 rows until legal.
set microns [expr {double([$block getDbUnitsPerMicron])}]
set spine_south [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == 0} { [$inst getBBox] yMax } else continue
}]]
set spine_north [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > 0} { [$inst getBBox] yMin } else continue
}]]
set die_east [expr {[[$block getDieArea] xMax] / $microns}]
set edge_depth [expr {16 * $row_height / $microns}]
set edge_blockages [list \
    [create_blockage -region [list 0 [expr {$spine_south / $microns}] $die_east \
        [expr {$spine_south / $microns + $edge_depth}]] -max_density 30] \
    [create_blockage -region [list 0 [expr {$spine_north / $microns - $edge_depth}] $die_east \
        [expr {$spine_north / $microns}]] -max_density 30]]

# --------------------------------------------------------------------------
# Global placement and scan stitching
# --------------------------------------------------------------------------

# A first placement without timing gives the flop locations for the chains.
# The slices hold chains 0 to 7. Chains 8 to 12 share the top's core flops
# in equal parts and chain 13 takes its fabric flops, so that no chain
# crosses a domain.
global_placement -density 0.60

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue

    # A flop behind an inserted clock gate belongs to the gate's clock.
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set clock_net [[[$driver getInst] findITerm CLK] getNet]
    }
    set clock [$clock_net getName]
    switch $clock {
        core_clk   { lappend core_flops $inst }
        fabric_clk { lappend fabric_flops $inst }
        default    { error "flop [$inst getName] is clocked by $clock" }
    }
}
set core_chain_inputs {scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}
set core_chain_outputs {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}
set top_chain_outputs [concat $core_chain_outputs {scan_out[13]}]
stitch_scan_chains $core_flops $core_chain_inputs $core_chain_outputs
stitch_scan_chains $fabric_flops {scan_in[13]} {scan_out[13]}

# A chain must not end on the first stage of a synchronizer, whose output
# may still settle when the tester samples it. Such a last flop changes
# places with the flop before it.
proc end_chain_off_synchronizer {port} {
    set port_term [[ord::get_db_block] findBTerm $port]
    set last [[[$port_term getNet] getFirstOutput] getInst]
    if {![string match *first_stage* [$last getName]]} {
        return
    }
    set before [[[[$last findITerm SI] getNet] getFirstOutput] getInst]
    if {[string match *first_stage* [$before getName]]} {
        error "$port ends on two synchronizer stages"
    }
    set into_before [[$before findITerm SI] getNet]
    set out_of_before [[$before findITerm QN] getNet]
    set out_of_last [[$last findITerm QN] getNet]

    $port_term disconnect
    [$last findITerm SI] disconnect
    [$before findITerm SI] disconnect
    [$last findITerm SI] connect $into_before
    [$before findITerm SI] connect $out_of_last
    $port_term connect $out_of_before
    puts "$port now ends on [$before getName]"
}
foreach port $top_chain_outputs {
    end_chain_off_synchronizer $port
}
gate_scan_outputs $top_chain_outputs

# Port buffers go in after stitching, so that the chain outputs get theirs.
buffer_ports -inputs -outputs

# buffer_ports passes by the gated chain outputs, which scan_mode holds
# constant in the functional SDC, so they get their buffers here.
foreach port $top_chain_outputs {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port
}

global_placement -density 0.60 -timing_driven -incremental

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# Thirty-two groups of 16 cells, about 1% of the top's cells: around the
# registers of each unit (the bus registers at the north edge among them),
# at the port stages of each edge and on the cells farthest from these,
# which covers the spine and the channels between the slices.
source $::env(FLOW_DIR)/common/spares.tcl
place_spare_groups 32 {
    {^u_ingress\.}          ingress
    {^u_link_pipe\.}        link_pipe
    {^u_collect\.}          collect
    {^u_plot_former\.}      plot_former
    {^u_plot_out\.}         plot_out
    {^u_cdc\.}              crossings
    {^u_regs\.}             registers
    {^u_clock_ctrl\.}       clock_control
} [spare_port_points]

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# The scan enable and test mode are constant in this mode, and their nets
# need buffer trees all the same.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement

# The edge blockages go once the cells are legal, because they cover the
# fixed taps of the edge rows, which check_placement would count.
foreach blockage $edge_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $::env(REPORTS)
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $::env(REPORTS)/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $::env(REPORTS)/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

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
# routing will meet, with the route stage's layer adjustments. The report
# is written only where gcells overflow.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
set congestion_report $::env(RESULTS)/place.congestion.rpt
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
# Figures
# --------------------------------------------------------------------------

set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [spare_cell $inst]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures "overflow_tracks $overflow"
close $figures
