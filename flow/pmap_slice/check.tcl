# ==========================================================================
# check.tcl  Placed slice against its floorplan and scan targets
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name passed detail} {
    upvar failures failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Cells, taps and macros over the core, 60% at RTL freeze and about 64% in
# the strip revision's shorter core. Repair adds a little after sizing, so
# up to 3 points more passes here.
set utilization_limit [dict get {base 63.0 strip 67.0} $::env(REVISION)]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% (%s revision, at most %.0f%%)" $utilization $::env(REVISION) $utilization_limit]

# --------------------------------------------------------------------------
# Banks
# --------------------------------------------------------------------------

set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
verdict bank_count [expr {[llength $banks] == 16}] "[llength $banks] register files"

# Pins on M4 at the side edges: never turned by 90 degrees
set turned [lmap bank $banks {
    if {[$bank getOrient] ni {R0 MY MX R180}} { $bank getName } else continue
}]
verdict bank_orientation [expr {![llength $turned]}] "turned: [llength $turned]"

set loose [lmap bank $banks {
    if {[$bank getPlacementStatus] ni {FIRM LOCKED}} { $bank getName } else continue
}]
verdict bank_fixed [expr {![llength $loose]}] "not fixed: [llength $loose]"

set bottom [$die yMax]
set top [$die yMin]
foreach bank $banks {
    set box [$bank getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
}
set share [expr {100.0 * ($top - $bottom) / [$core dy]}]
verdict bank_height [expr {$share <= 92.0}] [format "banks span %.1f%% of the core height" $share]

# No cell within the keep-out around a bank
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach bank $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            break
        }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells inside a bank keep-out"

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

# Signal pins on the north edge, supply pins on M6, nothing above M6
set off_edge {}
set high {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$term getSigType] in {POWER GROUND}} {
                if {$layer ne "M6"} {
                    lappend high [$term getName]
                }
            } elseif {[$box yMax] != [$die yMax]} {
                lappend off_edge [$term getName]
            } elseif {[scan $layer M%d] > 6} {
                lappend high [$term getName]
            }
        }
    }
}
verdict pin_edge [expr {![llength $off_edge]}] "off the north edge: [lrange [lsort -unique $off_edge] 0 4]"
verdict pin_layers [expr {![llength $high]}] "on a wrong layer: [lrange [lsort -unique $high] 0 4]"

set wired_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[scan [[$box getTechLayer] getName] M%d] > 6} {
                incr wired_high
            }
        }
    }
}
verdict supply_layers [expr {$wired_high == 0}] "$wired_high supply shapes above M6"

# --------------------------------------------------------------------------
# Supply
# --------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
verdict supply_pins [expr {$open_supplies == 0}] "$open_supplies unconnected supply pins"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Each chain is walked from scan_in[k] through SI and QN to scan_out[k],
# also through the buffers and inverter pairs that repair put on the way
# and the scan_mode gate at its end.
proc loads_in_phase {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {!$inverted} {
            lappend loads {*}[$net getBTerms]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $cell]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[string match scan_out*_gate [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {!$inverted} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc next_scan_flop {net} {
    foreach load [loads_in_phase $net] {
        if {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SI"} {
            return [$load getInst]
        }
    }
    return ""
}

proc reaches_port {net port} {
    foreach load [loads_in_phase $net] {
        if {[$load getTypeName] eq "dbBTerm" && [$load getName] eq $port} {
            return 1
        }
    }
    return 0
}

set chained 0
set broken {}
for {set k 0} {$k < 4} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    while {[set flop [next_scan_flop $net]] ne ""} {
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$k\]"] || $length == 0} {
        lappend broken $k
    }
    incr chained $length
}
set flops [llength [lmap inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
}]]
verdict scan_chains [expr {![llength $broken] && $chained == $flops}] \
    "$chained of $flops flops on 4 chains, broken: $broken"

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

verdict legal [expr {![catch {check_placement}]}] "check_placement"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
