# ==========================================================================
# clock_report.tcl  Top clock insertion delay, skew and slice balance
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/pmap/clock_arrival.tcl
read_db $::env(CLOCK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted wires once routed, placement estimates before
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    source scripts/parasitics.tcl
    require_spef_of $::env(CLOCK_SPEF) pmap
    read_spef $::env(CLOCK_SPEF)
    lassign [unannotated_drivers] loaded unloaded
    if {[llength $loaded]} {
        error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
    }
} else {
    estimate_parasitics -placement
}

set corner $::env(CLOCK_CORNER)
set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
set block [ord::get_db_block]

# Mean arrival of each pin, early and late averaged, in ps
proc arrivals {pins clock} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $::scene $pin }
        if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
            lappend found [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc summary {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

set gates {}
set enable_registers {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue

    # Root gates only: the gates that synthesis put on register enables
    # drive registers, not a slice.
    set drives_slice 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set drives_slice 1
        }
    }
    if {!$drives_slice} continue
    lappend gates $inst
    set pin [$inst findITerm ENA]
    while {1} {
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[[$driver getMaster] isSequential]} break
        set pin [lindex [lmap term [$driver getITerms] {
            if {[$term isInputSignal]} { set term } else continue
        }] 0]
    }
    lappend enable_registers $driver
}
set skip [lmap inst $gates { $inst getName }]
set gate_pins [lmap inst $gates { get_pins [[$inst findITerm CLK] getName] }]
set enable_pins [lmap inst $enable_registers { get_pins [[$inst findITerm CLK] getName] }]
set slice_pins [get_pins g_slice*/core_clk]
set facing [facing_register_clock_pins $skip]

# Register clock pins of one clock, macros and clock gates left out
proc register_clock_pins {clock} {
    lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_full_name [$cell cell]]]} continue
        set pin
    }
}
set core_registers [register_clock_pins core_clk]
set fabric_registers [register_clock_pins fabric_clk]

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set slew [get_property [lindex $slice_pins 0] slew_max]
set slice_view [lindex $::env(SLOW_LIBS) end]
set slice_tree [slice_tree_latency $slice_view $slew]
set slice_arrivals [arrivals $slice_pins core_clk]
set slice_registers [lmap value $slice_arrivals { expr {$value + $slice_tree} }]

set report [open $::env(CLOCK_REPORT) w]
set figures [open $::env(CLOCK_FIGURES) w]
puts $report "Clock arrivals at $corner, mean of early and late, in ps"
puts $report ""
puts $report [format "%-32s %6s %8s %8s %8s %8s" Sinks Count Least Mean Most Spread]
foreach {label key pins clock} [list \
        "Root gate clock pins" gates $gate_pins core_clk \
        "Enable registers" enable_registers $enable_pins core_clk \
        "Slice clock pins" slice_pins $slice_pins core_clk \
        "Top core registers" core_registers $core_registers core_clk \
        "Top registers facing a slice" facing $facing core_clk \
        "Fabric registers" fabric_registers $fabric_registers fabric_clk] {
    lassign [summary [arrivals $pins $clock]] count least mean most
    puts $report [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $least $mean $most [expr {$most - $least}]]
    puts $figures [format "%s_latency_ps %.1f" $key $mean]
    puts $figures [format "%s_spread_ps %.1f" $key [expr {$most - $least}]]
    if {$key eq "facing"} {
        set facing_mean $mean
    }
}
lassign [summary $slice_registers] count least mean most
puts $report [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f" "Slice registers (pin + view)" $count $least $mean $most [expr {$most - $least}]]
puts $report ""
puts $report [format "Slice tree delay from its view: %.1f ps at a pin slew of %.1f ps" $slice_tree $slew]
puts $report [format "Facing top registers against the slice registers: %+.1f ps" [expr {$facing_mean - $mean}]]
puts $figures [format "slice_tree_ps %.1f" $slice_tree]
puts $figures [format "slice_register_latency_ps %.1f" $mean]
puts $figures [format "facing_balance_ps %.1f" [expr {$facing_mean - $mean}]]
close $report
close $figures

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency
