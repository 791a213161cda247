# ==========================================================================
# check.tcl  Placed top against its floorplan and scan targets
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(RESULTS)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name passed detail} {
    upvar failures failures
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# About 1.6 to 1 in the base revision. The strip revision keeps the width
# and gives up about 6% of the height, which takes it to about 1.7 to 1.
set ratio [expr {double([$die dx]) / [$die dy]}]
set ratio_limit [dict get {base 1.7 strip 1.75} $::env(REVISION)]
verdict outline_ratio [expr {$ratio >= 1.5 && $ratio <= $ratio_limit}] \
    [format "%.3f x %.3f um, %.3f to 1 (%s revision, at most %.2f)" \
        [microns [$die dx]] [microns [$die dy]] $ratio $::env(REVISION) $ratio_limit]

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------

set slices [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else continue
}]
verdict slice_count [expr {[llength $slices] == 8}] "[llength $slices] slices"

# Slice 2c in the north row mirrored about the x axis, slice 2c+1 in the
# south row unturned, column c counted from the west
set misplaced {}
set columns {}
foreach inst $slices {
    regexp {(\d+)} [$inst getName] -> number
    set box [$inst getBBox]
    dict lappend columns [expr {$number / 2}] [$box xMin]
    if {$number % 2 == 0} {
        set expected [list MX [$die yMax]]
        set found [list [$inst getOrient] [$box yMax]]
    } else {
        set expected [list R0 [$die yMin]]
        set found [list [$inst getOrient] [$box yMin]]
    }
    if {$found ne $expected || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend misplaced [$inst getName]
    }
}
foreach column [dict keys $columns] {
    if {[llength [lsort -unique [dict get $columns $column]]] != 1} {
        lappend misplaced "column $column"
    }
}
verdict slice_places [expr {![llength $misplaced]}] "misplaced: $misplaced"

set west_edges [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMin }]]
set east_edges [lsort -integer -unique [lmap inst $slices { [$inst getBBox] xMax }]]
set widest 0.0
foreach east_edge [lrange $east_edges 0 end-1] west_edge [lrange $west_edges 1 end] {
    set widest [expr {max($widest, [microns [expr {$west_edge - $east_edge}]])}]
}
verdict channel_width [expr {$widest <= 12.0}] [format "widest channel %.3f um" $widest]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Each interface on its own edge. West and east pins stand in the band that
# is spine in both revisions. The strip revision takes STRIP_ROWS rows from
# each row of slices and STRIP_SPINE_ROWS from the spine.
set spine_south [tcl::mathfunc::max {*}[lmap inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} { $box yMax } else continue
}]]
set spine_north [tcl::mathfunc::min {*}[lmap inst $slices {
    set box [$inst getBBox]
    if {[$box yMax] == [$die yMax]} { $box yMin } else continue
}]]
set slice_strip [expr {round($::env(STRIP_ROWS) * 0.27 * $dbu)}]
set spine_strip [expr {round($::env(STRIP_SPINE_ROWS) * 0.27 * $dbu)}]
if {$::env(REVISION) eq "strip"} {
    set spine_south [expr {$spine_south + $slice_strip}]
    set common_north $spine_north
} else {
    set common_north [expr {$spine_north - $slice_strip - $spine_strip}]
}

set wrong_edge {}
set outside_band {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        det_*   { set edge west }
        plot_*  { set edge east }
        ahb_*   -
        irq     { set edge north }
        default { set edge south }
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            switch $edge {
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
                north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            }
            if {!$on_edge} {
                lappend wrong_edge $name
            }
            if {$edge in {west east} && ([$box yMin] < $spine_south || [$box yMax] > $common_north)} {
                lappend outside_band $name
            }
        }
    }
}
verdict pin_edges [expr {![llength $wrong_edge]}] "off their edge: [lrange $wrong_edge 0 4]"
verdict pin_band [expr {![llength $outside_band]}] \
    [format "west and east pins within y %.3f to %.3f um, outside: %s" \
        [microns $spine_south] [microns $common_north] [lrange $outside_band 0 4]]

# --------------------------------------------------------------------------
# Layers and supply
# --------------------------------------------------------------------------

# Signals and supply on M7 at most, supply pins on M7
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [scan [[$box getTechLayer] getName] M%d] > 7} {
                incr high
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [scan [[$box getTechLayer] getName] M%d]
            if {$layer > 7 || ([$term getSigType] in {POWER GROUND} && $layer != 7)} {
                incr high
            }
        }
    }
}
verdict layers [expr {$high == 0}] "$high shapes above M7 or supply pins off M7"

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
# Root clock gates
# --------------------------------------------------------------------------

# Each gate within 10 um of the clock pin of the slice that it drives
set far {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        incr gates
        set pin [$iterm getBBox]
        set gate [$inst getBBox]
        set distance [microns [expr {abs([$pin xCenter] - [$gate xCenter]) + abs([$pin yCenter] - [$gate yCenter])}]]
        if {$distance > 10.0} {
            lappend far [format "%s %.1f um" [$inst getName] $distance]
        }
    }
}
verdict root_gates [expr {$gates == 8 && ![llength $far]}] "$gates gates, far: $far"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains 8 to 13 are walked from scan_in to scan_out through SI and QN,
# also through buffers and inverter pairs that repair put on the way and
# the scan_mode gate at the end.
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
            if {![$iterm isInputSignal]} continue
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

set chained 0
set broken {}
set core_lengths {}
foreach k {8 9 10 11 12 13} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set reached 0
    set last ""
    while {$net ne "NULL"} {
        set next ""
        foreach load [loads_in_phase $net] {
            if {[$load getTypeName] eq "dbBTerm"} {
                set reached [expr {$reached || [$load getName] eq "scan_out\[$k\]"}]
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} break
        incr length
        set last [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    if {!$reached || $length == 0 || [string match *first_stage* $last]} {
        lappend broken $k
    }
    if {$k < 13} {
        lappend core_lengths $length
    }
    incr chained $length
}
set flops [llength [lmap inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
}]]
verdict scan_chains [expr {![llength $broken] && $chained == $flops}] \
    "$chained of $flops top flops on chains 8 to 13, broken: $broken"

# The top's core chains are balanced to within one flop.
set core_lengths [lsort -integer $core_lengths]
verdict chain_balance [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
    "core chains 8 to 12 hold [join $core_lengths {, }] flops"

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $cell]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$share <= 28.0}] [format "%.1f%% of %d cells" $share $cells]

verdict legal [expr {![catch {check_placement}]}] "check_placement"

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
