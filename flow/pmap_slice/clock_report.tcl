# ==========================================================================
# clock_report.tcl  Slice clock insertion delay, skew and bank lead
# ==========================================================================

source $::env(FLOW_DIR)/common/platform.tcl
source scripts/parasitics.tcl
require_spef_of $::env(CLOCK_SPEF) pmap_slice
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

lassign [unannotated_drivers] loaded unloaded
if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}

set corner $::env(CLOCK_CORNER)
set block [ord::get_db_block]

# Early and late rising arrival of the core clock at each pin, in ps
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival $pin }
        if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no core clock arrival at [get_full_name $pin]"
        }
        lappend found [list $early $late]
    }
    return $found
}

# Count, least early, mean of early and late, most late, spread of the means
proc summary {pairs} {
    if {[llength $pairs] == 0} {
        error "no sinks"
    }
    set means [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    list [llength $pairs] \
        [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]] \
        $mean \
        [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

# The database keeps the escapes of the bank names, which the timer drops.
set banks {}
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [string map {\\ {}} [$inst getName]]
        foreach name {rclk wclk} {
            lappend bank_pins [get_pins [[$inst findITerm $name] getName]]
        }
    }
}

set register_pins [lmap pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_full_name [$pin instance]] in $banks} continue
    set pin
}]

# Registers that meet the top: those that the input ports reach and those
# that drive the output ports, scan ports and the clock port left out
set inputs [lmap port [all_inputs] {
    if {[get_name $port] in {core_clk scan_en scan_mode} || [string match scan_in* [get_name $port]]} continue
    set port
}]
set outputs [lmap port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} continue
    set port
}]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    set instance [$pin instance]
    if {[get_full_name $instance] ni $banks && [get_property $pin lib_pin_name] in {D SI}} {
        dict set port_registers [get_full_name $instance] $instance
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
    set instance [$pin instance]
    if {![catch {get_property $pin lib_pin_name} name] && $name eq "CLK"} {
        dict set port_registers [get_full_name $instance] $instance
    }
}
set port_register_pins [lmap instance [dict values $port_registers] {
    get_pins -of_objects $instance -filter "lib_pin_name == CLK"
}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
set figures [open $::env(CLOCK_FIGURES) w]
puts $report "Slice clock arrivals at $corner from core_clk, extracted wires, in ps"
puts $report ""
puts $report [format "%-28s %6s %8s %8s %8s %8s" Sinks Count Earliest Mean Latest Spread]
foreach {label key pins} [list \
        "Bank clock pins" bank $bank_pins \
        "Registers" register $register_pins \
        "Port registers" port_register $port_register_pins] {
    lassign [summary [arrivals $pins]] count earliest mean latest spread
    puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $earliest $mean $latest $spread]
    puts $figures "${key}_count $count"
    puts $figures [format "%s_earliest_ps %.1f" $key $earliest]
    puts $figures [format "%s_latency_ps %.1f" $key $mean]
    puts $figures [format "%s_latest_ps %.1f" $key $latest]
    puts $figures [format "%s_spread_ps %.1f" $key $spread]
    set latency($key) $mean
}
set lead [expr {$latency(register) - $latency(bank)}]
puts $report ""
puts $report [format "Bank clock lead over the registers: %.1f ps" $lead]
puts $figures [format "bank_lead_ps %.1f" $lead]

# Skew between registers joined by a path, uncertainty and CRPR included
with_output_to_variable skew { report_clock_skew -setup -digits 1 }
puts $report ""
puts $report $skew
with_output_to_variable skew_hold { report_clock_skew -hold -digits 1 }
puts $report $skew_hold
foreach {check text} [list setup $skew hold $skew_hold] {
    if {![regexp "(\[-\\d.\]+)\\s+$check skew" $text -> value]} {
        error "no $check skew in the report"
    }
    puts $figures [format "%s_skew_ps %.1f" $check $value]
}
close $report
close $figures

report_clock_latency -digits 1
