# ==========================================================================
# eco.tcl  Last timing and electrical repair of the routed top
# ==========================================================================

set start_time [clock seconds]

# The functional pass reads the routed database. The shift pass
# (eco_shift.tcl) sets these four and runs this script on its result,
# because scan_en's change is timed in that mode only.
if {![info exists ::eco_input]} {
    set ::eco_input route
    set ::eco_output eco
    set ::eco_sdc $::env(FUNC_SDC)
    set ::eco_hold_options {}
}

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/$::eco_input.odb
set ::clock_tree_built 1
read_sdc $::eco_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# A database does not keep the cells that repair may not use.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

proc signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc violation_count {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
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

# Extraction as in the final stage, so that both stages give the same slack
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the clock wires are extracted, as
# sign-off reads them. Read before, they left the strip top's worst port
# hold 3.7 ps better than a session of its own found it.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    read_sdc $::eco_sdc
    set_propagated_clock [all_clocks]
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
                && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

# Setup and hold at both corners, limit violations, the router's count and
# unrouted nets. A figure in ps fails below zero, a count above.
proc closure_figures {drc_report} {
    drt::check_drc -output_file $drc_report
    dict create \
        setup_wns_ps           [format %.1f [sta::worst_slack -max -corner slow]] \
        fast_setup_wns_ps      [format %.1f [sta::worst_slack -max -corner fast]] \
        setup_tns_ps           [format %.1f [sta::total_negative_slack -max]] \
        setup_violations       [sta::endpoint_violation_count max] \
        hold_wns_ps            [format %.1f [sta::worst_slack -min -corner fast]] \
        slow_hold_wns_ps       [format %.1f [sta::worst_slack -min -corner slow]] \
        hold_violations        [sta::endpoint_violation_count min] \
        slew_violations        [sta::max_slew_violation_count] \
        capacitance_violations [sta::max_capacitance_violation_count] \
        fanout_violations      [sta::max_fanout_violation_count] \
        router_violations      [violation_count $drc_report] \
        unrouted_nets          [unrouted_nets]
}

# Names of the figures that break their limit
proc failures {figures} {
    set failed {}
    dict for {name value} $figures {
        if {[string match *_ps $name] ? $value < 0 : $value > 0} {
            lappend failed $name
        }
    }
    return $failed
}

# Figures before and after, repairs made, and every violation left as FAIL
proc write_figures {before after repairs} {
    set channel [open $::env(RESULTS)/$::eco_output.figures w]
    puts $channel [format "%-24s %9s %9s" figure before after]
    dict for {name value} $before {
        puts $channel [format "%-24s %9s %9s" $name $value [dict get $after $name]]
    }
    dict for {name value} $repairs {
        puts $channel [format "%-24s %9s" $name $value]
    }
    set left [failures $after]
    foreach name $left {
        puts $channel "FAIL $::eco_output: $name [dict get $after $name] after the ECO"
        puts "FAIL $::eco_output: $name [dict get $after $name] after the ECO"
    }
    if {$left eq {}} {
        puts $channel "PASS $::eco_output: no violation left"
    }
    close $channel
}

proc report_paths {} {
    report_checks -path_delay max -corner slow -group_path_count 5 -format end
    report_checks -path_delay max -corner slow -fields {fanout cap slew}
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
    report_checks -path_delay min -corner fast
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# --------------------------------------------------------------------------
# Violations on the routed top
# --------------------------------------------------------------------------

extract $::env(RESULTS)/$::eco_output.spef
report_paths
set before [closure_figures $::env(RESULTS)/$::eco_output.before.drc.rpt]
set found [failures $before]
puts "violations before the ECO: [expr {$found eq {} ? {none} : $found}]"

# Hold below the repair margin is repaired as well, because extraction and
# sign-off's own delay calculation take a few picoseconds from it.
set hold_margin 5
set hold_thin [expr {min([dict get $before hold_wns_ps], [dict get $before slow_hold_wns_ps]) < $hold_margin}]

# A clean top passes through unchanged.
if {$found eq {} && !$hold_thin} {
    file copy -force $::env(RESULTS)/$::eco_input.odb $::env(RESULTS)/$::eco_output.odb
    file copy -force $::env(RESULTS)/$::eco_input.def $::env(RESULTS)/$::eco_output.def

    # A copy keeps the routed file's date, so make would see it older than
    # the stamp and run the stage again.
    set now [clock seconds]
    file mtime $::env(RESULTS)/$::eco_output.odb $now
    file mtime $::env(RESULTS)/$::eco_output.def $now
    write_figures $before $before [dict create \
        inserted_cells 0 resized_cells 0 removed_cells 0 rerouted_nets 0 \
        eco_seconds [expr {[clock seconds] - $start_time}]]
    exit
}

# --------------------------------------------------------------------------
# Cells and nets before repair
# --------------------------------------------------------------------------

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_nets [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set old_nets [$net getName] [net_pins $net]
    }
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

global_route -start_incremental

if {[dict get $before slew_violations] + [dict get $before capacitance_violations]
        + [dict get $before fanout_violations] > 0} {
    repair_design -slew_margin 10
}

set setup_failed [expr {[dict get $before setup_wns_ps] < 0 || [dict get $before fast_setup_wns_ps] < 0}]
if {$setup_failed} {
    repair_timing -setup -skip_pin_swap
}
if {$hold_thin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options
}

# --------------------------------------------------------------------------
# Legalization of new and resized cells
# --------------------------------------------------------------------------

set changed_cells {}
set inserted 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_cells $name]} {
        incr inserted
        lappend changed_cells $inst
    } elseif {[lindex [dict get $old_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        lappend changed_cells $inst
    }
}
set removed [expr {[dict size $old_cells] + $inserted - [llength [$block getInsts]]}]
puts "ECO cells: $inserted inserted, $resized resized, $removed removed"

# Every other cell is locked, so that only the changed ones move.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# --------------------------------------------------------------------------
# Nets to route again
# --------------------------------------------------------------------------

# Nets of moved, new and resized cells, and nets whose pins changed
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name]
            eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[signal_net $net] && (![dict exists $old_nets [$net getName]]
            || [dict get $old_nets [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
    }
}
proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
dict for {name net} $touched {
    destroy_wire $net
}
puts "ECO nets: [dict size $touched] to route again"

global_route -end_incremental

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The router can stop on a pin without access (DRT-1231) on a net that the
# ECO did not touch. That net's wire is destroyed too and the call repeated.
set drc_report $::env(RESULTS)/$::eco_output.drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    if {[catch {detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report} message]} {
        set blocked [regexp -all -inline {DRT-1231[^\n]*?net ([^ ,:]+)} $message]
        if {$blocked eq {}} {
            error $message
        }
        foreach {-> name} $blocked {
            puts "no pin access on net $name, its wire is routed again"
            destroy_wire [$block findNet $name]
            dict set touched $name [$block findNet $name]
        }
        continue
    }
    set violations [violation_count $drc_report]
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
        break
    }
}

# --------------------------------------------------------------------------
# Save
# --------------------------------------------------------------------------

write_db $::env(RESULTS)/$::eco_output.odb
write_def $::env(RESULTS)/$::eco_output.def

# --------------------------------------------------------------------------
# Figures after repair
# --------------------------------------------------------------------------

extract $::env(RESULTS)/$::eco_output.spef
report_paths
set after [closure_figures $::env(RESULTS)/$::eco_output.after.drc.rpt]
write_figures $before $after [dict create \
    inserted_cells $inserted resized_cells $resized removed_cells $removed \
    rerouted_nets [dict size $touched] eco_seconds [expr {[clock seconds] - $start_time}]]
